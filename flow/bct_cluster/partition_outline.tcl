# Partition outline abstract
#
# tclsh flow/bct_cluster/partition_outline.tcl WIDTH HEIGHT OUT.lef

lassign $argv width height out

# Read the partition's ports
set ports {}
set source [open rtl/bct_complex.sv]
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            lappend ports [list $name $direction]
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} { lappend ports [list "$name\[$bit\]" $direction] }
        }
    }
}
close $source
puts "partition_outline: [llength $ports] ports, $width x $height um"

# Sort the ports onto the edges as the partition flow places them
set north {}
set south {}
set east {}
foreach port $ports {
    lassign $port name direction
    if {[string match qnext_* $name]} {
        lappend north $port
    } elseif {[string match qprev_* $name]} {
        lappend south $port
    } else {
        lappend east $port
    }
}

# Order the queue pins so that each qnext_* bit lies above its qprev_* bit
proc queue_key {name} {
    regexp {q(?:next|prev)_(\w+?)_[io]\[(\d+)\]} $name -> kind bit
    switch $kind {
        valid  { return [list $bit 0 0] }
        data   { return [list [expr {$bit / 32}] 1 $bit] }
        credit { return [list $bit 2 0] }
    }
}
proc by_queue {a b} {
    set ka [queue_key [lindex $a 0]]
    set kb [queue_key [lindex $b 0]]
    foreach x $ka y $kb { if {$x != $y} { return [expr {$x < $y ? -1 : 1}] } }
    return 0
}
set north [lsort -command by_queue $north]
set south [lsort -command by_queue $south]

set lef [open $out w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO bct_complex\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN bct_complex 0 0 ;"
puts $lef "  SIZE $width BY $height ;\n  SYMMETRY X Y R90 ;"

proc pin {lef name direction layer rect} {
    set use [expr {$name eq "clk_i" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;\n    USE $use ;"
    puts $lef "    PORT\n      LAYER $layer ;\n      RECT [join [lmap v $rect {format %.3f $v}]] ;\n    END\n  END $name"
}

# Centre a row of pins on the tracks of an edge and return the first position
proc first_track {count length pitch offset step} {
    set span [expr {($count - 1) * $step}]
    return [expr {round(($length - $span) / 2 / $pitch) * $pitch + $offset}]
}

# Place the queue pins on M5 tracks along the north and south edges
set m5_pitch 0.048
set pin_step [expr {10 * $m5_pitch}]
set first [first_track [llength $north] $width $m5_pitch 0.012 $pin_step]
set k 0
foreach top $north bottom $south {
    set x [expr {$first + $k * $pin_step}]
    incr k
    pin $lef {*}$top M5 [list [expr {$x - 0.012}] [expr {$height - 0.4}] [expr {$x + 0.012}] $height]
    pin $lef {*}$bottom M5 [list [expr {$x - 0.012}] 0 [expr {$x + 0.012}] 0.4]
}

# Place the other pins on M4 tracks along the east edge
set m4_pitch 0.048
set pin_step [expr {4 * $m4_pitch}]
set first [first_track [llength $east] $height $m4_pitch 0.012 $pin_step]
set k 0
foreach port $east {
    set y [expr {$first + $k * $pin_step}]
    incr k
    pin $lef {*}$port M4 [list [expr {$width - 0.4}] [expr {$y - 0.012}] $width [expr {$y + 0.012}]]
}

# Lay the supply straps on M5, short of the queue pins
set strap_width 0.6
set strap_pitch 5.4
set straps {VDD {} VSS {}}
for {set x 2.0; set n 0} {$x + $strap_width < $width - 1.0} {set x [expr {$x + $strap_pitch / 2}]; incr n} {
    dict lappend straps [expr {$n % 2 ? "VSS" : "VDD"}] [list $x 1.0 [expr {$x + $strap_width}] [expr {$height - 1.0}]]
}
dict for {net rects} $straps {
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
    foreach rect $rects { puts $lef "      RECT [join [lmap v $rect {format %.3f $v}]] ;" }
    puts $lef "    END\n  END $net"
}

# Obstruct M1 to M5, leaving the pin edges and the straps open
puts $lef "  OBS"
foreach layer {M1 M2 M3} { puts $lef "    LAYER $layer ;\n      RECT 0 0 $width $height ;" }
puts $lef "    LAYER M4 ;\n      RECT 0 0 [format %.3f [expr {$width - 0.5}]] $height ;"
puts $lef "    LAYER M5 ;"
set x 0.0
foreach rect [lsort -real -index 0 [concat [dict get $straps VDD] [dict get $straps VSS]]] {
    puts $lef "      RECT [format %.3f $x] 0.5 [format %.3f [expr {[lindex $rect 0] - 0.1}]] [format %.3f [expr {$height - 0.5}]] ;"
    set x [expr {[lindex $rect 2] + 0.1}]
}
puts $lef "      RECT [format %.3f $x] 0.5 $width [format %.3f [expr {$height - 0.5}]] ;"
puts $lef "  END\nEND bct_complex\n\nEND LIBRARY"
close $lef
puts "partition_outline: wrote $out"
