# Core complex taps

source flow/bct_complex/settings.tcl
source flow/common/open.tcl

# Put a tap in every row, staggered, and one at each row end
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/common/save.tcl
