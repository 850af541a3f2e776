# Core complex ECO on the routed database

source flow/bct_complex/settings.tcl
source flow/bct_complex/route_settings.tcl
source flow/common/open.tcl
set_propagated_clock [all_clocks]
set hold_target $routed_hold_margin

source flow/common/eco_round.tcl
source flow/common/save.tcl
