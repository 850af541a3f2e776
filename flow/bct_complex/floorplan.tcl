# Core complex floorplan

source flow/bct_complex/settings.tcl
source flow/common/open.tcl

# Lay the frozen outline
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area "0 0 $die_right $die_top" \
    -core_area "$core_margin $core_margin $core_right $core_top"
source flow/common/tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Derive the outline that gives the target utilization with scan flops and
# taps, and report it beside the one set. A row takes two end taps and one
# every twice the tap distance.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set cell_area 0.0
set scan_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_flops [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_flops [$master getName]]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set scan_area [expr {$scan_area + $area}]
}
set tap [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
proc tap_estimate {width height} {
    expr {$height / $::row_height * (2 + $width / (2.0 * $::tap_distance)) * $::tap_area}
}
set wanted_width [expr {sqrt($scan_area / $target_utilization * $aspect_ratio)}]
set wanted_height [expr {$wanted_width / $aspect_ratio}]
for {set pass 0} {$pass < 4} {incr pass} {
    set wanted [expr {($scan_area + [tap_estimate $wanted_width $wanted_height]) / $target_utilization}]
    set wanted_width [expr {round(sqrt($wanted * $aspect_ratio) / $site_width) * $site_width}]
    set wanted_height [expr {ceil($wanted / $wanted_width / $row_height) * $row_height}]
}
set core_area [expr {$core_width * $core_height}]
set start [expr {($scan_area + [tap_estimate $core_width $core_height]) / $core_area}]
set outline [open [file dirname $stage_out]/outline.txt w]
puts $outline [format "cells %.1f um2, with scan flops %.1f um2, taps about %.1f um2" $cell_area $scan_area \
    [tap_estimate $core_width $core_height]]
puts $outline [format "derived core %.3f x %.2f um for %.0f%% at %.2f" $wanted_width $wanted_height \
    [expr {100 * $target_utilization}] $aspect_ratio]
puts $outline [format "set core %.3f x %.2f um, %.1f%% with scan flops and taps" $core_width $core_height [expr {100 * $start}]]
close $outline
puts [format "flow: die %.3f x %.2f um, core %.3f x %.2f um, %.1f%% with scan flops and taps (derived core %.3f x %.2f um)" \
    $die_right $die_top $core_width $core_height [expr {100 * $start}] $wanted_width $wanted_height]

source flow/common/save.tcl
