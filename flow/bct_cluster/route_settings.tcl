# Cluster top routing settings

# Layout session, the level's own reports and ECO steps
set level_open flow/bct_cluster/open.tcl
set level_reports {flow/bct_cluster/clock_report.tcl}
set final_reports {}
set eco_clock_plans {flow/bct_cluster/clock_plan.tcl}
set eco_rounds 3
# Ports that the layout holds by case analysis, with their value, set free
# while the ECO counts and repairs slew and load: sign-off judges the scan
# enable tree in both modes
set limit_free_ports {scan_en_i 0}
set eco_fixes {flow/bct_cluster/supply_patches.tcl}

# Timing after the tree: SS for setup, FF for hold, port budgets against the
# tree's mean arrival
set timing_corners {SS FF}
set ::clock_tree_built 1

# Hold margin from global routing on. Flat timing reads hold inside a block
# a few ps worse than the block alone, so the boundary keeps some in hand.
set routed_hold_margin 10
# A hold cell that the ECO finds with this much more slack than it needs
# is taken out
set hold_recovery_spare 2.0

# Routing layers: M1 only for pin access, signals and clocks on M2 to M7.
# The partitions' abstracts block M1 to M5 over them, so only M6 and M7
# cross them.
set route_bottom_layer M2
set route_top_layer M7

# Global routing capacity kept back on each layer for detailed routing
set layer_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# Repair timing on the global routes. The slew and load repair of the
# placement stands: run again here, it buffered 30,000 nets over the
# partitions for sharper edges, which no limit asks for, and overflowed.
set global_route_repair_design 0
set global_route_setup_options {-skip_last_gasp}

# Fill: plain fillers only, so that nothing added after routing carries
# metal beyond the rails. Each gap takes the flavour of its neighbours'
# threshold implant, so all three are given.
set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set fill_prefix FILLER_

# Extraction
set extraction_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# Estimates foretell that extraction from the tree stage on
set estimate_rules 1

# Clock moves after routing: the plan aims each SRAM and partition within
# this many ps of its registers as the flat design counts it, with the
# partition's shares, 2 ps inside the 25 ps budgets. A move must gain at
# least 1 ps: each move of a gate shifts up to 180 registers, and the hold
# repair after it costs hundreds of hold cells.
set clock_plan_target 23.0
set clock_plan_gain 1.0

# Registers that hold an SRAM or partition above the target may move to a
# leaf of their own subtree this near, a few for each
set clock_register_reach 30.0
set clock_register_moves 4
