# Cluster top clock tree

set timing_corners {SS FF}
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
    $term disconnect
}
puts "cts: [dict size $srams] SRAM clock pins taken off the clock"

# Price clock wires on M5, where the trunks run, not by the platform's mean
# of all layers, which makes the tree twice as slow. The partitions' clock
# pins are balanced against the insertion delay of their timing views.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Hang each SRAM clock pin on the register tree: a strong buffer of its own
# stands at the pin and takes the parent net of the leaf buffer nearest to
# the pin, among the leaves of the registers that shared its clock. On a
# leaf net itself the pin's 25 fF made the SRAM clock up to 100 ps late, and
# with the buffer beside the leaf buffer 50 um of wire to the pin still made
# it 50 ps late.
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

# Centre each SRAM clock among the registers that drive it
# A bank SRAM sits behind its group's clock gate and came out 6 to 43 ps
# after the crossbar registers that drive it. Each SRAM buffer tries the
# nets of its gate's subtree within reach, nearest first by the drivers'
# arrival, and keeps the one at which the SRAM's measured clock lands
# nearest to the middle of its drivers' spread. The gate's own output net
# is left out, since a gate of the smallest size slows its whole group when
# it drives the SRAM buffers as well. Arrivals at a driver's pin
# leave out the wire to the buffer, so each try is measured. The buffer's
# size then trims the last few ps.
source flow/bct_cluster/clock_common.tcl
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

