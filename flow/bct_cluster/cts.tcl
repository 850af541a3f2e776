# Cluster top clock tree

set timing_corners {SS FF}
# The tree is priced with the estimates that foretell extraction
set estimate_rules 1
source flow/bct_cluster/settings.tcl
source flow/bct_cluster/open.tcl
set block [ord::get_db_block]
proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the SRAM clock pins off the clock before the tree is built, noting the
# top registers that shared each pin's net. The tree builder would otherwise
# put the SRAMs on a macro tree of their own, far from their registers.
set srams {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set term [$inst findITerm $sram_clock_pin]
    set registers {}
    foreach other [[$term getNet] getITerms] {
        if {[string match $scan_flop_pattern [[[$other getInst] getMaster] getName]]} {
            lappend registers [$other getInst]
        }
    }
    if {![llength $registers]} {
        error "cts: no register shares the clock of [$inst getName]"
    }
    dict set srams $inst $registers
    dict set sram_gates $inst ""
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
            dict set sram_gates $inst [$other getInst]
        }
    }
    $term disconnect
}
puts "cts: [dict size $srams] SRAM clock pins taken off the clock"

# The partitions' clock pins are balanced against the insertion delay of
# their timing views
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# Give each bank SRAM a copy of its bank group's clock gate, beside the SRAM
# and on the gate's own clock net, so that the SRAM's clock can be placed
# ahead of the group's registers. Behind the group's gate itself, the SRAMs
# could be no earlier than the top of its subtree, 8 to 20 ps after their
# launching registers.
set gate_master [[ord::get_db] findMaster $sram_gate_master]
set index 0
dict for {inst gate} $sram_gates {
    if {$gate eq ""} continue
    set term [$inst findITerm $sram_clock_pin]
    set copy [odb::dbInst_create $block $gate_master "sram_gate_$index"]
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "sram_gated_clock_$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    $term connect $net
    $copy setLocation {*}[centre [$term getBBox]]
    $copy setPlacementStatus PLACED
    puts "cts: [$inst getName] on [$copy getName], a copy of [$gate getName]"
    dict unset srams $inst
    incr index
}

