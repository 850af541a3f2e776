# Clock skew of the flat design

# In tclsh this script runs one timing session for each corner, both at once,
# and judges them against the clock budgets; in the session it measures
# FLAT_CORNER.
if {[info commands read_liberty] eq ""} {
    lassign $argv top_netlist top_spef partition_netlist partition_spef work
    if {[llength $argv] != 5} {
        puts "skew: FAIL, give the top's netlist and SPEF (or none), the partition's netlist and SPEF, and a work folder"
        exit 1
    }
    file mkdir $work
    foreach file [list $top_netlist $partition_netlist $partition_spef {*}[expr {$top_spef eq "none" ? {} : [list $top_spef]}]] {
        if {![file exists $file]} {
            puts "skew: FAIL missing input $file"
            exit 1
        }
    }
    set ::env(FLAT_TOP_NETLIST) $top_netlist
    set ::env(FLAT_TOP_SPEF) [expr {$top_spef eq "none" ? "" : $top_spef}]
    set ::env(FLAT_PARTITION_NETLIST) $partition_netlist
    set ::env(FLAT_PARTITION_SPEF) $partition_spef

    # Budgets in ps
    set budgets [dict create sinks 100.0 boundary 25.0 sram 25.0 ports 30.0]

    # Read the pending list: this check's keys are skew.CORNER.KIND, with no
    # colon, and a listed budget that is missed is reported as a miss
    source [file join [file dirname [info script]] pending.tcl]
    set pending [read_pending skew {skew\.(?:SS|FF)\.(?:sinks|boundary|sram|ports)}]

    # Measure both corners at once
    set running {}
    foreach corner {SS FF} {
        set ::env(FLAT_CORNER) $corner
        set ::env(FLAT_REPORT) $work/$corner.tsv
        puts "skew: $corner started"
        lappend running $corner [open "|tools/timing_session.sh [info script] $work/$corner.log"]
    }
    set failed 0
    set misses 0
    set figures {}
    foreach {corner channel} $running {
        if {[catch {close $channel}]} {
            puts "skew: FAIL $corner session stopped, see $work/$corner.log"
            exit 1
        }
        set log [open $work/$corner.log]
        set text [read $log]
        close $log
        if {[regexp -line {^(Error|\[ERROR|flat: FAIL).*$} $text line]} {
            puts "skew: FAIL $corner: $line"
            exit 1
        }
        dict for {kind budget} $budgets {
            if {![regexp -line "^skew: $corner $kind (\\d+) \\S+, worst (\\S+) ps, (.*)$" $text line count worst where] \
                    || ![string is double -strict $worst]} {
                puts "skew: FAIL no $kind figure from the $corner session, see $work/$corner.log"
                exit 1
            }
            set verdict [expr {$count > 0 && $worst <= $budget ? "pass" : "FAIL"}]
            set listed [dict exists $pending "skew.$corner.$kind"]
            if {$verdict eq "pass" && $listed} {
                set verdict "FAIL (the pending list still names skew.$corner.$kind)"
                set failed 1
            } elseif {$verdict ne "pass" && $listed && $count > 0} {
                set verdict "MISS (listed as pending: [dict get $pending "skew.$corner.$kind"])"
                incr misses
            } elseif {$verdict ne "pass"} {
                set failed 1
            }
            puts "skew: $corner $kind $verdict, $count measured, worst $worst ps against $budget ps, $where"
            lappend figures "$corner $kind $worst"
        }
    }
    set result [expr {$failed ? "FAIL" : ($misses ? "OPEN, $misses listed misses" : "PASS")}]
    puts "skew: $result, worst in ps: [join $figures {, }][expr {$top_spef eq {none} ? {; top without parasitics} : {}}]"
    exit $failed
}

# Session of one corner
source [file join [file dirname [info script]] check_flat_read.tcl]
# The flag goes before the constraints, so that their port budgets count from
# the mean arrival of the built trees rather than from an ideal clock
set ::clock_tree_built 1
read_sdc constraints/bct_cluster_func.sdc
set_propagated_clock [all_clocks]
worst_slack -max

# The fan-in and fan-out walks are in the sta namespace of some timers
foreach command {get_fanin get_fanout} {
    if {[info commands ::$command] eq ""} {
        interp alias {} $command {} sta::$command
    }
}

# Clock arrival at a pin: midway between its early and late rising edge
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
        puts "flat: FAIL no clock arrival at [get_full_name $pin]"
        exit 1
    }
    return [expr {($late + $early) / 2.0}]
}
set table [open $::env(FLAT_REPORT) w]
puts $table "kind\tfirst\tsecond\tskew_ps"

# Every register and SRAM clock pin. Clock gates are nodes of the tree.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    dict set sinks [get_full_name $pin] [arrival $pin]
}
set srams [get_cells -hierarchical -filter "ref_name == fakeram7_256x32" *]
foreach sram $srams {
    set pin [get_pins [get_full_name $sram]/clk]
    dict set sinks [get_full_name $pin] [arrival $pin]
}
set ordered [lsort -real -stride 2 -index 1 $sinks]
set earliest [lindex $ordered 0]
set latest [lindex $ordered end-1]
set range [expr {[lindex $ordered end] - [lindex $ordered 1]}]
puts $table "sinks\t$earliest\t$latest\t[format %.1f $range]"
puts [format "skew: %s sinks %d pins, worst %.1f ps, from %s (%.1f) to %s (%.1f)" $corner [dict size $sinks] \
    $range $earliest [lindex $ordered 1] $latest [lindex $ordered end]]

