# Core complex global placement

source flow/bct_complex/settings.tcl
source flow/common/open.tcl

# Place globally, driven by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains where the flops now lie
source flow/common/scan_stitch.tcl

# Report timing before repair
estimate_parasitics -placement
report_worst_slack -max
report_tns

source flow/common/save.tcl
