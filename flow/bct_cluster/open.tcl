# Open a stage of the cluster top

# Add the SRAM and partition views
# Every corner but FF times the partition on its SS view.
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set macro_lefs [list $kit_dir/lef/$sram_master.lef $partition_lef]
set macro_libs [list $kit_dir/lib/NLDM/$sram_master.lib {*}$partition_libs]
set macro_fast_libs [list $kit_dir/lib/NLDM/$sram_master.lib {*}$partition_fast_libs]

source flow/common/open.tcl
