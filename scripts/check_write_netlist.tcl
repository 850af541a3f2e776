# Netlist from a placed top

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(NETLIST_DEF)
set out_file $::env(NETLIST_OUT)
puts "netlist: reading [file tail $def_file]"

# Read the kit, the SRAM and the partition abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $::env(NETLIST_PARTITION_LEF)
read_def $def_file

# Write it without taps and fillers, as the final stage does
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend physical [$master getName]
    }
}
file mkdir [file dirname $out_file]
write_verilog -remove_cells [lsort -unique $physical] $out_file
puts "netlist: wrote $out_file"
