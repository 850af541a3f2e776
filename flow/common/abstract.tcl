# Write the abstract of a routed partition

source $::env(LEVEL_SETTINGS)
set sdc_files {}
source flow/common/open.tcl

# Block every routing layer that the partition uses over its whole outline,
# so that the top routes only across what is free
write_abstract_lef -bloat_occupied_layers $stage_out
puts "flow: wrote [file tail $stage_out]"
