# Static IR drop of both levels added up

# The sign-off runs analyse each level on its own: the partition fed at its
# supply pins, the top at its bumps with every partition and SRAM drawing its
# share. A partition's rails sit on the top's grid, so the two drops add up.
# This check reads both runs' voltage files and judges each level and the sum.
if {[llength $argv] != 3} {
    puts "ir: FAIL, give the partition's and the top's sign-off ir folders and a work folder"
    exit 1
}
lassign $argv partition_dir top_dir work
file mkdir $work

# Limits in percent of the supply
set limit [dict create partition 1.0 top 2.0 both 3.0]
set partition_pattern {^u_core[0-7]$}

proc fail {message} {
    puts "ir: FAIL $message"
    exit 1
}

# Supply and worst drop of one analysis, from its log
proc analysis {dir net} {
    set log [file join $dir $net.log]
    if {![file exists $log]} {
        fail "missing input $log"
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {Supply voltage\s*:\s*([0-9.eE+-]+)\s*V} $text -> supply]
            || ![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $text -> drop]} {
        fail "no supply or worst drop in $log"
    }
    list $supply $drop
}

# Worst drop at the nodes of each partition instance in the top's file
proc partition_drops {dir net supply} {
    set file [file join $dir $net.voltage.csv]
    if {![file exists $file]} {
        fail "missing input $file"
    }
    set channel [open $file]
    if {[gets $channel] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        fail "unexpected header in $file"
    }
    set drops {}
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6} {
            fail "unparsed line in $file: $line"
        }
        set instance [lindex $fields 0]
        if {![regexp $::partition_pattern $instance]} continue
        set volts [lindex $fields 5]
        if {![string is double -strict $volts]} {
            fail "unparsed voltage in $file: $line"
        }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {![dict exists $drops $instance] || $drop > [dict get $drops $instance]} {
            dict set drops $instance $drop
        }
    }
    close $channel
    if {[dict size $drops] != 8} {
        fail "[dict size $drops] of 8 partitions have a node in $file"
    }
    return $drops
}

# Judge each rail
set failed 0
set summary {}
foreach net {VDD VSS} {
    lassign [analysis $partition_dir $net] partition_supply partition_drop
    lassign [analysis $top_dir $net] top_supply top_drop
    if {$net eq "VDD"} {
        set supply $top_supply
        if {$partition_supply != $top_supply} {
            fail "the levels were analysed at $partition_supply V and $top_supply V"
        }
    }
    set drops [partition_drops $top_dir $net $supply]
    set worst_instance [lindex [lsort -real -stride 2 -index 1 -decreasing $drops] 0]
    set at_partition [dict get $drops $worst_instance]

    set partition_pct [expr {100.0 * $partition_drop / $supply}]
    set top_pct [expr {100.0 * $top_drop / $supply}]
    set at_pct [expr {100.0 * $at_partition / $supply}]
    set both_pct [expr {$partition_pct + $at_pct}]
    set verdict PASS
    if {$partition_pct > [dict get $limit partition] || $top_pct > [dict get $limit top]
            || $both_pct > [dict get $limit both]} {
        set verdict FAIL
        set failed 1
    }
    puts [format "ir: %s %s, partition %.2f%% (limit %.1f%%), top %.2f%% (limit %.1f%%), %.2f%% at %s, both %.2f%% (limit %.1f%%)" \
        $net $verdict $partition_pct [dict get $limit partition] $top_pct [dict get $limit top] \
        $at_pct $worst_instance $both_pct [dict get $limit both]]
    lappend summary [format "%s %.2f%% + %.2f%% = %.2f%%" $net $partition_pct $at_pct $both_pct]
}
puts [format "ir: %s, %s of %.2f V" [expr {$failed ? "FAIL" : "PASS"}] [join $summary {, }] $supply]
exit $failed
