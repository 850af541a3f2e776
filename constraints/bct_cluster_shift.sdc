# Cluster top, scan shift mode
set period 10000
set scan_enable 1
source [file join [file dirname [info script]] bct_cluster_common.sdc]

# Every pin at 30% of the period
set inputs [concat $stream_inputs $control_inputs]
set outputs [concat $stream_outputs $control_outputs]
set_input_delay {*}$outside -max [expr {0.3 * $period}] $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max [expr {0.3 * $period}] $outputs
set_output_delay {*}$outside -min 0 $outputs
