# Functional ECO on the routed top

source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
source $level_open
set_propagated_clock [all_clocks]
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set removed {}
set added {}
set touched [dict create]

# Note the nets whose pins change, so that only they are routed again
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

# Find the net of a patch reference: a layout pin that drives it, a port or
# a net that the patch adds
proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        driver {
            set inst [$::block findInst $name]
            if {$inst eq "NULL"} { error "eco: the layout has no cell $name" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            if {$net eq "NULL"} { error "eco: no net on port $name" }
            return $net
        }
        new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
            return $net
        }
        default { error "eco: patch reference $reference is not handled" }
    }
}

# Time the base on its own parasitics, to compare the touched base nets
# after the ECO
foreach corner $timing_corners {
    read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
proc driver_slacks {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            return [list [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    return {}
}
set base_slacks [dict create]
foreach cell $eco_cells {
    foreach input [lindex $cell 4] {
        lassign [lindex $input 1] kind name pin
        if {$kind ne "driver"} continue
        set net [[[$block findInst $name] findITerm $pin] getNet]
        dict set base_slacks [$net getName] [driver_slacks $net]
    }
}

# Note where every base cell stands
set base_places [dict create]
foreach inst [$block getInsts] {
    dict set base_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Create the new cells and their nets, unplaced
foreach cell $eco_cells {
    lassign $cell name master_name output_pin output_net inputs
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $name
    set net [reference_net [list new $output_net {}]]
    [$inst findITerm $output_pin] connect $net
    touch $net
    foreach input $inputs {
        lassign $input pin reference
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Move each changed register input onto its new cone
set dead_nets {}
foreach connection $eco_connections {
    lassign $connection inst_name pin reference
    set term [[$block findInst $inst_name] findITerm $pin]
    set old_net [$term getNet]
    $term disconnect
    lappend dead_nets [$old_net getName]
    set net [reference_net $reference]
    $term connect $net
    touch $net
    touch $old_net
}

# Sweep the gates that drive nothing now, back to the registers
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}
while {[llength $dead_nets]} {
    set net [$block findNet [lindex $dead_nets 0]]
    set dead_nets [lrange $dead_nets 1 end]
    if {$net eq "NULL"} continue
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    foreach driver $drivers {
        if {![is_logic $driver]} {
            error "eco: [$net getName] is left without loads, driven by [[$driver getMaster] getName] [$driver getName]"
        }
        foreach term [$driver getITerms] {
            set input_net [$term getNet]
            if {$input_net ne "NULL" && [$term isInputSignal]} {
                lappend dead_nets [$input_net getName]
                touch $input_net
            }
        }
        lappend removed [$driver getName]
        puts "eco: remove [$driver getName] [[$driver getMaster] getName]"
        odb::dbInst_destroy $driver
    }
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}

# Aim each new cell at the centre of what it connects to: the driver of
# each base net that it reads, the aims of the new cells on its other nets,
# and the loads of its output. A base net counts once, at its driver, so that
# a net with many loads elsewhere does not pull the cell away from its
# register.
proc location_of {inst aims} {
    set name [$inst getName]
    if {[dict exists $aims $name]} {
        return [dict get $aims $name]
    }
    if {[$inst isPlaced]} {
        return [$inst getLocation]
    }
    return {}
}
proc connection_centre {inst aims} {
    set points {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[$term isInputSignal] && ![$other isOutputSignal]} continue
            set point [location_of $other_inst $aims]
            if {[llength $point]} {
                lappend points $point
            }
        }
    }
    if {![llength $points]} { return {} }
    set x 0
    set y 0
    foreach point $points {
        lassign $point point_x point_y
        incr x $point_x
        incr y $point_y
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc aim_cells {names} {
    set aims [dict create]
    for {set round 0} {$round < 8} {incr round} {
        foreach name $names {
            set aim [connection_centre [$::block findInst $name] $aims]
            if {[llength $aim]} {
                dict set aims $name $aim
            }
        }
    }
    foreach name $names {
        if {![dict exists $aims $name]} { error "eco: $name has no placed neighbour" }
    }
    return $aims
}
set aims [aim_cells $added]

# Give a base net whose new loads lie far from its driver a buffer of its
# own beside the driver, so that the base net keeps its length and the long
# new wire is a new net that repair may buffer
set tap_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set tap_reach [expr {20.0 * [$block getDbUnitsPerMicron]}]
set taps 0
foreach net_name [lsort [dict keys $base_slacks]] {
    set net [$block findNet $net_name]
    set driver {}
    set new_loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } elseif {[lsearch -exact $added [[$term getInst] getName]] >= 0} {
            lappend new_loads $term
        }
    }
    if {$driver eq "" || ![llength $new_loads]} continue
    lassign [$driver getLocation] driver_x driver_y
    set x 0
    set y 0
    foreach term $new_loads {
        lassign [dict get $aims [[$term getInst] getName]] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set distance [expr {abs($x / [llength $new_loads] - $driver_x) + abs($y / [llength $new_loads] - $driver_y)}]
    if {$distance <= $tap_reach} continue
    set name eco_tap_$taps
    set tap [odb::dbInst_create $block $tap_master $name]
    set tap_net [odb::dbNet_create $block eco_tap_net_$taps]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tap_net
    foreach term $new_loads {
        $term disconnect
        $term connect $tap_net
    }
    touch $tap_net
    lappend added $name
    lappend tap_nets [$tap_net getName]
    dict set aims $name [list $driver_x $driver_y]
    puts [format "eco: tap %s on %s for %d new loads %.1f um from its driver" $name $net_name [llength $new_loads] \
        [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    incr taps
}
set aims [dict merge $aims [aim_cells [lsearch -all -inline -not -glob $added eco_tap_*]]]
foreach name $added {
    set inst [$block findInst $name]
    $inst setLocation {*}[dict get $aims $name]
    $inst setPlacementStatus PLACED
}

# Repair slew and load on the new nets alone, at their aims: every base cell
# and net is held by dont_touch and every base cell locked in place, so
# only the new cells are sized, buffered or moved
set base_status [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $added [$inst getName]] >= 0} continue
    dict set base_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $added]
foreach cell $eco_cells {
    unset_dont_touch [get_nets [lindex $cell 3]]
}
if {$taps} {
    unset_dont_touch [get_nets $tap_nets]
}
estimate_parasitics -placement
set cells_before [dict create]
foreach name $added {
    dict set cells_before $name [[[$block findInst $name] getMaster] getName]
}
repair_design
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base_status $name]} continue
    if {![dict exists $cells_before $name]} {
        lappend added $name
        puts "eco: repair added $name [[$inst getMaster] getName]"
        foreach term [$inst getITerms] {
            touch [$term getNet]
        }
    } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
        puts "eco: repair sized $name from [dict get $cells_before $name] to [[$inst getMaster] getName]"
    }
}
foreach net [$block getNets] {
    if {![$net isDoNotTouch]} {
        touch $net
    }
}
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
dict for {name status} $base_status {
    [$block findInst $name] setPlacementStatus $status
}

