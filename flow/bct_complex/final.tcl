# Core complex final reports

source flow/bct_complex/settings.tcl
source flow/bct_complex/route_settings.tcl
source flow/common/open.tcl
set_propagated_clock [all_clocks]

# Save the layout first: extraction drops the router's patches
source flow/common/save.tcl

# Check the placement and the antenna rules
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

# Write the netlist without taps and fillers
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] [file dirname $stage_out]/$level.v

# Estimate power and static drop at SS, at a tenth of the clock rate on every
# input, fed along the M5 straps where the top joins the grid. Sign-off
# measures both on the workload, so this is only a figure between runs.
set_power_activity -input -activity 0.1
set_power_activity -global -activity 0.1
report_power -corner SS > $report_dir/6_final_power.txt
foreach net {VDD VSS} {
    with_output_to_variable drop { analyze_power_grid -net $net -corner SS -source_type STRAPS }
    if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $drop -> percent]} {
        puts "flow: FAIL no drop reported for $net"
        exit 1
    }
    puts "flow: 6_final $net drop estimate $percent%"
}