# Middle of the drivers' clock spread of an SRAM
proc driver_middle {sram} {
    set clock_pin [get_pins $sram/$::sram_clock_pin]
    set inputs [lsearch -all -inline -not -exact [get_pins -filter "direction == input" $sram/*] $clock_pin]
    set drivers {}
    foreach pin [sta::get_fanin -to $inputs -flat -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend drivers [clock_arrival $pin]
        }
    }
    set drivers [lsort -real $drivers]
    expr {([lindex $drivers 0] + [lindex $drivers end]) / 2.0}
}

# Try the nets of the buffer's subtree and keep the best; returns the offset
proc centre_sram {buffer sram} {
    set clock_pin [get_pins $sram/$::sram_clock_pin]
    set input [$buffer findITerm A]
    set target [driver_middle $sram]
    set stage [expr {[clock_arrival $clock_pin] - [clock_arrival [get_pins [$buffer getName]/A]]}]
    set ranked {}
    foreach net [subtree_nets [subtree_root [$input getNet]]] {
        set driver [net_driver $net]
        if {$driver eq "" || [distance [$driver getInst] $buffer] > $::sram_clock_reach} continue
        if {![string match $::clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} continue
        lappend ranked [list $net [expr {abs([driver_arrival $driver] + $stage - $target)}]]
    }
    set best [list [$input getNet] [expr {[clock_arrival $clock_pin] - $target}]]
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$::sram_clock_tries - 1}]] {
        move_input $input [lindex $candidate 0]
        set offset [expr {[clock_arrival $clock_pin] - $target}]
        if {abs($offset) < abs([lindex $best 1])} {
            set best [list [lindex $candidate 0] $offset]
        }
    }
    move_input $input [lindex $best 0]

    # Then the buffer's size, which moves the SRAM by a few ps
    set size [[$buffer getMaster] getName]
    foreach master $::sram_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set offset [expr {[clock_arrival $clock_pin] - $target}]
        if {abs($offset) < abs([lindex $best 1])} {
            set best [list [lindex $best 0] $offset]
            set size $master
        }
    }
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    puts [format "cts: %s on %s through %s, %+.1f ps from its drivers' middle" $sram [[lindex $best 0] getName] \
        $size [lindex $best 1]]
    return [lindex $best 1]
}

# Offsets of a gate's SRAMs from their drivers' middle, as they hang
proc sram_offsets {buffers} {
    lmap buffer $buffers {
        set sram [dict get $::sram_of $buffer]
        expr {[clock_arrival [get_pins $sram/$::sram_clock_pin]] - [driver_middle $sram]}
    }
}
proc worst_offset {offsets} {
    lindex [lsort -real [lmap offset $offsets {expr {abs($offset)}}]] end
}

# Each gate's SRAMs; a gate whose SRAMs all stay late then tries the nets
# of the free tree within reach that are earlier by no more than that, and
# the parent of its own net, whose driver's arrival says little because of
# the leaf's long wire. It keeps the net that brings its worst SRAM nearest,
# and the SRAMs try again.
set sram_buffers [lsort [lmap inst [$block getInsts] {
    expr {[string match sram_clock_buffer_* [$inst getName]] ? $inst : [continue]}}]]
set ::sram_of {}
foreach buffer $sram_buffers {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict set ::sram_of $buffer [[$iterm getInst] getName]
        }
    }
}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set nets [subtree_nets [[$gate findITerm GCLK] getNet]]
    set buffers [lmap buffer $sram_buffers {
        expr {[lsearch -exact $nets [[$buffer findITerm A] getNet]] >= 0 ? $buffer : [continue]}}]
    if {![llength $buffers]} continue
    set offsets [lmap buffer $buffers {centre_sram $buffer [dict get $::sram_of $buffer]}]
    set late [lindex [lsort -real $offsets] 0]
    if {$late < $sram_gate_slack} continue

    set clock_term [$gate findITerm CLK]
    set at_gate [clock_arrival [get_pins [$gate getName]/CLK]]
    set ranked {}
    set nets [subtree_nets [subtree_root [$clock_term getNet]]]
    set parent [[[[net_driver [$clock_term getNet]] getInst] findITerm A] getNet]
    foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match $::clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} continue
        if {$net ne $parent && [distance [$driver getInst] $gate] > $sram_clock_reach} continue
        set early [expr {$at_gate - [driver_arrival $driver]}]
        if {$net ne $parent && ($early <= 0 || $early > $late + $sram_gate_slack)} continue
        lappend ranked [list $net [expr {abs($early - $late)}]]
    }
    set best [list [$clock_term getNet] [worst_offset $offsets]]
    foreach candidate [lrange [lsort -real -index 1 $ranked] 0 [expr {$sram_clock_tries - 1}]] {
        move_input $clock_term [lindex $candidate 0]
        set worst [worst_offset [sram_offsets $buffers]]
        if {$worst < [lindex $best 1]} {
            set best [list [lindex $candidate 0] $worst]
        }
    }
    move_input $clock_term [lindex $best 0]
    puts [format "cts: gate %s: its SRAMs at least %.1f ps late, clock on %s" [$gate getName] $late [[lindex $best 0] getName]]
    foreach buffer $buffers {
        centre_sram $buffer [dict get $::sram_of $buffer]
    }
}

# Centre each partition among the top registers beside it
# The tree balances a partition's clock pin against the insertion delay of
# its timing view, which left partitions 20 ps off the registers on the far
# side of their ports. A partition's registers lie at its pin's arrival plus
# the view's insertion delay. An early partition gets a clock buffer of its
# own, of the size that centres it best, and a late one tries the earlier
# nets of the free tree within reach.
set insertion [insertion_tables [lindex $partition_libs 0]]
proc partition_offset {inst insertion} {
    set pin [get_pins [$inst getName]/clk_i]
    set slew [get_property $pin slew_max]
    set delay [expr {([interpolate [dict get $insertion index] [dict get $insertion min] $slew]
        + [interpolate [dict get $insertion index] [dict get $insertion max] $slew]) / 2.0}]
    set beside {}
    foreach neighbour [neighbours [get_cells [$inst getName]]] {
        if {[get_property [$neighbour instance] ref_name] in [list $::sram_master $::partition_master]} continue
        lappend beside [clock_arrival $neighbour]
    }
    set beside [lsort -real $beside]
    set target [expr {([lindex $beside 0] + [lindex $beside end]) / 2.0}]
    list [expr {[clock_arrival $pin] + $delay - $target}] $delay $target
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    lassign [partition_offset $inst $insertion] offset delay target
    if {abs($offset) < $partition_clock_slack} {
        puts [format "cts: %s %+.1f ps from the registers beside it, kept" [$inst getName] $offset]
        continue
    }
    set term [$inst findITerm clk_i]
    set best [list [$term getNet] $offset ""]

    # Early: a buffer of its own ahead of the pin, of the size that centres it
    if {$offset < 0} {
        set source [$term getNet]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] "partition_clock_buffer_[$inst getName]"]
        set net [odb::dbNet_create $block "partition_clock_[$inst getName]"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[centre [$term getBBox]]
        $buffer setPlacementStatus PLACED
        move_input $term $net
        foreach master $clock_buffers {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set tried [lindex [partition_offset $inst $insertion] 0]
            if {abs($tried) < abs([lindex $best 1])} {
                set best [list $net $tried $master]
            }
        }
        if {[lindex $best 2] eq ""} {
            move_input $term $source
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        } else {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 2]]
            estimate_parasitics -placement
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
            set tried [lindex [partition_offset $inst $insertion] 0]
            if {abs($tried) < abs([lindex $best 1])} {
                set best [list [lindex $candidate 0] $tried ""]
            }
        }
        move_input $term [lindex $best 0]
    }
    puts [format "cts: %s %+.1f ps from the registers beside it, now %+.1f ps on %s%s" [$inst getName] $offset \
        [lindex $best 1] [[lindex $best 0] getName] [expr {[lindex $best 2] eq "" ? "" : " through [lindex $best 2]"}]]
}

# Repair setup at SS and hold at FF, then legalize. Setup repair leaves the
# tree alone, so that the boundary registers keep to the partitions' clock.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set parasitics_source placement
source flow/common/route_report.tcl
source flow/bct_cluster/clock_report.tcl
source flow/common/save.tcl
