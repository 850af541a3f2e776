# Core complex detailed placement

source flow/bct_complex/settings.tcl
source flow/common/open.tcl

# Buffer the ports and repair slew, load and fan-out, which also builds the
# scan enable tree
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize, then repair setup on the legal placement. The top's
# setup_repair.tcl is not used here because the partition mirrors cells
# before the check.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/common/timing_report.tcl
source flow/common/save.tcl
