# Core complex pins

source flow/bct_complex/settings.tcl
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Collect port names of a list of patterns, bits of each bus in order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits [lmap port [get_ports $pattern] { get_full_name $port }]
        if {![llength $bits]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

# Spread the queue chain along the north edge in bus order, and put each
# qprev_* bit straight below the same qnext_* bit on the south edge, so that
# partitions stacked in a column meet pin to pin
set north [port_names $pins_north]
set south [port_names $pins_south]
if {[llength $north] != [llength $south]} {
    error "pins: [llength $north] north pins against [llength $south] south pins"
}
set corner_gap 2.0
set die_right [expr {double([$die xMax]) / $dbu}]
set step [expr {($die_right - 2 * $corner_gap) / [llength $north]}]
set track [[ord::get_db_tech] findLayer $pin_layer_vertical]
set pitch [expr {double([$track getPitchX]) / $dbu}]
set offset [expr {double([$track getOffsetX]) / $dbu}]
set width [expr {double([$track getWidth]) / $dbu}]
set index 0
foreach upper $north lower $south {
    set x [expr {$corner_gap + ($index + 0.5) * $step}]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $upper -layer $pin_layer_vertical -location [list $x $die_top] \
        -pin_size [list $width [expr {4 * $pitch}]] -force_to_die_boundary
    place_pin -pin_name $lower -layer $pin_layer_vertical -location [list $x 0] \
        -pin_size [list $width [expr {4 * $pitch}]] -force_to_die_boundary
    incr index
}

# Share the east edge among the interfaces by their pin counts, from north
# to south, leaving a corner gap at both ends
set east_count 0
foreach {group patterns} $pins_east {
    dict set east_names $group [port_names $patterns]
    incr east_count [llength [dict get $east_names $group]]
}
set span [expr {$die_top - 2 * $corner_gap}]
set upper [expr {$die_top - $corner_gap}]
foreach {group patterns} $pins_east {
    set names [dict get $east_names $group]
    set lower [expr {$upper - $span * [llength $names] / $east_count}]
    puts [format "flow: east pins %-8s %3d pins from %.2f to %.2f um" $group [llength $names] $lower $upper]
    set_io_pin_constraint -region right:$lower-$upper -group -order -pin_names $names
    set upper $lower
}

# Place the pins, vertical layer north and south, horizontal layer east
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $corner_gap -min_distance 2 -min_distance_in_tracks

source flow/common/save.tcl
