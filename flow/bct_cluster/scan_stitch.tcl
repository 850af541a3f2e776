# Cluster top scan stitch

source flow/common/scan_links.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_flop_pattern [[$inst getMaster] getName]]} {
        dict set flops $inst [centre [$inst getBBox]]
    }
}
puts "scan: [dict size $flops] scan flops at the top"

# Find the port buffer's input ahead of a scan output
proc inner_output_term {port} {
    set net [$port getNet]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match BUF* [[[$term getInst] getMaster] getName]]} {
            return [[$term getInst] findITerm A]
        }
    }
    return ""
}

# Find the scan-in register of each chain, the plain flop that the RTL puts
# behind its scan input past the port buffer and any repeaters, and move it
# and those repeaters beside its pin
set core_top [[$block getCoreArea] yMax]
set heads {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan: no port $scan_in_port\[$chain\]"
    }
    set net [$port getNet]
    set repeaters {}
    while 1 {
        set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $loads] != 1 || ![regexp {^(BUF|INV|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} break
        lappend repeaters [[lindex $loads 0] getInst]
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"
        || ![string match $scan_head_pattern [[[lindex $loads 0] getInst] getName]]} {
        error "scan: $scan_in_port\[$chain\] does not drive a single scan-in register"
    }
    set head [[lindex $loads 0] getInst]
    lassign [centre [$port getBBox]] x y
    set row [expr {int($row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set rows_down 2
    foreach inst [concat $repeaters [list $head]] {
        $inst setLocation $x [expr {$core_top - $rows_down * $row}]
        $inst setPlacementStatus PLACED
        incr rows_down
    }
    dict set heads $chain $head
}

# Pick the flop nearest to each scan output as the chain's tail, nearest
# pairs first, leaving out the reset pipeline
set pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan: no port $scan_out_port\[$chain\]"
    }
    dict set pins $chain [centre [$port getBBox]]
}
set pairs {}
dict for {inst place} $flops {
    if {[string match $scan_end_exclude [$inst getName]]} continue
    dict for {key pin} $pins {
        set gap [distance $place $pin]
        if {$gap < $scan_end_reach * [[ord::get_db_tech] getDbUnitsPerMicron]} {
            lappend pairs [list $gap $key $inst]
        }
    }
}
set ends {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair gap key inst
    if {[dict exists $ends $key] || [dict exists $taken $inst]} continue
    dict set ends $key $inst
    dict set taken $inst 1
}
if {[dict size $ends] != $scan_chains} {
    error "scan: only [dict size $ends] chain tails within $scan_end_reach um of the scan outputs"
}
set farthest [tcl::mathfunc::max {*}[lmap {key inst} $ends { distance [dict get $flops $inst] [dict get $pins $key] }]]
puts [format "scan: chain tails at most %.1f um from their pins" [ord::dbu_to_microns $farthest]]

# Share the other flops among the chains by place: the west half goes to
# the chains of the west partitions, cut into bands from south to north
# (cores 0 to 3), the east half to those of the east partitions, from north
# to south (cores 4 to 7), so that each band lies beside its partition
set rest [lmap {inst place} $flops { if {[dict exists $taken $inst]} continue; list $inst {*}$place }]
set by_x [lsort -integer -index 1 $rest]
set half [expr {[llength $by_x] / 2}]
set per_side [expr {$scan_chains / 2}]
set bands {}
foreach side {west east} members [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set by_y [lsort -integer -index 2 $members]
    if {$side eq "east"} {
        set by_y [lreverse $by_y]
    }
    set count [llength $by_y]
    for {set band 0} {$band < $per_side} {incr band} {
        set chain [expr {$side eq "west" ? $band : $per_side + $band}]
        dict set bands $chain [lrange $by_y [expr {$band * $count / $per_side}] [expr {($band + 1) * $count / $per_side - 1}]]
    }
}

# Order a band in columns of 3 um from west to east, walking them down and
# up in turn
proc serpentine {members} {
    set width [expr {int(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set columns {}
    foreach member $members {
        dict lappend columns [expr {[lindex $member 1] / $width}] $member
    }
    set order {}
    set downward 1
    foreach key [lsort -integer [dict keys $columns]] {
        set column [lsort -integer -index 2 [dict get $columns $key]]
        if {$downward} {
            set column [lreverse $column]
        }
        lappend order {*}$column
        set downward [expr {!$downward}]
    }
    return $order
}

# Read the partition's own chains, to list their flops in the record
set partition_members {}
if {[file exists $partition_chain_file]} {
    set source [open $partition_chain_file]
    gets $source
    while {[gets $source line] >= 0} {
        lassign [split $line] chain position name stored
        dict lappend partition_members $chain [list $name $stored]
    }
    close $source
}

# Link each chain: the scan-in register, the partition's chain, the band
# from its flop nearest the partition's scan output, and the tail flop.
# The scan-in register holds its input true and the RTL drives the
# partition from it, so the partition's chain starts true. Each top link
# inverts (SDFH has only QN) and each partition chain passes its input
# through unchanged, so a chain that ends inverted gets an inverter before
# its scan out.
set inverter [$db findMaster $scan_inverter]
set record [open_chain_record $stage_out]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set core [expr {$chain / $partition_chains}]
    set partition_chain [expr {$chain % $partition_chains}]
    set partition [$block findInst "u_core$core"]
    set partition_out [$partition findITerm "$scan_out_port\[$partition_chain\]"]
    set exit_point [centre [$partition_out getBBox]]

    # Start the band where it passes closest to the partition's scan output
    set band [serpentine [dict get $bands $chain]]
    set cut 0
    set best {}
    set index 0
    foreach member $band {
        set gap [distance [lrange $member 1 2] $exit_point]
        if {$best eq "" || $gap < $best} {
            set best $gap
            set cut $index
        }
        incr index
    }
    set after [concat [lmap member [lrange $band $cut end] { lindex $member 0 }] \
        [lreverse [lmap member [lrange $band 0 [expr {$cut - 1}]] { lindex $member 0 }]] \
        [list [dict get $ends $chain]]]

    set position 0
    puts $record "$chain $position [[dict get $heads $chain] getName] same"
    incr position
    set inverted 0
    if {[dict exists $partition_members $partition_chain]} {
        foreach member [dict get $partition_members $partition_chain] {
            lassign $member name stored
            set flip [expr {$inverted != ($stored eq "inverted")}]
            puts $record "$chain $position u_core$core/$name [expr {$flip ? {inverted} : {same}}]"
            incr position
        }
    } else {
        puts "scan: no chain file of the partition, so its flops are left out of the record"
    }
    set net [$partition_out getNet]
    if {$net ne "NULL"} {
        $partition_out disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    set net [odb::dbNet_create $block "u_core${core}_scan_out_$partition_chain"]
    $partition_out connect $net
    foreach inst $after {
        [$inst findITerm SI] connect $net
        puts $record "$chain $position [$inst getName] [expr {$inverted ? {inverted} : {same}}]"
        set net [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
        set inverted [expr {!$inverted}]
        incr position
    }
    if {$inverted} {
        set net [invert_chain_end $inverter $chain $net [lindex $after end]]
    }

    # Drive the scan output from the chain through a port buffer, in place
    # of the tie cell that the RTL left on it. The port placement gave the
    # tied outputs no buffer, so one is added here.
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set term [inner_output_term $out_port]
    if {$term eq ""} {
        set term $out_port
    }
    set old_net [$term getNet]
    $term disconnect
    if {$old_net ne "NULL"} {
        set others [lmap other [$old_net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
        if {![llength $others] && ![llength [$old_net getBTerms]]} {
            foreach other [$old_net getITerms] {
                odb::dbInst_destroy [$other getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    if {$term eq $out_port} {
        set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
        [$buffer findITerm Y] connect $net
        lassign [centre [$out_port getBBox]] x y
        $buffer setLocation $x [expr {$y - [[$buffer getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
    }
    $term connect $net
    set top_count [expr {1 + [llength $after]}]
    puts [format "flow: scan chain %d has %d top flops and %d in u_core%d chain %d, length %d, %s" $chain $top_count \
        [expr {$position - $top_count}] $core $partition_chain $position [expr {$inverted ? "output inverter" : "no inverter"}]]
}
close $record
