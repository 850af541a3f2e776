# Cluster top scan insertion

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/open.tcl

# Swap every flop for its scan twin in place, then stitch the chains where
# the flops lie
source flow/common/scan_swap.tcl
source flow/bct_cluster/scan_stitch.tcl

# Buffer the scan enable and the long links to the chain ends, legalize the
# larger flops and repair setup on the legal placement
estimate_parasitics -placement
repair_design
source flow/bct_cluster/setup_repair.tcl

source flow/common/timing_report.tcl
source flow/common/save.tcl