# Hang each other SRAM clock pin on the register tree: a strong buffer of
# its own stands at the pin and takes the parent net of the leaf buffer
# nearest to the pin, among the leaves of the registers that shared its
# clock. On a leaf net itself the pin's 25 fF made the SRAM clock up to 100
# ps late, and with the buffer beside the leaf buffer 50 um of wire to the
# pin still made it 50 ps late.
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
dict for {inst registers} $srams {
    set term [$inst findITerm $sram_clock_pin]
    set place [centre [$term getBBox]]
    set nearest ""
    foreach register $registers {
        foreach driver [[[$register findITerm CLK] getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set at [centre [[$driver getInst] getBBox]]
            set gap [expr {abs([lindex $at 0] - [lindex $place 0]) + abs([lindex $at 1] - [lindex $place 1])}]
            if {$nearest eq "" || $gap < $best} {
                set nearest [$driver getInst]
                set best $gap
            }
        }
    }
    set leaf_input [$nearest findITerm A]
    if {$leaf_input eq "NULL"} {
        error "cts: the leaf driver [$nearest getName] of [$inst getName] is no buffer"
    }
    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    [$buffer findITerm A] connect [$leaf_input getNet]
    set net [odb::dbNet_create $block "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $term connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on %s, %.1f um from the leaf %s" [$inst getName] [$buffer getName] \
        [ord::dbu_to_microns $best] [$nearest getName]]
    incr index
}

# Read the constraints again, now against the tree's mean arrival
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Place each SRAM clock at its planned lead ahead of the registers that
# drive it. Each SRAM's own gate or buffer tries the nets of its subtree
# within reach, nearest first by the drivers' arrival, and keeps the one at
# which the SRAM's measured clock lands nearest to its planned arrival.
# Arrivals at a driver's pin leave out the wire to the gate or buffer, so
# each try is measured. Its size then trims the last few ps.
source flow/bct_cluster/clock_common.tcl
set insertion {}
foreach corner $timing_corners {
    dict set insertion $corner [insertion_tables [lindex [expr {$corner eq "FF" ? $partition_fast_libs : $partition_libs}] 0]]
}
proc clock_arrival {pin} {
    arrival $pin SS
}
proc driver_arrival {iterm} {
    clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc move_input {iterm net} {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
}

# Stand a cell beside the driver of the net it takes its clock from, so that
# its own output carries the wire to the SRAM. A stub from a trunk net to a
# pin 60 um away slowed every register below that trunk by up to 15 ps.
proc place_beside {inst net} {
    set box [[[net_driver $net] getInst] getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Clock pins of the registers that drive an SRAM's inputs
proc sram_drivers {sram} {
    set clock_pin [get_pins $sram/$::sram_clock_pin]
    set inputs [lsearch -all -inline -not -exact [get_pins -filter "direction == input" $sram/*] $clock_pin]
    set drivers {}
    foreach pin [sta::get_fanin -to $inputs -flat -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]
            || ([$pin instance] ne "" && [get_property [$pin instance] ref_name] eq $::partition_master)} {
            lappend drivers $pin
        }
    }
    return $drivers
}

# Times at which a driver launches: a register's clock arrival, and for a
# partition its registers' modelled arrival (its pin's arrival plus the
# middle of its view's insertion range) less and plus its shares
proc driver_times {pin corner} {
    set at [arrival $pin $corner]
    if {[get_property [$pin instance] ref_name] ne $::partition_master} {
        return [list $at]
    }
    set tables [dict get $::insertion $corner]
    set slew [get_property $pin slew_max]
    set middle [expr {$at + ([interpolate [dict get $tables index] [dict get $tables min] $slew]
        + [interpolate [dict get $tables index] [dict get $tables max] $slew]) / 2.0}]
    set share [expr {[dict get $::partition_shares spread] / 2.0 + [dict get $::partition_shares offset]}]
    list [expr {$middle - $share}] [expr {$middle + $share}]
}

# Offset of an SRAM's clock from its planned arrival at each corner, against
# the middle of its drivers' clock spread less its lead; the SRAM budget
# holds at both corners, so a try is judged by the larger offset
proc sram_offsets {sram drivers} {
    set offsets {}
    set ::spread_halves {}
    set ::pair_floors {}
    foreach corner $::timing_corners {
        lappend ::pair_floors 0.0
        set at [lsort -real [concat {*}[lmap pin $drivers { driver_times $pin $corner }]]]
        set target [expr {([lindex $at 0] + [lindex $at end]) / 2.0 - [sram_lead $sram $corner]}]
        lappend offsets [expr {[arrival [get_pins $sram/$::sram_clock_pin] $corner] - $target}]
        lappend ::spread_halves [expr {([lindex $at end] - [lindex $at 0]) / 2.0}]
    }
    return $offsets
}

# Worst gap over the corners to the registers on either side, from the
# offsets and the half spreads of the registers that the last call measured
proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap offset $offsets half $::spread_halves floor $::pair_floors {
        expr {max(abs($offset) + $half, $floor)}
    }]
}

# Try the nets of the buffer's subtree and keep the best; returns the offset
proc centre_sram {buffer sram} {
    set clock_pin [get_pins $sram/$::sram_clock_pin]
    set gate [string match ICG* [[$buffer getMaster] getName]]
    set input [$buffer findITerm [expr {$gate ? "CLK" : "A"}]]
    set drivers [sram_drivers $sram]
    set target [expr {[clock_arrival $clock_pin] - [lindex [sram_offsets $sram $drivers] 0]}]
    set stage [expr {[clock_arrival $clock_pin] - [clock_arrival [get_pins [$buffer getName]/[[$input getMTerm] getName]]]}]
    set ranked {}
    foreach net [subtree_nets [subtree_root [$input getNet]]] {
        set driver [net_driver $net]
        if {$driver eq "" || [distance [$driver getInst] $buffer] > $::sram_clock_reach} continue
        if {![string match $::clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} continue
        lappend ranked [list $net [expr {abs([driver_arrival $driver] + $stage - $target)}]]
    }
    set best [list [$input getNet] [sram_offsets $sram $drivers] [$buffer getLocation]]
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$::sram_clock_tries - 1}]] {
        place_beside $buffer [lindex $candidate 0]
        move_input $input [lindex $candidate 0]
        set offsets [sram_offsets $sram $drivers]
        if {[worst_offset $offsets] < [worst_offset [lindex $best 1]]} {
            set best [list [lindex $candidate 0] $offsets [$buffer getLocation]]
        }
    }
    $buffer setLocation {*}[lindex $best 2]
    move_input $input [lindex $best 0]

    # Then the gate's or buffer's size, which moves the SRAM by a few ps
    set size [[$buffer getMaster] getName]
    foreach master [expr {$gate ? $::sram_gate_sizes : $::sram_clock_buffers}] {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set offsets [sram_offsets $sram $drivers]
        if {[worst_offset $offsets] < [worst_offset [lindex $best 1]]} {
            set best [list [lindex $best 0] $offsets]
            set size $master
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    puts [format "cts: %s on %s through %s, %s ps from its planned arrival at %s" $sram [[lindex $best 0] getName] \
        $size [join [lmap offset [lindex $best 1] { format %+.1f $offset }] /] [join $::timing_corners /]]
    return [lindex $best 1]
}

# Each bank SRAM's own gate, and each other SRAM's buffer, on the free tree
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sram_gate_* $name]} {
        set output GCLK
    } elseif {[string match sram_clock_buffer_* $name]} {
        set output Y
    } else {
        continue
    }
    foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            centre_sram $inst [[$iterm getInst] getName]
        }
    }
}

# Centre each partition among the top registers beside it
# The tree balances a partition's clock pin against the insertion delay of
# its timing view, which left partitions 20 ps off the registers on the far
# side of their ports. A partition's registers lie at its pin's arrival plus
# the view's insertion delay. An early partition gets a clock buffer of its
# own, of the size and on the net that centre it best, and a late one tries
# the earlier nets of the free tree within reach.
# Each partition's offset at each corner from the middle of the top
# registers beside it. A try is judged at both corners by the flat figure
# that it leaves against them, with the partition's shares.
proc partition_model {pin corner} {
    set tables [dict get $::insertion $corner]
    set slew [get_property $pin slew_max]
    expr {[arrival $pin $corner] + ([interpolate [dict get $tables index] [dict get $tables min] $slew]
        + [interpolate [dict get $tables index] [dict get $tables max] $slew]) / 2.0}
}
proc partition_offsets {inst} {
    set pin [get_pins [$inst getName]/clk_i]
    set neighbours {}
    foreach neighbour [neighbours [get_cells [$inst getName]]] {
        if {[get_property [$neighbour instance] ref_name] ni [list $::sram_master $::partition_master]} {
            lappend neighbours $neighbour
        }
    }
    set share [expr {[dict get $::partition_shares spread] / 2.0 + [dict get $::partition_shares offset]}]
    set offsets {}
    set ::spread_halves {}
    set ::pair_floors {}
    foreach corner $::timing_corners {
        set model [partition_model $pin $corner]
        set beside [lsort -real [lmap neighbour $neighbours { arrival $neighbour $corner }]]
        set target [expr {([lindex $beside 0] + [lindex $beside end]) / 2.0}]
        lappend offsets [expr {$model - $target}]
        lappend ::spread_halves [expr {([lindex $beside end] - [lindex $beside 0]) / 2.0 + $share}]
        lappend ::pair_floors 0.0
        if {$corner eq "SS"} {
            set result [list [expr {$model - [arrival $pin $corner]}] $target]
        }
    }
    list $offsets {*}$result
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    lassign [partition_offsets $inst] offsets delay target
    set offset [lindex $offsets 0]
    if {[tcl::mathfunc::max {*}[lmap value $offsets { expr {abs($value)} }]] < $partition_clock_slack} {
        puts [format "cts: %s %s ps from the registers beside it at %s, kept" [$inst getName] \
            [join [lmap value $offsets { format %+.1f $value }] /] [join $timing_corners /]]
        continue
    }
    set term [$inst findITerm clk_i]
    set best [list [$term getNet] $offsets "" [worst_offset $offsets]]
    set via ""

    # Early: a later net of the free tree within reach, or a buffer of its own
    # ahead of the pin, of the size, on the net and at the place that centre
    # it. The smallest buffer at the pin adds more delay than a partition a
    # few ps early lacks, so the buffer also tries the earlier nets within
    # reach, nearest in arrival first, and the place beside the net's driver,
    # where it carries the wire to the pin itself.
    if {$offset < 0} {
        set source [$term getNet]
        set source_arrival [driver_arrival [net_driver $source]]
        set later {}
        set earlier {}
        foreach candidate [subtree_nets [subtree_root $source]] {
            set driver [net_driver $candidate]
            if {$candidate eq $source || $driver eq ""} continue
            if {![string match $::clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} continue
            if {[string match partition_clock_buffer_* [[$driver getInst] getName]]} continue
            if {[distance [$driver getInst] $inst] > $partition_clock_reach} continue
            set lead [expr {$source_arrival - [driver_arrival $driver]}]
            if {$lead > 0} {
                lappend earlier [list $candidate $lead]
            } else {
                lappend later [list $candidate [expr {abs(-$lead + $offset)}]]
            }
        }
        foreach candidate [lrange [lsort -real -index 1 $later] 0 [expr {$sram_clock_tries - 1}]] {
            move_input $term [lindex $candidate 0]
            set tried [lindex [partition_offsets $inst] 0]
            if {[worst_offset $tried] < [lindex $best 3]} {
                set best [list [lindex $candidate 0] $tried "" [worst_offset $tried]]
            }
        }
        move_input $term $source
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $partition_clock_buffers 0]] "partition_clock_buffer_[$inst getName]"]
        set net [odb::dbNet_create $block "partition_clock_[$inst getName]"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[centre [$term getBBox]]
        $buffer setPlacementStatus PLACED
        move_input $term $net
        set sources [list $source {*}[lmap candidate [lrange [lsort -real -index 1 $earlier] 0 [expr {$sram_clock_tries - 1}]] {
            lindex $candidate 0
        }]]
        set best_source $source
        set best_place at
        foreach from $sources {
            move_input [$buffer findITerm A] $from
            foreach place {at beside} {
                if {$place eq "at"} {
                    $buffer setLocation {*}[centre [$term getBBox]]
                } else {
                    place_beside $buffer $from
                }
                foreach master $partition_clock_buffers {
                    $buffer swapMaster [[ord::get_db] findMaster $master]
                    estimate_parasitics -placement
                    set tried [lindex [partition_offsets $inst] 0]
                    if {[worst_offset $tried] < [lindex $best 3]} {
                        set best [list $net $tried $master [worst_offset $tried]]
                        set best_source $from
                        set best_place $place
                    }
                }
            }
        }
        if {[lindex $best 2] eq ""} {
            move_input $term [lindex $best 0]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        } else {
            move_input [$buffer findITerm A] $best_source
            if {$best_place eq "at"} {
                $buffer setLocation {*}[centre [$term getBBox]]
            } else {
                place_beside $buffer $best_source
            }
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
            estimate_parasitics -placement
            set via " from [$best_source getName], [expr {$best_place eq "at" ? "at the pin" : "beside its driver"}]"
        }
    } else {

        # Late: an earlier net of the free tree within reach
        set stage [expr {[clock_arrival [get_pins [$inst getName]/clk_i]] - [driver_arrival [net_driver [$term getNet]]]}]
        set ranked {}
        foreach net [subtree_nets [subtree_root [$term getNet]]] {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match $::clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} continue
            if {[distance [$driver getInst] $inst] > $partition_clock_reach} continue
            lappend ranked [list $net [expr {abs([driver_arrival $driver] + $stage + $delay - $target)}]]
        }
        foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$sram_clock_tries - 1}]] {
            move_input $term [lindex $candidate 0]
            set tried [lindex [partition_offsets $inst] 0]
            if {[worst_offset $tried] < [lindex $best 3]} {
                set best [list [lindex $candidate 0] $tried "" [worst_offset $tried]]
            }
        }
        move_input $term [lindex $best 0]
    }
    puts [format "cts: %s %s ps from the registers beside it at %s, now %s ps on %s%s, worst pair %.1f ps" [$inst getName] \
        [join [lmap value $offsets { format %+.1f $value }] /] [join $timing_corners /] \
        [join [lmap value [lindex $best 1] { format %+.1f $value }] /] [[lindex $best 0] getName] \
        [expr {[lindex $best 2] eq "" ? "" : " through [lindex $best 2]$via"}] [lindex $best 3]]
}

# Regroup the scan chains by clock leaf
source flow/common/scan_order.tcl

# Repair setup at SS and hold at FF, then legalize. Setup repair leaves the
# tree alone, so that the boundary registers keep to the partitions' clock.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
# Free the delay cells for hold repair alone: one takes the place of a
# chain of two to four buffers
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set parasitics_source placement
source flow/common/route_report.tcl
source flow/bct_cluster/clock_report.tcl
source flow/common/save.tcl
