# Write the abstract of a routed level

source $::env(LEVEL_SETTINGS)
set sdc_files {}
source [expr {[info exists ::env(VIEW_OPEN)] ? $::env(VIEW_OPEN) : {flow/common/open.tcl}}]

# Block every routing layer that the level uses over its whole outline, so
# that a level above routes only across what is free
write_abstract_lef -bloat_occupied_layers $stage_out
puts "flow: wrote [file tail $stage_out]"
