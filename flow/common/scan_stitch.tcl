# Stitch scan chains by location

source flow/common/scan_links.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
    if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $flops]} {
    error "scan: no scan flops to stitch"
}

# Give each chain one horizontal band of the core, north first, with equal
# counts. Inside a band, the chain runs west through its upper half and back
# east through its lower half, in columns that it walks alternately down and
# up, so that both ends lie near the east edge and every link is short.
set column_width [expr {int(3.0 * $dbu)}]
set by_height [lsort -integer -decreasing -index 2 $flops]
set count [llength $by_height]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lrange $by_height $first $last]
    set middle [expr {[llength $band] / 2}]
    set order {}
    foreach half [list [lrange $band 0 [expr {$middle - 1}]] [lrange $band $middle end]] westward {1 0} {
        set columns {}
        foreach flop $half {
            dict lappend columns [expr {[lindex $flop 1] / $column_width}] $flop
        }
        set keys [lsort -integer [dict keys $columns]]
        if {$westward} {
            set keys [lreverse $keys]
        }
        set downward 1
        foreach key $keys {
            set column [lsort -integer -index 2 [dict get $columns $key]]
            if {$downward} {
                set column [lreverse $column]
            }
            lappend order {*}[lmap flop $column { lindex $flop 0 }]
            set downward [expr {!$downward}]
        }
    }
    lappend chains $order
}

# Link each chain: scan in, then QN of each flop into SI of the next. SDFH
# has only QN, so each link inverts; an odd chain gets an inverter before its
# scan out, so that every chain passes its input through unchanged.
set inverter [$db findMaster $scan_inverter]
set record [open_chain_record $stage_out]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan: no port $scan_in_port\[$chain\] or $scan_out_port\[$chain\]"
    }
    set net [net_of $in_port "$scan_in_port\[$chain\]"]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $net
        puts $record "$chain $position [$inst getName] [expr {$position % 2 ? {inverted} : {same}}]"
        set net [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
        incr position
    }
    if {[llength $order] % 2} {
        set net [invert_chain_end $inverter $chain $net [lindex $order end]]
    }

    # Move the scan out port off the tie cell that the RTL left on it
    set old_net [$out_port getNet]
    $out_port disconnect
    if {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
        set loads [lmap term [$old_net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {![llength $loads]} {
            foreach term [$old_net getITerms] {
                odb::dbInst_destroy [$term getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    $out_port connect $net
    puts "flow: scan chain $chain has [llength $order] flops"
}
close $record
