# Physical netlist of a routed level

source $::env(LEVEL_SETTINGS)
set sdc_files {}
source $::env(HANDOFF_OPEN)

# Keep taps and fillers, and join every cell to the supply ports, so that
# the netlist holds every instance that the layout holds
write_verilog -include_pwr_gnd $stage_out

# Count the instances by kind
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
}
puts "handoff: wrote [file tail $stage_out] with [join [lmap {type count} $counts { format "%d %s" $count $type }] {, }]"
