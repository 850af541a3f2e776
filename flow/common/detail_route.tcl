# Detailed route

source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
source $level_open
set_propagated_clock [all_clocks]

# Route on the global routes' guides
set drc_report $report_dir/5_2_detail_route_drc.rpt
file delete $drc_report
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $drc_report -verbose 1

# Count the markers that the router leaves
set markers 0
if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
    close $report
}
puts "flow: 5_2_detail_route $markers router violations"

source flow/common/save.tcl
