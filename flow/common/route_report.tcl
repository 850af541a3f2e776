# Report timing of a routed stage

# Expect: parasitics_source (global_routing, or extracted when the caller has
# read parasitics already), timing_corners
set stage_name [file rootname [file tail $stage_out]]
if {$parasitics_source eq "global_routing"} {
    estimate_parasitics -global_routing
}

# Write paths at each corner
foreach corner $timing_corners {
    set option {}
    if {[llength $timing_corners] > 1} {
        set option [list -corner $corner]
    }
    report_checks -path_delay max {*}$option -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $report_dir/${stage_name}_setup_$corner.txt
    report_checks -path_delay min {*}$option -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $report_dir/${stage_name}_hold_$corner.txt
    puts [format "flow: %s %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" $stage_name $corner \
        [sta::worst_slack -max {*}$option] [sta::total_negative_slack -max {*}$option] \
        [sta::worst_slack -min {*}$option]]
}
report_clock_skew > $report_dir/${stage_name}_skew.txt
with_output_to_variable area { report_design_area }
puts "flow: $stage_name [string trim $area]"

# Count slew, capacitance and fan-out violations
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set report [open $report_dir/${stage_name}_electrical.txt w]
puts $report $limits
close $report
puts "flow: $stage_name [llength [regexp -all -inline {VIOLATED} $limits]] slew, capacitance or fan-out violations"

# Count cells and threshold flavours. SLVT is held to a quarter of the
# logic cells.
set flavours {LVT 0 SLVT 0 RVT 0}
set counted 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        incr physical
        continue
    }
    incr counted
    switch -glob -- [$master getName] {
        *_ASAP7_75t_SL { dict incr flavours SLVT }
        *_ASAP7_75t_L  { dict incr flavours LVT }
        *_ASAP7_75t_R  { dict incr flavours RVT }
    }
}
set slvt_share [expr {100.0 * [dict get $flavours SLVT] / max($counted, 1)}]
puts [format "flow: %s %d cells and %d taps or fillers, LVT %d, SLVT %d (%.1f%%), RVT %d" $stage_name $counted $physical \
    [dict get $flavours LVT] [dict get $flavours SLVT] $slvt_share [dict get $flavours RVT]]
if {$slvt_share > 25.0} {
    puts "flow: FAIL SLVT above 25% of the cells"
    exit 1
}