# Place each new cell in the nearest run of fillers to its aim, taking out
# only those fillers, so that no other cell moves
# Index the fillers by row
set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}
foreach row [dict keys $fillers] {
    dict set fillers $row [lsort -integer -index 0 [dict get $fillers $row]]
}

foreach name $added {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] target_x target_y
    set best {}
    set best_cost Inf
    set rows [lsort -integer -command [list apply {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}
    }} $target_y] [dict keys $fillers]]
    foreach row $rows {
        set cells [dict get $fillers $row]
        set row_cost [expr {abs($row - $target_y)}]
        if {$row_cost >= $best_cost} break
        set start 0
        while {$start < [llength $cells]} {
            lassign [lindex $cells $start] run_x
            set end $start
            set run_width 0
            set next_x $run_x
            while {$end < [llength $cells]} {
                lassign [lindex $cells $end] cell_x cell_width
                if {$cell_x != $next_x} break
                set run_width [expr {$run_width + $cell_width}]
                set next_x [expr {$cell_x + $cell_width}]
                incr end
                if {$run_width >= $width} break
            }
            if {$run_width == $width} {
                set cost [expr {$row_cost + abs($run_x - $target_x)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row $start $end $run_x]
                }
            }
            incr start
        }
    }
    if {![llength $best]} { error "eco: no free sites for $name" }
    lassign $best row start end run_x
    set cells [dict get $fillers $row]
    set orient [[lindex $cells $start 2] getOrient]
    for {set k $start} {$k < $end} {incr k} {
        set filler [lindex $cells $k 2]
        lappend removed [$filler getName]
        odb::dbInst_destroy $filler
    }
    dict set fillers $row [lreplace $cells $start [expr {$end - 1}]]
    $inst setOrient $orient
    $inst setLocation $run_x $row
    $inst setPlacementStatus PLACED
    puts [format "eco: place %s %s at (%.3f, %.3f), %.1f um from its aim" $name [[$inst getMaster] getName] \
        [expr {$run_x / 1000.0}] [expr {$row / 1000.0}] [expr {$best_cost / 1000.0}]]
}

