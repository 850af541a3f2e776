# Cluster top global route

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/route_settings.tcl
source flow/bct_cluster/open.tcl
set_propagated_clock [all_clocks]

# Route globally, with part of each layer kept for detailed routing
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $report_dir/5_1_global_route_congestion.rpt -verbose

# Repair timing on the global routes, then route again what changed. The
# slew and load repair of the placement stands: run again here, it buffered
# 30,000 nets over the partitions for sharper edges, which no limit asks
# for, and overflowed.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/5_1_global_route_congestion_final.rpt

set parasitics_source global_routing
source flow/common/route_report.tcl
source flow/bct_cluster/clock_report.tcl
source flow/common/save.tcl
