# Cluster top clock report

# Expect: timing_corners, partition_libs, partition_fast_libs, sram_master,
# partition_master, report_dir, stage_name
set clock_report [open $report_dir/${stage_name}_clock.txt w]

source flow/bct_cluster/clock_common.tcl

# Sort the clock sinks: top registers, SRAM clock pins, partition clock pins
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name == $sram_clock_pin"]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == clk_i"]
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni [list $sram_master $partition_master]} {
        lappend registers $pin
    }
}

# Find the registers on port paths, and those on each side of the
# partitions' and SRAMs' data pins
set inputs [lmap port [all_inputs] { expr {[get_name $port] in {clk_i scan_en_i} ? [continue] : $port} }]
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[$pin instance] ne "" && ![$pin is_top_level_port]} {
        lappend port_registers {*}[clock_pin_of $pin]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
        lappend port_registers $pin
    }
}
# Top registers alone, as the skew check counts them
set port_registers [lmap pin [lsort -unique $port_registers] {
    expr {$pin in $registers ? $pin : [continue]}
}]

# Registers that launch into an SRAM's inputs
proc launchers {inst} {
    set inputs {}
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {![get_property $pin is_register_clock] && ![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set found {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {![$pin is_top_level_port] && [get_property $pin is_register_clock] && [$pin instance] ne $inst} {
            lappend found $pin
        }
    }
    lsort -unique $found
}

set clock_faults {}
foreach corner $timing_corners {
    set lib [lindex [expr {$corner eq "FF" ? $partition_fast_libs : $partition_libs}] 0]
    set tables [insertion_tables $lib]

    # Take each clock pin's arrival, a partition's as that of its registers
    set at {}
    set earliest {}
    set latest {}
    foreach pin [concat $registers $sram_pins] {
        dict set at $pin [arrival $pin $corner]
        lappend earliest [dict get $at $pin]
        lappend latest [dict get $at $pin]
    }
    set partition_lines {}
    foreach pin $partition_pins {
        set pin_at [arrival $pin $corner]
        set slew [get_property $pin slew_max]
        set low [interpolate [dict get $tables index] [dict get $tables min] $slew]
        set high [interpolate [dict get $tables index] [dict get $tables max] $slew]
        dict set at $pin [expr {$pin_at + ($low + $high) / 2}]
        lappend earliest [expr {$pin_at + $low}]
        lappend latest [expr {$pin_at + $high}]
        lappend partition_lines [format "  %-12s pin %6.1f ps, registers %6.1f to %6.1f ps" \
            [get_name [$pin instance]] $pin_at [expr {$pin_at + $low}] [expr {$pin_at + $high}]]
    }
    set flat [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$earliest]}]

    # Spread of the top registers and of the port registers about their mean
    lassign [spread [lmap pin $registers { dict get $at $pin }]] mean low high off
    puts $clock_report [format "%s top registers: %d, %.1f to %.1f ps, mean %.1f ps" $corner [llength $registers] $low $high $mean]
    lassign [spread [lmap pin $port_registers { dict get $at $pin }]] port_mean port_low port_high port_off
    puts $clock_report [format "%s port registers: %d, %.1f to %.1f ps, at most %.1f ps off their mean" \
        $corner [llength $port_registers] $port_low $port_high $port_off]
    puts $clock_report "$corner partitions:\n[join $partition_lines \n]"

    # Each SRAM against its launching registers less its planned lead, and
    # each partition against the registers beside it. A pair with a
    # partition is charged the partition's shares: a partition's registers
    # lie within half their spread of its modelled arrival, moved by up to
    # the view offset; between two partitions the offset is the same and
    # cancels.
    set half_share [expr {[dict get $partition_shares spread] / 2.0 + [dict get $partition_shares offset]}]
    set worst [dict create sram {0.0 none} boundary {0.0 none}]
    foreach pin [concat $sram_pins $partition_pins] {
        set inst [$pin instance]
        if {$pin in $sram_pins} {
            set others [lmap other [launchers $inst] { expr {[dict exists $at $other] ? $other : [continue]} }]
            set lead [sram_lead [get_full_name $inst] $corner]
            set kind sram
        } else {
            set others [neighbours $inst]
            set lead 0.0
            set kind boundary
        }
        set gaps {}
        foreach other $others {
            # An SRAM's data pins are judged at the SRAM, as the skew check does
            if {$kind eq "boundary" && $other in $sram_pins} continue
            set gap [expr {[dict get $at $other] - $lead - [dict get $at $pin]}]
            lappend gaps $gap
            set other_partition [expr {$other in $partition_pins}]
            set cost [expr {abs($gap) + ($kind eq "sram" ? ($other_partition ? $half_share : 0.0)
                : ($other_partition ? [dict get $partition_shares spread] : $half_share))}]
            if {$cost > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $cost "[get_full_name $other] to [get_full_name $pin]"]
            }
        }
        if {![llength $gaps]} continue
        puts $clock_report [format "%s %-40s %4d registers beside it, %+.1f to %+.1f ps from it" $corner [get_name $inst] \
            [llength $gaps] [tcl::mathfunc::min {*}$gaps] [tcl::mathfunc::max {*}$gaps]]
    }
    set figures [dict create sram [lindex [dict get $worst sram] 0] boundary [lindex [dict get $worst boundary] 0] \
        ports $port_off sinks $flat]
    puts [format "flow: %s %s clock: flat spread %.1f ps, top registers %.1f to %.1f ps; budgets with the partition's shares: boundary %.1f ps (%s), SRAM %.1f ps (%s), port registers %.1f ps off their mean" \
        $stage_name $corner $flat $low $high [dict get $figures boundary] [lindex [dict get $worst boundary] 1] \
        [dict get $figures sram] [lindex [dict get $worst sram] 1] $port_off]
    dict for {kind budget} $clock_budgets {
        if {[dict get $figures $kind] > $budget} {
            lappend clock_faults [format "%s %s %.1f ps over its budget of %.1f ps" $corner $kind [dict get $figures $kind] $budget]
        }
    }
}
close $clock_report
report_clock_skew > $report_dir/${stage_name}_skew.txt
if {[llength $clock_faults] && $stage_name in $clock_share_stages} {
    error "clock report: [join $clock_faults {; }]"
} elseif {[llength $clock_faults]} {
    puts "flow: $stage_name clock, not judged at this stage: [join $clock_faults {; }]"
}
