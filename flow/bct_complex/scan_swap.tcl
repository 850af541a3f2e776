# Core complex scan flop swap

source flow/bct_complex/settings.tcl
source flow/common/open.tcl
source flow/common/scan_swap.tcl
source flow/common/save.tcl
