# Core complex clock tree

set timing_corners {SS FF}
source flow/bct_complex/settings.tcl
source flow/common/open.tcl

# Price clock wires on M5, where the tree is routed, not by the platform's
# mean of all layers, which makes the tree twice as slow
set_wire_rc -clock -layer M5

# Build the tree, with its skew bounded so that the port registers stay near
# the mean arrival that the port budgets count from
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Regroup the scan chains by clock leaf
source flow/common/scan_order.tcl

# Read the constraints again, now against the tree's mean arrival
set clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}

# Repair setup at SS and hold at FF, then legalize
estimate_parasitics -placement
repair_timing -setup
# Free the delay cells for hold repair alone: one takes the place of a
# chain of two to four buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

source flow/common/timing_report.tcl
report_clock_skew > $report_dir/4_1_cts_skew.txt
source flow/common/save.tcl
