# Partition clock report with a damaged share

# The routed partition against a share of 1 ps for its boundary registers'
# spread, which the report must refuse
source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
source $level_open
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $::env(SHARE_SPEF)
}
set stage_name 6_final
set port_register_spread 1.0
source flow/bct_complex/clock_report.tcl
