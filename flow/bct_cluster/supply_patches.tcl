# Supply patches off strap ends

set block [ord::get_db_block]

# Move the grid's minimum-area patches off the ends of the supply straps.
# Beside the east edge of bank column B the grid lengthens the M8 landing of
# an SRAM via stack into the end of an M8 strap whose edge it misses by less
# than the layer's minimum step (one width), which the checks flag. The
# patch is moved along its length to the other side of the landing, one
# spacing short of the strap.
set moved 0
foreach net_name {VDD VSS} {
    set patches {}
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            switch [$box getWireShapeType] {
                DRCFILL { lappend patches [list $wire $box] }
                STRIPE  { lappend straps $box }
            }
        }
    }
    foreach patch $patches {
        lassign $patch wire box
        set layer [$box getTechLayer]
        if {[$box getDX] <= [$box getDY]} continue
        foreach strap $straps {
            if {[$strap getTechLayer] ne $layer} continue
            set overlap_x [expr {min([$box xMax], [$strap xMax]) - max([$box xMin], [$strap xMin])}]
            set overlap_y [expr {min([$box yMax], [$strap yMax]) - max([$box yMin], [$strap yMin])}]
            if {$overlap_x <= 0 || $overlap_y <= 0} continue
            set below [expr {[$box yMin] - [$strap yMin]}]
            set above [expr {[$strap yMax] - [$box yMax]}]
            set step [$layer getWidth]
            if {($below == 0 || $below >= $step) && ($above == 0 || $above >= $step)} continue
            if {[$strap xMin] > [$box xMin]} {
                set shift [expr {[$strap xMin] - [$layer getSpacing] - [$box xMax]}]
            } else {
                set shift [expr {[$strap xMax] + [$layer getSpacing] - [$box xMin]}]
            }
            set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
            odb::dbSBox_destroy $box
            odb::dbSBox_create $wire $layer {*}$corners DRCFILL
            incr moved
            break
        }
    }
}
puts "flow: 5_4_eco moved $moved supply patches off strap ends"
