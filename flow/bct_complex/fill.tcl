# Core complex fill

source flow/bct_complex/settings.tcl
source flow/bct_complex/route_settings.tcl
source flow/common/open.tcl

# Fill every gap in the rows
filler_placement -prefix $fill_prefix $filler_cells
check_placement -verbose

source flow/common/save.tcl
