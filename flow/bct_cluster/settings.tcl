# Cluster top settings

set level bct_cluster

# Constraints
# Sizing may pick any scan flop size.
set sdc_files {constraints/bct_cluster_func.sdc}
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
# Delay cells, barred above with the other small cells, serve hold repair
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Macros
# The partition's abstract and timing views come from make, which falls back
# on an outline of the partition's size until the partition flow writes them.
set partition_master bct_complex
set partition_lef $::env(PARTITION_LEF)
set partition_libs [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}]
set partition_fast_libs [expr {[info exists ::env(PARTITION_FAST_LIBS)] ? $::env(PARTITION_FAST_LIBS) : ""}]
set sram_master fakeram7_256x32

# Instance names: the number after the word gives the index
set partition_pattern {u_core(\d+)}
set imem_pattern {imem\D*(\d+)}
set bank_pattern {bank\D*(\d+)}
set fifo_head_pattern {*u_fifo.head_*}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan, in um
set site_width 0.054
set row_height 0.27
set south_band 10.0
set north_band 6.0
set column_channel 8.0
set fetch_channel 10.0
set imem_gap 6.0
set control_channel 12.0
set spine_width 20.0
set bank_gap 3.36
set macro_halo 2.0
set row_min_width 4.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid, in um
set m9_width 0.8
set m9_pitch 3.24
set m8_width 0.36
set bump_pitch 28.0
set bump_pad 16.0

# Placement
set place_density 0.60

# Scan
# Chain k enters at scan_in_i[k], passes through chain k mod 2 of partition
# u_core(k / 2) and leaves at scan_out_o[k].
set scan_chains 16
set partition_chains 2
source flow/common/scan_settings.tcl
set scan_port_buffer BUFx2_ASAP7_75t_SL
set partition_chain_file [expr {[info exists ::env(PARTITION_CHAINS)] ? $::env(PARTITION_CHAINS) : ""}]

# Each chain ends in a top register within this many um of its scan
# output. The reset pipeline is left out, since its registers already
# time the reset pin.
set scan_end_reach 80.0
set scan_end_exclude u_ctrl.u_reset.*

# The scan-in registers stay plain flops, since their D input already is
# the chain
set scan_head_pattern {scan_in_q*}

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# The top's tree is bounded by the top's share of a boundary path, the
# budget less the partition's shares (5 ps of spread and 3 ps of offset)
set clock_max_skew 17
# Aim the tree at 40 ps slew on the register clock pins. At the libraries'
# aim the tree's largest slew at a register came to 51 ps, its skew to 21 ps
# by its own report, and the registers beside the partitions spread 34 ps.
set clock_max_slew 40
# Skew budgets of the flat design, in ps (specification, Clocks, reset and
# test), and the partition's shares of them, read from its own settings: its
# boundary registers within a spread of port_register_spread, the middle of
# their range within view_offset_limit of the middle of its timing view's
# insertion range. The top's shares are what is left: the tree stage and
# the final stage fail where a modelled pair exceeds its budget.
set clock_budgets {boundary 25.0 sram 25.0 ports 30.0 sinks 100.0}
set partition_shares [apply {{} {
    set settings [interp create]
    $settings eval {source flow/bct_complex/settings.tcl}
    set shares [dict create spread [$settings eval {set port_register_spread}] \
        offset [$settings eval {set view_offset_limit}]]
    interp delete $settings
    return $shares
}}]
set clock_share_stages {4_1_cts 6_final}
set sram_clock_pin clk
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_reach 60.0
set sram_clock_buffers {BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# Each bank SRAM clock is planned 20 ps ahead of the middle of its
# launching registers at FF, for the SRAM's 50 ps of input hold, which is
# 35 ps at SS; the IMEMs are centred (specification, Clocks, reset and
# test). Each bank SRAM has a copy of its group's clock gate.
set sram_clock_lead {SS 35.0 FF 20.0}
set sram_lead_pattern {g_bank*}
set sram_gate_master ICGx3_ASAP7_75t_L
set sram_gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set sram_clock_tries 6
set partition_clock_slack 5.0
# Sizes that a partition's own clock buffer tries, in steps of a few ps
set partition_clock_buffers {}
foreach size {3 4 5 6f 8 10 12 12f 16f} {
    lappend partition_clock_buffers BUFx${size}_ASAP7_75t_L
}
set partition_clock_reach 90.0
set hold_margin 5
