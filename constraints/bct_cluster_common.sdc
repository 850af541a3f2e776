# Cluster top constraints shared by both modes

# Expect from the mode file: period, scan_enable

# Core clock
create_clock -name core_clk -period $period [get_ports clk_i]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Select the mode: scan_en_i is 0 in func and 1 in shift, where it holds
# every clock gate open and every flop on its scan input
set_case_analysis $scan_enable [get_ports scan_en_i]

# On-chip variation, 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set stream_inputs [get_ports {smp_data_i[*] smp_valid_i res_ready_i}]
set stream_outputs [get_ports {smp_ready_o res_data_o[*] res_valid_o}]
set control_inputs [get_ports {rst_ni scan_en_i scan_in_i[*]}]
set control_outputs [get_ports {scan_out_o[*]}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
