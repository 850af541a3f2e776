# Scan chains in clock leaf order

# The stitch orders each chain by place, before the clock tree exists. A
# link between two flops on different leaf nets loses the common path of the
# clock, and most such links miss hold at FF by a few ps, so that each takes
# a hold cell. Here each chain's own flops are regrouped by leaf net, in the
# order in which the stitch met the leaves, so that links between leaves
# become rare. The first and last flop of each run stay, so that the links to
# ports and partitions keep their length.
set block [ord::get_db_block]
set placed_record [file dirname $stage_in]/scan_chains_placed.txt
set record_file [file dirname $stage_out]/scan_chains.txt

# Read the stitch's record
set source [open $placed_record]
set header [gets $source]
set rows {}
while {[gets $source line] >= 0} {
    lassign [split $line] chain position name stored
    dict lappend rows $chain [list $position $name $stored]
}
close $source

# Runs of this level's own scan flops along each chain
proc own_flop {name} {
    set inst [[ord::get_db_block] findInst $name]
    expr {$inst ne "NULL" && [string match $::scan_flop_pattern [[$inst getMaster] getName]]}
}
proc runs_of {members} {
    set runs {}
    set run {}
    foreach member $members {
        if {[own_flop [lindex $member 1]]} {
            lappend run $member
        } else {
            if {[llength $run]} { lappend runs $run }
            set run {}
        }
    }
    if {[llength $run]} { lappend runs $run }
    return $runs
}

# Regroup each run by leaf net and link it again. The net that carried a
# flop's output to its old successor carries it to its new one, so that any
# buffer on that link stays with its driver.
set moved 0
set renamed {}
set crossings_before 0
set crossings_after 0
dict for {chain members} $rows {
    foreach run [runs_of $members] {
        set names [lmap member $run { lindex $member 1 }]
        if {[llength $names] < 4} continue
        set insts [lmap name $names { $block findInst $name }]
        set out_net {}
        for {set i 0} {$i < [llength $insts] - 1} {incr i} {
            dict set out_net [lindex $names $i] [[[lindex $insts [expr {$i + 1}]] findITerm SI] getNet]
        }
        set leaves {}
        foreach inst [lrange $insts 1 end-1] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order [concat [list [lindex $insts 0]] {*}[dict values $leaves] [list [lindex $insts end]]]
        for {set i 1} {$i < [llength $order]} {incr i} {
            set before [lindex $insts [expr {$i - 1}]]
            set after [lindex $order [expr {$i - 1}]]
            if {[[[$before findITerm CLK] getNet] getName] ne [[[[lindex $insts $i] findITerm CLK] getNet] getName]} {
                incr crossings_before
            }
            if {[[[$after findITerm CLK] getNet] getName] ne [[[[lindex $order $i] findITerm CLK] getNet] getName]} {
                incr crossings_after
            }
            set term [[lindex $order $i] findITerm SI]
            set net [dict get $out_net [$after getName]]
            if {[$term getNet] ne $net} {
                $term disconnect
                $term connect $net
                incr moved
            }
        }
        foreach member $run inst $order {
            dict set renamed $chain [lindex $member 0] [$inst getName]
        }
    }
}
puts "flow: scan links between leaf nets $crossings_before before, $crossings_after after; $moved scan inputs moved"

# Write the chains as they now run
set record [open $record_file w]
puts $record $header
dict for {chain members} $rows {
    foreach member $members {
        lassign $member position name stored
        if {[dict exists $renamed $chain $position]} {
            set name [dict get $renamed $chain $position]
        }
        puts $record "$chain $position $name $stored"
    }
}
close $record
