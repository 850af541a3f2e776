# Core complex settings

set level bct_complex

# Constraints
# Layout runs at the functional period with scan_en_i left free, so that the
# shift paths get hold repair too.
set period 1250
set scan_enable {}
set sdc_files {constraints/bct_complex_common.sdc}
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
# Delay cells, barred above with the other small cells, serve hold repair
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Outline
# Set from the synthesized netlist of release 1.1, with its clock gates:
# 2,724.9 um2 of cells, 3,010.6 um2 once every flop is a scan flop, and
# about 26 um2 of taps, so 5,236 um2 of core at 58%. The aspect of the first
# floorplan, 1.15, then gives 1437 sites by 250 rows (floorplan guide, Die
# outline). outline.txt beside the stage databases derives the outline
# again from the current netlist.
set target_utilization 0.58
set aspect_ratio 1.15
set core_width 77.598
set core_height 67.50
set core_margin 1.08

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5

# Pins by interface: the queue chain runs north to south, and every other
# interface faces the centre strip on the east edge. East groups are listed
# from north to south.
set pins_north {qnext_valid_o* qnext_data_o* qnext_credit_i*}
set pins_south {qprev_valid_i* qprev_data_i* qprev_credit_o*}
set pins_east {
    clock   {clk_i rst_ni scan_en_i scan_in_i* scan_out_o*}
    control {core_id_i* cfg_valid_i cfg_addr_i* cfg_data_i* sts_running_o sts_error_o}
    divide  {dsq_req_valid_o dsq_req_sqrt_o dsq_req_a_o* dsq_req_b_o* dsq_rsp_valid_i dsq_rsp_result_i*}
    fetch   {imem_req_o imem_addr_o* imem_rdata_i*}
    load    {lsu_req_valid_o lsu_req_addr_o* lsu_req_write_o lsu_req_be_o* lsu_req_wdata_o* lsu_req_credit_i lsu_rsp_valid_i lsu_rsp_rdata_i*}
}
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Power grid
set supply_pin_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 2
source flow/common/scan_settings.tcl

# Placement
set place_density 0.66

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The partition's share of a single-hop boundary path's 25 ps: its port
# registers within 10 ps of each other (specification, Clocks, reset and
# test). The tree stage and the final stage fail above it.
set clock_max_skew 10
# Aim the tree at 25 ps slew on the register clock pins. At the libraries'
# aim the tree sized the clock gates from x1 to x8 for their loads, the
# gates' delays then differed by up to 10 ps, and the boundary registers
# spread 12.5 ps at SS at the tree stage.
set clock_max_slew 25
set port_register_spread 10.0
# and their mean within 3 ps of the middle of the range that its timing
# view gives the top
set view_offset_limit 3.0
# Stages that fail where a share is exceeded; others report it
set clock_share_stages {4_1_cts 6_final}
set hold_margin 5
