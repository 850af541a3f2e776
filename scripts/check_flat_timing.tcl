# Flat timing across the hierarchy

# In tclsh this script runs one timing session for each mode and corner, two
# at a time, and judges them; in the session it times the mode and corner of
# FLAT_MODE and FLAT_CORNER.
if {[info commands read_liberty] eq ""} {
    lassign $argv top_netlist top_spef partition_netlist partition_spef work
    if {[llength $argv] != 5} {
        puts "flat_timing: FAIL, give the top's netlist and SPEF (or none), the partition's netlist and SPEF, and a work folder"
        exit 1
    }
    file mkdir $work
    foreach file [list $top_netlist $partition_netlist $partition_spef {*}[expr {$top_spef eq "none" ? {} : [list $top_spef]}]] {
        if {![file exists $file]} {
            puts "flat_timing: FAIL missing input $file"
            exit 1
        }
    }
    set ::env(FLAT_TOP_NETLIST) $top_netlist
    set ::env(FLAT_TOP_SPEF) [expr {$top_spef eq "none" ? "" : $top_spef}]
    set ::env(FLAT_PARTITION_NETLIST) $partition_netlist
    set ::env(FLAT_PARTITION_SPEF) $partition_spef

    # Start two sessions at a time, one corner each, and wait for both
    set sessions {func SS func FF shift SS shift FF}
    set results {}
    foreach {mode_a corner_a mode_b corner_b} $sessions {
        set running {}
        foreach mode [list $mode_a $mode_b] corner [list $corner_a $corner_b] {
            set ::env(FLAT_MODE) $mode
            set ::env(FLAT_CORNER) $corner
            set ::env(FLAT_REPORT) $work/${mode}_$corner.rpt
            puts "flat_timing: $mode $corner started"
            lappend running $mode $corner [open "|tools/timing_session.sh [info script] $work/${mode}_$corner.log"]
        }
        foreach {mode corner channel} $running {
            if {[catch {close $channel}]} {
                puts "flat_timing: FAIL $mode $corner session stopped, see $work/${mode}_$corner.log"
                exit 1
            }
            set log [open $work/${mode}_$corner.log]
            set text [read $log]
            close $log
            if {[regexp -line {^(Error|\[ERROR|flat: FAIL).*$} $text line]} {
                puts "flat_timing: FAIL $mode $corner: $line"
                exit 1
            }
            foreach {line code message} [regexp -all -inline -line {^\[WARNING STA-(3366|3192)\] (.*)$} $text] {
                puts "flat_timing: $mode $corner note: $message"
                if {$code == 3366 && $top_spef ne "none"} {
                    puts "flat_timing: FAIL $mode $corner has nets without parasitics, so a SPEF does not match its netlist"
                    exit 1
                }
            }
            if {![regexp -line {^flat_timing: \S+ \S+ setup (\S+) ps, (\d+) failing, hold (\S+) ps, (\d+) failing$} $text \
                    line setup setup_count hold hold_count] || ![string is double -strict $setup] || ![string is double -strict $hold]} {
                puts "flat_timing: FAIL no slack from the $mode $corner session, see $work/${mode}_$corner.log"
                exit 1
            }
            puts $line
            dict set results "$mode $corner" [list $setup $hold]
        }
    }

    # Every mode and corner must meet setup and hold
    set failed 0
    set figures {}
    dict for {session slacks} $results {
        lassign $slacks setup hold
        if {$setup < 0 || $hold < 0} {
            set failed 1
        }
        lappend figures "$session setup $setup hold $hold"
    }
    puts "flat_timing: [expr {$failed ? {FAIL} : {PASS}}], worst slack in ps: [join $figures {; }][expr {$top_spef eq {none} ? {; top without parasitics} : {}}]"
    exit $failed
}

# Session of one mode and corner
set mode $::env(FLAT_MODE)
source [file join [file dirname [info script]] check_flat_read.tcl]

# Time the mode with the clocks propagated through both levels' trees
# The flag goes before the constraints, so that their port budgets count from
# the mean arrival of the built trees rather than from an ideal clock
set ::clock_tree_built 1
puts "flat: $mode $corner reading the constraints"
read_sdc constraints/bct_cluster_$mode.sdc
set_propagated_clock [all_clocks]

# Report
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap} > $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap} >> $::env(FLAT_REPORT)
puts [format "flat_timing: %s %s setup %.1f ps, %d failing, hold %.1f ps, %d failing" $mode $corner $setup $setup_count $hold $hold_count]
