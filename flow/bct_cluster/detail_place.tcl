# Cluster top detailed placement

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/open.tcl

source flow/bct_cluster/setup_repair.tcl
source flow/common/timing_report.tcl

# Report the paths into the SRAM pins, and among them those that start at
# a request FIFO head (E2 to E3 of the load path)
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == input"]
report_checks -path_delay max -to $sram_inputs -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/${stage_name}_sram.txt
report_checks -path_delay max -from [get_cells $fifo_head_pattern] -to $sram_inputs -group_path_count 20 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report_dir/${stage_name}_fifo_sram.txt
set request_path [lindex [find_timing_paths -path_delay max -from [get_cells $fifo_head_pattern] -to $sram_inputs] 0]
puts [format "flow: %s FIFO head to SRAM worst slack %.1f ps, from %s to %s" $stage_name \
    [get_property $request_path slack] [get_full_name [get_property $request_path startpoint]] \
    [get_full_name [get_property $request_path endpoint]]]

source flow/common/save.tcl
