# Read the flat design for one corner

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)

# Refuse missing inputs. An empty top parasitics name is taken only for a
# top that has no routing yet, and the result says so.
foreach file [list $top_netlist $partition_netlist $partition_spef] {
    if {![file exists $file]} {
        puts "flat: FAIL missing input $file"
        exit 1
    }
}
if {$top_spef ne "" && ![file exists $top_spef]} {
    puts "flat: FAIL missing input $top_spef"
    exit 1
}

# Read the kit at this corner, LVT first for its flops
puts "flat: $corner reading the libraries"
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
    }
}
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib

# Link the top with the partition's own netlist in each copy
puts "flat: $corner reading [file tail $top_netlist] and [file tail $partition_netlist]"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design bct_cluster
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bct_complex" *] { get_full_name $cell }]]
if {![llength $partitions]} {
    puts "flat: FAIL no partition instances in [file tail $top_netlist]"
    exit 1
}
foreach partition $partitions {
    if {![get_property [get_cells $partition] is_hierarchical]} {
        puts "flat: FAIL $partition is not linked to the partition netlist"
        exit 1
    }
}

# Read the parasitics of every level
if {$top_spef ne ""} {
    puts "flat: $corner reading [file tail $top_spef]"
    read_spef $top_spef
} else {
    puts "flat: $corner no top parasitics"
}
foreach partition $partitions {
    puts "flat: $corner reading [file tail $partition_spef] into $partition"
    read_spef -path $partition $partition_spef
}
puts "flat: $corner linked [llength $partitions] partitions"
