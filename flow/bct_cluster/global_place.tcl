# Cluster top global placement

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/open.tcl

# Spread the cells
global_placement -density $place_density

# Buffer the ports and repair slew and load
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

source flow/common/save.tcl
