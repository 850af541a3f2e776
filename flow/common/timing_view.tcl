# Write the timing view of a routed level at one corner

# Load only this corner: with several loaded, a fast view takes the slow
# clock-to-output, which hides hold misses at the top
source $::env(LEVEL_SETTINGS)
set timing_corners [list $::env(VIEW_CORNER)]
set sdc_files [list $::env(VIEW_SDC)]
set ::clock_tree_built 1
source [expr {[info exists ::env(VIEW_OPEN)] ? $::env(VIEW_OPEN) : {flow/common/open.tcl}}]
set_propagated_clock [all_clocks]

# Time on the routed layout's parasitics
read_spef $::env(VIEW_SPEF)
puts [format "flow: %s setup worst slack %.1f ps, hold worst slack %.1f ps" $::env(VIEW_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name ${level}_$::env(VIEW_CORNER) -cell_name $level $stage_out
puts "flow: wrote [file tail $stage_out]"
