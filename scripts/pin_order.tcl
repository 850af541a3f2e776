# Frozen pin order of the cluster top

# Order the south edge from the southwest corner eastwards
set south_pins {}
for {set bit 0} {$bit < 128} {incr bit} { lappend south_pins "smp_data_i\[$bit\]" }
lappend south_pins smp_valid_i smp_ready_o
for {set bit 0} {$bit < 128} {incr bit} { lappend south_pins "res_data_o\[$bit\]" }
lappend south_pins res_valid_o res_ready_i

# Order the north edge from west to east
set north_pins {clk_i rst_ni scan_en_i}
for {set bit 0} {$bit < 16} {incr bit} { lappend north_pins "scan_in_i\[$bit\]" }
for {set bit 0} {$bit < 16} {incr bit} { lappend north_pins "scan_out_o\[$bit\]" }

# Pins sit on M5 tracks
set pin_layer M5
set track_pitch 0.048
set track_offset 0.012
set pin_size {0.024 0.48}
set corner_margin 2.0
lassign [ord::get_die_area] die_left die_bottom die_right die_top

proc on_track {x} {
    global track_pitch track_offset
    expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}
}

# Spread the south pins over the whole edge
set span [expr {$die_right - $die_left - 2 * $corner_margin}]
set pin_pitch [expr {floor($span / ([llength $south_pins] - 1) / $track_pitch) * $track_pitch}]
set x [on_track [expr {$die_left + $corner_margin}]]
set y [expr {$die_bottom + [lindex $pin_size 1] / 2}]
foreach name $south_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
    set x [expr {$x + $pin_pitch}]
}
puts "pin_order: [llength $south_pins] pins on the south edge at [format %.3f $pin_pitch] um"

# Centre the north pins on the clock trunk at the same pitch
set x [on_track [expr {($die_left + $die_right) / 2 - ([llength $north_pins] - 1) * $pin_pitch / 2}]]
set y [expr {$die_top - [lindex $pin_size 1] / 2}]
foreach name $north_pins {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
    set x [expr {$x + $pin_pitch}]
}
puts "pin_order: [llength $north_pins] pins on the north edge"
