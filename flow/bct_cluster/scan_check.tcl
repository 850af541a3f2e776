# Cluster top scan chain check

source flow/bct_cluster/settings.tcl
set sdc_files {}
source flow/bct_cluster/open.tcl
set block [ord::get_db_block]

# Find the scan flops, scan-in registers, partition scan inputs and output
# ports that a net reaches through buffers and inverters, with the inversion
# on the way
proc passes_through {inst} {
    set inputs 0
    set outputs 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[$term isInputSignal]} { incr inputs }
        if {[$term isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}
proc reaches {net inverted} {
    set found {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend found [list port [$port getName] $inverted]
        }
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match $::scan_flop_pattern $master]} {
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inverted]
            }
        } elseif {[string match $::scan_head_pattern [$inst getName]]} {
            if {$pin eq "D"} {
                lappend found [list flop $inst $inverted]
            }
        } elseif {$master eq $::partition_master} {
            if {[string match "$::scan_in_port*" $pin]} {
                lappend found [list partition $inst $inverted $pin]
            }
        } elseif {[passes_through $inst]} {
            set next [expr {[string match INV* $master] ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    lappend found {*}[reaches [$out getNet] $next]
                }
            }
        }
    }
    return $found
}

# Read the chain record, top flops only
set record_file [expr {[info exists ::env(SCAN_RECORD)] ? $::env(SCAN_RECORD) : "[file dirname $stage_in]/scan_chains.txt"}]
set record [open $record_file]
gets $record
set recorded {}
while {[gets $record line] >= 0} {
    lassign [split $line] chain position name stored
    if {![string match u_core* $name]} {
        dict lappend recorded $chain $name
    }
}
close $record

# Follow each chain from its scan input to its scan output
set failures 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set flops {}
    set partitions {}
    set inverted 0
    while {1} {
        set found [reaches $net $inverted]
        set next [lsearch -all -inline -not -index 0 $found port]
        set ports [lsearch -all -inline -index 0 $found port]
        if {![llength $next] && [llength $ports] == 1 && [lindex $ports 0 1] eq "$scan_out_port\[$chain\]"} {
            set inverted [lindex $ports 0 2]
            break
        }
        if {[llength $next] != 1} {
            puts "scan: FAIL chain $chain forks or stops after [llength $flops] top flops"
            incr failures
            break
        }
        lassign [lindex $next 0] kind inst inverted pin
        if {$kind eq "flop"} {
            lappend flops [$inst getName]
            set net [[$inst findITerm QN] getNet]
            set inverted [expr {!$inverted}]
        } else {
            regexp {\[(\d+)\]} $pin -> index
            lappend partitions "[$inst getName] chain $index"
            set net [[$inst findITerm "$scan_out_port\[$index\]"] getNet]
        }
    }
    set matches [expr {$flops eq [dict get $recorded $chain]}]
    puts [format "scan: chain %d, %d top flops, through %s, output %s, record %s" $chain [llength $flops] \
        [join $partitions ", "] [expr {$inverted ? "inverted" : "true"}] [expr {$matches ? "matches" : "differs"}]]
    if {!$matches || $inverted || [llength $partitions] != 1} {
        incr failures
    }
}
if {$failures} {
    puts "scan: FAIL, $failures chains"
    exit 1
}
puts "scan: PASS"
