# Core complex constraints shared by both modes

# Expect from the mode file: period, scan_enable (empty leaves it free)

# Clock
create_clock -name core_clk -period $period [get_ports clk_i]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# On-chip variation, 5% early and late
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the mode. The layout flow leaves scan_en_i free, so that shift
# paths and the enable tree are repaired too.
if {$scan_enable ne ""} {
    # Hold scan_en_i at the mode's value: 0 in func, 1 in shift
    set_case_analysis $scan_enable [get_ports scan_en_i]
}

# Drivers and loads of the top
set data_inputs [delete_from_list [all_inputs] [get_ports clk_i]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# Every port is registered inside the partition, and the top registers it
# again beside the pin with only wire between, so the two halves of each
# boundary path are alike: a register and half the wire on each side. Each
# side gets half of the period less the setup uncertainty and the 25 ps of
# skew allowed on single-hop boundary paths, rounded down to 10 ps: 590 ps
# in func, 4960 ps in shift. The fetch ports face an IMEM macro instead of a
# register (240 ps clock to output with its derate, 50 ps setup), which
# still fits inside that half.
set budget [expr {int(($period - 40 - 25) / 2 / 10) * 10}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
