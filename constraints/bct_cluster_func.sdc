# Cluster top, functional mode
set period 1250
set scan_enable 0
source [file join [file dirname [info script]] bct_cluster_common.sdc]

# Sample and result streams
set_input_delay {*}$outside -max 500 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 560 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Reset and scan pins at half the period
set_input_delay {*}$outside -max [expr {0.5 * $period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