# Fill the sites of the swept gates, which no new cell took
filler_placement -prefix ECO_FILLER_ $filler_cells
check_placement -verbose

# Stop if any base cell that stays has moved or changed its master, fillers
# included
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_places $name]} continue
    if {[dict get $base_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: base cell $name moved or changed"
        incr moved
    }
}
if {$moved} { error "eco: $moved base cells moved or changed" }
puts "eco: no base cell moved or changed, fillers included"

# Route the touched nets again from fresh guides
global_route -start_incremental
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: rerouting [dict size $touched] nets: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/5_5_eco_drc.rpt -verbose 1

# Time the new cones on the extracted layout
extract_parasitics -ext_model_file $extraction_rules
write_spef $report_dir/5_1_apply.spef
foreach corner $timing_corners {
    read_spef -corner $corner $report_dir/5_1_apply.spef
}
foreach point $eco_points {
    lassign $point inst_name pin
    set endpoint [get_pins "$inst_name/$pin"]
    foreach {kind path_delay} {setup max hold min} {
        set path [find_timing_paths -to $endpoint -path_delay $path_delay]
        puts [format "eco: %s %s slack %.1f ps" $inst_name $kind [get_property $path slack]]
    }
}
foreach name $added {
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    puts [format "eco: %s setup slack %.1f ps, hold slack %.1f ps, slew %.1f ps" $name \
        [get_property $output slack_max] [get_property $output slack_min] [get_property $output slew_max]]
}
puts [format "eco: worst setup slack %.1f ps, hold slack %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Compare the paths through each base net that the new cells read
set needs_repair {}
set worst_loss 0.0
dict for {net_name before} $base_slacks {
    lassign $before setup_before hold_before
    lassign [driver_slacks [$block findNet $net_name]] setup_after hold_after
    set loss [expr {$setup_before - $setup_after}]
    set worst_loss [expr {max($worst_loss, $loss)}]
    puts [format "eco: base net %s setup slack %.1f to %.1f ps, hold slack %.1f to %.1f ps" \
        $net_name $setup_before $setup_after $hold_before $hold_after]
    if {$setup_after < 0 || $hold_after < $routed_hold_margin} {
        lappend needs_repair "$net_name"
    }
}
puts [format "eco: the worst setup slack through a base net that the new cells read fell by at most %.1f ps" $worst_loss]

# Stop where the new nets need repair: each new path must meet setup and
# the routed hold margin, and no slew or load limit may fail
foreach point $eco_points {
    lassign $point inst_name pin
    set endpoint [get_pins "$inst_name/$pin"]
    if {[get_property $endpoint slack_max] < 0 || [get_property $endpoint slack_min] < $routed_hold_margin} {
        lappend needs_repair "$inst_name/$pin"
    }
}
foreach {port value} $limit_free_ports {
    unset_case_analysis [get_ports $port]
}
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
foreach {port value} $limit_free_ports {
    set_case_analysis $value [get_ports $port]
}
set limit_faults [llength [regexp -all -inline {VIOLATED} $limits]]
puts "eco: $limit_faults slew, load and fanout violations"
if {[llength $needs_repair] || $limit_faults} {
    error "eco: the new nets need repair: $needs_repair, $limit_faults limit violations"
}

# Record what changed
set record [open [file rootname $stage_out].changes w]
puts $record "added [llength $added]: [lsort $added]"
puts $record "removed [llength $removed]: [lsort $removed]"
puts $record "rerouted [dict size $touched]: [lsort [dict keys $touched]]"
close $record
puts "eco: added [llength $added] cells, removed [llength $removed], rerouted [dict size $touched] nets"

source flow/common/save.tcl
