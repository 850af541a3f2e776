# Core complex clock tree

set timing_corners {SS FF}
# The tree is priced with the estimates that foretell extraction
set estimate_rules 1
source flow/bct_complex/settings.tcl
source flow/common/open.tcl

# Build the tree, with its skew bounded by the partition's share of the
# boundary budget (specification, Clocks, reset and test)
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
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
estimate_parasitics -placement
source flow/bct_complex/clock_report.tcl
source flow/common/save.tcl
