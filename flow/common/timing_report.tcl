# Report timing of a stage

set stage_name [file rootname [file tail $stage_out]]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/${stage_name}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/${stage_name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage_name}_electrical.txt
report_design_area > $report_dir/${stage_name}_area.txt
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
puts [format "flow: %s setup worst slack %.1f ps, TNS %.1f ps, hold worst slack %.1f ps" $stage_name $worst $total $hold]

# Count threshold flavours; SLVT is limited to a quarter of the cells
set flavours {LVT 0 SLVT 0 RVT 0}
set counted 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr counted
    switch -glob -- $name {
        *_ASAP7_75t_SL { dict incr flavours SLVT }
        *_ASAP7_75t_L  { dict incr flavours LVT }
        *_ASAP7_75t_R  { dict incr flavours RVT }
    }
}
set slvt_share [expr {100.0 * [dict get $flavours SLVT] / max($counted, 1)}]
puts [format "flow: %s %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d" $stage_name $counted \
    [dict get $flavours LVT] [dict get $flavours SLVT] $slvt_share [dict get $flavours RVT]]
if {$slvt_share > 25.0} {
    puts "flow: FAIL SLVT above 25% of the cells"
    exit 1
}
