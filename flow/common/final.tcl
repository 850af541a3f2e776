# Final reports

source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
source $level_open
set_propagated_clock [all_clocks]

# Save the layout first: extraction drops the router's patches
source flow/common/save.tcl

# Check the placement, the wiring and the antenna rules
check_placement -verbose
set antenna_faults [check_antennas -report_file $report_dir/6_final_antennas.txt]
puts "flow: 6_final $antenna_faults antenna violations"

# Extract, and time each corner on the same parasitics, which ASAP7 gives in
# one set
set final_spef [file dirname $stage_out]/$level.spef
extract_parasitics -ext_model_file $extraction_rules
write_spef $final_spef
foreach corner $timing_corners {
    read_spef -corner $corner $final_spef
}
set parasitics_source extracted
source flow/common/route_report.tcl
foreach report $level_reports {
    source $report
}

# Count the hold cells that repair left
set hold_cells_left 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_cells_left
    }
}
puts "flow: $stage_name $hold_cells_left hold cells"

# Write the netlist without taps and fillers
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] [file dirname $stage_out]/$level.v

# Add the level's own estimates
foreach report $final_reports {
    source $report
}
