# Core complex, functional mode
set period 1250
set scan_enable 0
source [file join [file dirname [info script]] bct_complex_common.sdc]
