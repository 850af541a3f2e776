# Global route

source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
source $level_open
set_propagated_clock [all_clocks]

# Route globally, with part of each layer kept for detailed routing
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/5_1_global_route_congestion.rpt -verbose

# Repair on the global routes, then route again what changed
global_route -start_incremental
estimate_parasitics -global_routing
if {$global_route_repair_design} {
    repair_design
}
repair_timing -setup {*}$global_route_setup_options
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion_final.rpt

set parasitics_source global_routing
source flow/common/route_report.tcl
foreach report $level_reports {
    source $report
}
source flow/common/save.tcl
