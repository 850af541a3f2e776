# Repair a routed database in one ECO round

# Expect: timing_corners, extraction_rules, hold_margin (the least hold that
# passes), hold_target (what a round aims at), route_bottom_layer,
# route_top_layer, filler_cells, fill_prefix, report_dir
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
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limits_before [llength [regexp -all -inline {VIOLATED} $limits]]
puts [format "flow: %s before the round: setup %.1f ps, hold %.1f ps, %d limit violations" \
    $stage_name $setup_before $hold_before $limits_before]
if {$setup_before >= 0 && $hold_before >= $hold_margin && $limits_before == 0} {
    puts "flow: $stage_name nothing to repair, layout unchanged"
    return
}

# Note each cell's master and place, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair with the fillers out, and legalize
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_target
detailed_placement
check_placement -verbose

# Drop the wires of every net on a new, resized or moved cell, so that the
# router lays them again from fresh guides
set touched {}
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
puts [format "flow: %s after the round: setup %.1f ps, hold %.1f ps" \
    $stage_name [sta::worst_slack -max] [sta::worst_slack -min]]
