# Bump feed points of the cluster top

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/open.tcl
set block [ord::get_db_block]

# Centre a square bump array on the die, VDD and VSS in a checkerboard
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set columns [expr {int(($die_right - $die_left) / $bump_pitch)}]
set rows [expr {int(($die_top - $die_bottom) / $bump_pitch)}]
set first_x [expr {($die_left + $die_right - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_bottom + $die_top - ($rows - 1) * $bump_pitch) / 2}]

# Collect the M9 straps of each net
foreach net {VDD VSS} {
    set straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps($net) [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]
        }
    }
}

# Feed each bump's net at the middle of every strap of that net under its pad
set lines {VDD {} VSS {}}
set counts {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$first_x + $column * $bump_pitch}]
        set y [expr {$first_y + $row * $bump_pitch}]
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set points {}
        foreach strap $straps($net) {
            lassign $strap left bottom right top
            set middle [expr {($left + $right) / 2}]
            if {abs($middle - $x) <= $bump_pad / 2 && $bottom <= $y && $y <= $top} {
                lappend points [format {["M9", %.3f, %.3f]} $middle $y]
            }
        }
        dict lappend lines $net [join [lsort -dictionary $points] ", "]
        dict incr counts $net [llength $points]
    }
}

# Write the lines for the sign-off configuration
set out [open [file dirname $stage_out]/bumps.toml w]
puts $out "\[power\]"
dict for {net list} $lines {
    puts $out "sources.$net = \[\n    [join $list ",\n    "],\n\]"
}
close $out
puts [format "bumps: %d x %d bumps at %.1f um, first at (%.3f, %.3f) um, %d VDD and %d VSS feed points" \
    $columns $rows $bump_pitch $first_x $first_y [dict get $counts VDD] [dict get $counts VSS]]
