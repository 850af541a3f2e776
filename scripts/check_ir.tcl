# Static IR drop of both levels

# In tclsh this script runs a session for each level in OpenROAD and judges
# the sum; in OpenROAD it analyses the level named by IR_LEVEL.
if {[info commands analyze_power_grid] eq ""} {
    lassign $argv partition_def partition_spef top_def top_spef configuration work
    if {[llength $argv] != 6} {
        puts "ir: FAIL, give the partition's DEF and SPEF, the top's DEF and SPEF (or none), the top's sign-off configuration and a work folder"
        exit 1
    }
    file mkdir $work

    # Limits in percent of the supply
    set limit [dict create bct_complex 1.0 bct_cluster 2.0 both 3.0]

    # Refuse missing inputs
    set missing {}
    foreach file [list $partition_def $partition_spef $top_def $configuration] {
        if {![file exists $file]} {
            lappend missing $file
        }
    }
    if {$top_spef ne "none" && ![file exists $top_spef]} {
        lappend missing $top_spef
    }
    if {[llength $missing]} {
        puts "ir: FAIL missing input [join $missing {, }]"
        exit 1
    }

    # Write the bump feed points of the configuration as voltage sources,
    # each a square of one M9 strap width, at the SS supply
    set supply [dict create VDD 0.63 VSS 0.0]
    set channel [open $configuration]
    set text [read $channel]
    close $channel
    foreach net {VDD VSS} {
        if {![regexp "\\nsources\\.$net = \\\[\\n(.*?)\\n\\\]" $text -> body]} {
            puts "ir: FAIL no sources.$net under \[power\] in $configuration"
            exit 1
        }
        set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
        set count [expr {[llength $points] / 3}]
        if {$count != [regexp -all {\[} $body] || !$count} {
            puts "ir: FAIL unparsed source in sources.$net of $configuration"
            exit 1
        }
        set output [open $work/$net.vsrc w]
        foreach {match x y} $points {
            puts $output "$x,$y,0.8,[dict get $supply $net]"
        }
        close $output
        puts "ir: $count $net bump feed points"
    }

    # Run one level and read its figures
    proc run_level {level def spef work environment} {
        set log $work/$level.log
        set ::env(IR_LEVEL) $level
        set ::env(IR_DEF) $def
        set ::env(IR_SPEF) $spef
        set ::env(IR_WORK) $work
        set ::env(IR_SUPPLY) [dict get $::supply VDD]
        foreach {name value} $environment {
            set ::env($name) $value
        }
        puts "ir: $level analysing [file tail $def]"
        set stopped [catch {exec openroad -exit -no_splash -threads 1 [info script] > $log 2>@1}]
        set channel [open $log]
        set text [read $channel]
        close $channel
        if {$stopped} {
            if {[regexp -line {^ir: FAIL (.*)$} $text -> reason]} {
                puts "ir: FAIL $level $reason"
            } else {
                puts "ir: FAIL $level session stopped, see $log"
            }
            exit 1
        }
        set figures {}
        if {![regexp -line {^ir: \S+ power ([0-9.eE+-]+) mW$} $text -> power]} {
            puts "ir: FAIL no power figure for $level in $log"
            exit 1
        }
        dict set figures power $power
        foreach net {VDD VSS} {
            if {![regexp -line "^ir: \\S+ $net worst drop (\[0-9.eE+-\]+) mV of (\[0-9.eE+-\]+) V$" $text -> drop volts]} {
                puts "ir: FAIL no $net drop for $level in $log"
                exit 1
            }
            dict set figures $net [expr {100.0 * $drop / 1000.0 / $volts}]
            dict set figures $net,mv $drop
        }
        return $figures
    }

    # Partition first, then the top with each partition at the partition's power
    set partition [run_level bct_complex $partition_def $partition_spef $work {}]
    set top [run_level bct_cluster $top_def [expr {$top_spef eq "none" ? "" : $top_spef}] $work [list IR_PARTITION_MW [dict get $partition power]]]

    # Judge each rail
    set failed 0
    set summary {}
    foreach net {VDD VSS} {
        set partition_pct [dict get $partition $net]
        set top_pct [dict get $top $net]
        set both_pct [expr {$partition_pct + $top_pct}]
        set verdict pass
        if {$partition_pct > [dict get $limit bct_complex] || $top_pct > [dict get $limit bct_cluster] || $both_pct > [dict get $limit both]} {
            set verdict FAIL
            set failed 1
        }
        puts [format "ir: %s %s, partition %.2f%% (%.2f mV, limit %.1f%%), top %.2f%% (%.2f mV, limit %.1f%%), both %.2f%% (limit %.1f%%)" \
            $net $verdict $partition_pct [dict get $partition $net,mv] [dict get $limit bct_complex] \
            $top_pct [dict get $top $net,mv] [dict get $limit bct_cluster] $both_pct [dict get $limit both]]
        lappend summary [format "%s %.2f%% + %.2f%% = %.2f%%" $net $partition_pct $top_pct $both_pct]
    }
    puts [format "ir: %s, %s (partition %.2f mW, top %.2f mW)%s" [expr {$failed ? "FAIL" : "PASS"}] [join $summary {, }] \
        [dict get $partition power] [dict get $top power] [expr {$top_spef eq "none" ? ", top without parasitics" : ""}]]
    exit $failed
}

# Session of one level
set level $::env(IR_LEVEL)
set work $::env(IR_WORK)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the kit at SS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
if {$level eq "bct_cluster"} {
    read_lef $::env(IR_PARTITION_LEF)
}
foreach vt {LVT SLVT RVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
if {$level eq "bct_cluster"} {
    read_liberty $::env(IR_PARTITION_LIB)
}

# Read the layout and its functional constraints
read_def $::env(IR_DEF)
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

# Layer values: the kit's for M1 to M7, and M8 and M9, which have none, at
# the value that sign-off takes
source $platform_dir/setRC.tcl
foreach layer {M8 M9} {
    set_layer_rc -layer $layer -resistance 0.01 -capacitance 0.1
}
if {$::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
} else {
    puts "ir: $level no parasitics, estimated from placement"
    estimate_parasitics -placement
}

# Power at a tenth of the clock rate on every net, each SRAM at 1.2 mW and
# each partition at the partition's own figure
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.1}]
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
set block [ord::get_db_block]
set macro_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x32"} {
        set_pdnsim_inst_power -inst [$inst getName] -power 1.2e-3
        set macro_mw [expr {$macro_mw + 1.2}]
    } elseif {$master eq "bct_complex"} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(IR_PARTITION_MW) * 1e-3}]
        set macro_mw [expr {$macro_mw + $::env(IR_PARTITION_MW)}]
    }
}
with_output_to_variable power_report { report_power }
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)} $power_report -> total_watts]} {
    puts "ir: FAIL no total in the power report"
    exit 1
}
puts "ir: $level cells [format %.3f [expr {$total_watts * 1e3}]] mW, macros [format %.3f $macro_mw] mW"
puts "ir: $level power [format %.4f [expr {$total_watts * 1e3 + $macro_mw}]] mW"

# Analyse each rail, fed at the partition's top-layer pins or at the bumps
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    if {$level eq "bct_cluster"} {
        set options [list -vsrc $work/$net.vsrc]
    } else {
        set options [list -source_type FULL]
    }
    tee -quiet -variable report "analyze_power_grid -net $net $options -voltage_file $work/$level.$net.voltage.csv"
    puts $report

    # The analysis must count every cell and macro, or its drop is too low
    if {![regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} $report -> counted]
            || abs($counted * 1e3 - ($total_watts * 1e3 + $macro_mw)) > 0.01 * ($total_watts * 1e3 + $macro_mw)} {
        puts "ir: FAIL $net analysis counts [expr {[info exists counted] ? $counted : {no}}] W, not the level's power"
        exit 1
    }
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $report -> drop] || ![regexp {Supply voltage\s*:\s*([0-9.eE+-]+)\s*V} $report -> volts]} {
        puts "ir: FAIL no drop reported for $net"
        exit 1
    }
    puts "ir: $level $net worst drop [format %.3f [expr {$drop * 1e3}]] mV of $::env(IR_SUPPLY) V"
}
