# Core complex routing settings

# Layout session, the level's own reports and ECO steps
set level_open flow/common/open.tcl
set level_reports {flow/bct_complex/clock_report.tcl}
set final_reports {flow/common/power_estimate.tcl}
set eco_clock_plans {}
set eco_rounds 1
# Ports that the layout holds by case analysis, set free while the ECO
# counts and repairs slew and load: none, since the partition leaves its scan
# enable free
set limit_free_ports {}
set eco_fixes {}

# Timing after the tree: SS for setup, FF for hold, port budgets against the
# tree's mean arrival
set timing_corners {SS FF}
set ::clock_tree_built 1

# Hold margin from global routing on. Flat timing at the top reads hold
# inside a block 4 to 6 ps worse than the block alone, so the routed block
# keeps more than the tree's 5 ps.
set routed_hold_margin 12
# A hold cell that the ECO finds with this much more slack than it needs
# is taken out
set hold_recovery_spare 2.0

# Routing layers: M1 only for pin access, signals and clocks on M2 to M5
set route_bottom_layer M2
set route_top_layer M5

# Global routing capacity kept back on each layer
set layer_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.2}

# Repair on the global routes
set global_route_repair_design 1
set global_route_setup_options {}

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
