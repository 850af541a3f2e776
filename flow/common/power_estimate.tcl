# Power and drop estimate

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
