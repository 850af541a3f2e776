# Cluster top fill

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/route_settings.tcl
source flow/bct_cluster/open.tcl

# Fill every gap in the rows
filler_placement -prefix $fill_prefix $filler_cells
check_placement -verbose

source flow/common/save.tcl
