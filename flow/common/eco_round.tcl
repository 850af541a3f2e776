# Repair a routed database in one ECO round

# Expect: timing_corners, extraction_rules, hold_margin (the least hold that
# passes), hold_target (what a round aims at), eco_clock_plans,
# limit_free_ports, route_bottom_layer, route_top_layer, filler_cells,
# fill_prefix, report_dir
set block [ord::get_db_block]
set stage_name [file rootname [file tail $stage_out]]

# Time the routed layout on its extracted parasitics
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    foreach corner $::timing_corners {
        read_spef -corner $corner $spef
    }
}
read_extraction $report_dir/${stage_name}_before.spef
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Count slew and load faults with the held ports free, since sign-off judges
# the nets behind them too: with scan_en_i held at 0 its buffer tree is
# constant and goes unchecked
proc free_held_ports {} {
    foreach {port value} $::limit_free_ports {
        unset_case_analysis [get_ports $port]
    }
}
proc hold_ports_again {} {
    foreach {port value} $::limit_free_ports {
        set_case_analysis $value [get_ports $port]
    }
}
free_held_ports
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
hold_ports_again
set limits_before [llength [regexp -all -inline {VIOLATED} $limits]]
puts [format "flow: %s before round %d: setup %.1f ps, hold %.1f ps, %d limit violations" \
    $stage_name $eco_round $setup_before $hold_before $limits_before]

# Plan the level's own clock moves on the extracted arrivals. A plan leaves
# the layout as it found it and lists its moves, each a pin to connect to
# another net or a cell to give another master.
set clock_moves {}
foreach plan $eco_clock_plans {
    source $plan
}
if {$setup_before >= 0 && $hold_before >= $hold_margin && $limits_before == 0 && ![llength $clock_moves]} {
    puts "flow: $stage_name nothing to repair, layout unchanged"
    set round_changed 0
    return
}
if {[llength $eco_clock_plans]} {
    foreach corner $timing_corners {
        read_spef -corner $corner $report_dir/${stage_name}_before.spef
    }
}

# Note each cell's master and place, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Make the clock moves and repair with the fillers out, and legalize. Slew
# and load are repaired only where they fail, and hold is taken up to the
# target only where it failed before, so that a round run for its clock
# moves alone keeps hold at the passing margin.
remove_fillers
global_route -start_incremental
set touched {}
foreach move $clock_moves {
    lassign $move kind object value
    if {$kind eq "connect"} {
        dict set touched [[$object getNet] getName] [$object getNet]
        $object disconnect
        $object connect $value
        dict set touched [$value getName] $value
    } else {
        $object swapMaster $value
    }
}

# Take out the hold cells that the clock moves and the routed wires left
# without need. Hold was repaired on the global routes, before the clock
# plan moved the SRAMs and partitions, so some cells guard paths that now
# meet hold alone. A cell goes when the hold slack behind it covers its
# delay with the round's target and a spare to boot; the hold repair below
# puts back what a path still needs.
set recovered 0
set drivers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    set values [list [get_property $output slack_min] \
        [get_property $output arrival_min_rise] [get_property $output arrival_min_fall] \
        [get_property $input arrival_min_rise] [get_property $input arrival_min_fall]]
    if {[llength [lmap value $values { expr {[string is double -strict $value] ? [continue] : $value} }]]} continue
    lassign $values slack out_rise out_fall in_rise in_fall
    set delay [expr {min($out_rise, $out_fall) - min($in_rise, $in_fall)}]
    if {$slack - $delay < $hold_target + $hold_recovery_spare} continue
    set input_net [[$inst findITerm A] getNet]
    foreach term [$input_net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [list [[$term getInst] getName] [[$term getMTerm] getName]]
        }
    }
    foreach port [$input_net getBTerms] {
        lappend drivers [list [$port getName] ""]
    }
    remove_buffers [list $name]
    incr recovered
}

# Route again the nets that the removals joined, from the drivers that stay
foreach driver $drivers {
    lassign $driver inst_name pin_name
    if {$pin_name eq ""} {
        set net [[$block findBTerm $inst_name] getNet]
    } else {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin_name] getNet]
    }
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
puts "flow: $stage_name took out $recovered hold cells"

if {$limits_before > 0} {
    free_held_ports
    source flow/common/limit_repair.tcl
    hold_ports_again
}
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin [expr {$hold_before < $hold_margin ? $hold_target : $hold_margin}]
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# Drop the wires of every net on a new, resized or moved cell, so that the
# router lays them again from fresh guides
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "flow: $stage_name rerouting [dict size $touched] nets"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/${stage_name}_drc.rpt -verbose 1

# Fill again and time the result
filler_placement -prefix $fill_prefix $filler_cells
check_placement -verbose
read_extraction $report_dir/${stage_name}_after.spef
puts [format "flow: %s after round %d: setup %.1f ps, hold %.1f ps" \
    $stage_name $eco_round [sta::worst_slack -max] [sta::worst_slack -min]]
set round_changed 1
