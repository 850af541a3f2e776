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
