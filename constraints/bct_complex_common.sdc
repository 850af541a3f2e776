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
# A boundary path runs from a register on one side of the pin to a register
# or macro on the other. On links 0 to 1, 1 to 2, 2 to 3, 4 to 5, 5 to 6 and
# 6 to 7 both ends are partitions with only wire between them, so each side
# gets its share: half of the period less the setup uncertainty and the 25 ps
# of skew allowed on single-hop boundary paths, rounded down to 10 ps, 590 ps
# in func and 4960 ps in shift. The external delay is the rest of the period
# less the uncertainty, 620 ps in func and 5000 ps in shift, so that the
# timer holds this side of each port path to its share. Two shares, the wire
# and the skew fit in the period less the uncertainty. The fetch ports face
# an IMEM macro at the top (240 ps clock to output with its derate, 50 ps
# setup), which fits in the other share.
set share [expr {int(($period - 40 - 25) / 2 / 10) * 10}]
set budget [expr {$period - 40 - $share}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
