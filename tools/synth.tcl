# Synthesis of one level

lassign $argv top out_dir sdc threads
set rtl_files [lrange $argv 4 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir
set_thread_count $threads

# Read LVT first: it gives the units, the flops and the clock buffers
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    if {$vt eq "LVT"} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    }
}
# Read the views of macros and hardened blocks of this level
if {[info exists ::env(SYNTH_MACRO_LIBS)]} {
    foreach lib $::env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Bar cells without a scan twin, scan cells, and the platform's small cells
# that crowd routing
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register of the RTL under its own name and polarity, so that the
# scan swap, the equivalence check and the RTL check pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_ni

# Keep hardened blocks as boxes
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        read_rtl -blackbox $box
    }
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc] $sdc

# Gate the clock of registers that share an enable, 8 to 32 bits behind
# each gate. A group of one word keeps to one leaf of the tree, and a gate
# saves more than its branch costs. The gate's test enable comes out tied
# low, and the layout joins it to the scan enable.
set_clock_gating -cells ICGx4_ASAP7_75t_L -min_bits 8 -max_bits 32

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/synth.v

# Count threshold flavours; SLVT is limited to a quarter of the cells
set total 0
array set flavour {LVT 0 SLVT 0 RVT 0 other 0}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr total
    switch -glob -- $name {
        *_ASAP7_75t_SL { incr flavour(SLVT) }
        *_ASAP7_75t_L  { incr flavour(LVT) }
        *_ASAP7_75t_R  { incr flavour(RVT) }
        default        { incr flavour(other) }
    }
}
set share [expr {100.0 * $flavour(SLVT) / max($total, 1)}]
set summary [open $out_dir/synth_vt.txt w]
puts $summary [format "cells %d LVT %d SLVT %d RVT %d other %d slvt_pct %.1f" \
    $total $flavour(LVT) $flavour(SLVT) $flavour(RVT) $flavour(other) $share]
close $summary
puts [format "synthesis: %d cells, SLVT %.1f%%" $total $share]
if {$share > 25.0} {
    puts "synthesis: SLVT share above 25%"
    exit 1
}
