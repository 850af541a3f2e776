# Cluster top pins

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/open.tcl

source scripts/pin_order.tcl

source flow/common/save.tcl
