# Core complex, scan shift mode
set period 10000
set scan_enable 1
source [file join [file dirname [info script]] bct_complex_common.sdc]