# Clock pin of the register that owns a data pin, if it is a sink
proc register_clock {pin} {
    set name "[get_full_name [$pin instance]]/CLK"
    return [expr {[dict exists $::sinks $name] ? $name : ""}]
}

# Register pairs across every partition port, in either direction, with
# only wire, buffers and inverters from the launching register to the port
# and at most one gate after it, such as the capturing register's enable or
# reset gate
proc logic_cells {cells} {
    set count 0
    foreach cell $cells {
        set master [get_property $cell ref_name]
        if {$master eq "" || [dict exists $::register_cells $master]} continue
        if {![regexp {^(BUF|INV|HB[0-9]|CKINV)} $master]} {
            incr count
        }
    }
    return $count
}
set register_cells {}
foreach pin [all_registers -clock_pins] {
    dict set register_cells [get_property [$pin instance] ref_name] 1
}
set pairs {}
set crossings 0
foreach partition $partitions {
    foreach port [get_pins $partition/*] {
        if {[get_name $port] in {clk_i}} continue
        incr crossings
        if {[logic_cells [get_fanin -to $port -flat -only_cells]]} continue
        set launches {}
        foreach pin [get_fanin -to $port -flat -startpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $sinks $name] && ![string match */clk $name]} {
                lappend launches $name
            }
        }
        if {![llength $launches]} continue
        set after {}
        foreach cell [get_fanout -from $port -flat -only_cells] {
            dict set after [get_full_name $cell] $cell
        }
        foreach pin [get_fanout -from $port -flat -endpoints_only] {
            set capture [register_clock $pin]
            if {$capture eq ""} continue
            set between [lmap cell [get_fanin -to $pin -flat -only_cells] {
                expr {[dict exists $after [get_full_name $cell]] ? $cell : [continue]}
            }]
            if {[logic_cells $between] > 1} continue
            foreach launch $launches {
                dict set pairs "$launch $capture" [expr {abs([dict get $sinks $launch] - [dict get $sinks $capture])}]
            }
        }
    }
}
set worst [list none 0.0]
dict for {pair skew} $pairs {
    puts $table "boundary\t[join $pair \t]\t[format %.1f $skew]"
    if {$skew > [lindex $worst 1]} {
        set worst [list $pair $skew]
    }
}
puts [format "skew: %s boundary %d pairs, worst %.1f ps, %s, from %d partition ports" $corner [dict size $pairs] \
    [lindex $worst 1] [join [lindex $worst 0] " to "] $crossings]

# Each SRAM clock pin against every register that reaches its inputs. The
# specification plans each bank SRAM's clock ahead of its registers, 20 ps at
# FF and 35 ps at SS, and centres the IMEMs, so the budget holds about that
# planned arrival.
set bank_lead [dict get {SS 35.0 FF 20.0} $corner]
set worst [list none 0.0]
set count 0
foreach sram $srams {
    set name [get_full_name $sram]
    set sram_lead [expr {[string match g_bank* $name] ? $bank_lead : 0.0}]
    set inputs [get_pins -filter "direction == input" $name/*]
    set inputs [lsearch -all -inline -not -exact $inputs [get_pins $name/clk]]
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        set launch [get_full_name $pin]
        if {![dict exists $sinks $launch] || [string match */clk $launch]} continue
        set skew [expr {abs([dict get $sinks $launch] - $sram_lead - [dict get $sinks $name/clk])}]
        puts $table "sram\t$launch\t$name/clk\t[format %.1f $skew]"
        incr count
        if {$skew > [lindex $worst 1]} {
            set worst [list "$launch to $name/clk" $skew]
        }
    }
}
puts [format "skew: %s sram %d pairs, worst %.1f ps, bank SRAMs planned %.0f ps ahead of their registers, %s" $corner $count \
    [lindex $worst 1] $bank_lead [lindex $worst 0]]

# Registers at the top's ports, against their mean
set registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk_i scan_en_i}} continue
    if {[get_property $port direction] eq "input"} {
        set found [lmap end [get_fanout -from $port -flat -endpoints_only] { register_clock $end }]
    } else {
        set found [lmap start [get_fanin -to $port -flat -startpoints_only] { get_full_name $start }]
    }
    foreach register $found {
        if {[dict exists $sinks $register] && ![string match u_core* $register] && ![string match */clk $register]} {
            dict set registers $register [dict get $sinks $register]
        }
    }
}
set worst [list none 0.0]
set mean 0.0
if {[dict size $registers]} {
    set mean [expr {[tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers]}]
}
dict for {register time} $registers {
    set skew [expr {abs($time - $mean)}]
    puts $table "ports\t$register\tmean\t[format %.1f $skew]"
    if {$skew > [lindex $worst 1]} {
        set worst [list $register $skew]
    }
}
close $table
puts [format "skew: %s ports %d registers, worst %.1f ps, %s from the mean of %.1f ps" $corner [dict size $registers] \
    [lindex $worst 1] [lindex $worst 0] $mean]
