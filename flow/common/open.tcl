# Open a stage

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage_in $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
set report_dir [file dirname $stage_out]/reports
file mkdir $report_dir
puts "flow: [file tail $stage_out] from [file tail $stage_in]"

# Read the kit
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the macros of the level, if any
if {![info exists macro_lefs]} {
    set macro_lefs {}
    set macro_libs {}
    set macro_fast_libs {}
}
foreach lef $macro_lefs {
    read_lef $lef
}

# Read the timing views of each corner, SS alone unless the stage names more
if {![info exists timing_corners]} {
    set timing_corners {SS}
}
set corner_option {}
if {[llength $timing_corners] > 1} {
    define_corners {*}$timing_corners
}
foreach corner $timing_corners {
    if {[llength $timing_corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach vt {LVT SLVT RVT} {
        foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
        }
    }
    read_liberty {*}$corner_option $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    foreach lib [expr {$corner eq "FF" ? $macro_fast_libs : $macro_libs}] {
        read_liberty {*}$corner_option $lib
    }
}
set_dont_use $dont_use_cells

# Read the design
if {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $level
} else {
    read_db $stage_in
}
foreach sdc $sdc_files {
    read_sdc $sdc
}

# Wire values for estimates. From the clock tree stage on, estimates
# foretell the extraction from the kit's extraction rules: with the layer values alone, the top's
# tree stage put its registers 15 to 47 ps later than the routed and
# extracted layout, by up to 31 ps more in one gated subtree than in another
# (run record Clock tree budgets).
source $platform_dir/setRC.tcl
if {[info exists estimate_rules] && $estimate_rules} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
}
if {[file extension $stage_in] ne ".v"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
