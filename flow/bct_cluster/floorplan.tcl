# Cluster top floorplan

source flow/bct_cluster/settings.tcl
source flow/bct_cluster/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc size_of {master} {
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Measure the macros
lassign [size_of [$db findMaster $partition_master]] partition_width partition_height
lassign [size_of [$db findMaster $sram_master]] sram_width sram_height
puts "floorplan: partition $partition_width x $partition_height um, SRAM $sram_width x $sram_height um"

# Size the die from the partition columns and the centre strip
set centre_width [expr {2 * $fetch_channel + 2 * $imem_gap + 2 * $control_channel + $spine_width + 6 * $sram_width}]
set die_width [snap_up [expr {2 * $partition_width + $centre_width}] $site_width]
set partition_pitch [snap_up [expr {$partition_height + $column_channel}] $row_height]
set column_bottom [snap_up $south_band $row_height]
set column_top [expr {$column_bottom + 3 * $partition_pitch + $partition_height}]
set die_height [snap_up [expr {$column_top + $north_band}] $row_height]
# Keep the rows off the pin edges, where rail stacks would crowd the pins on M5
set edge_rows [expr {4 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $edge_rows $die_width [expr {$die_height - $edge_rows}]] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "floorplan: die %.3f x %.3f um, partition pitch %.3f um" $die_width $die_height $partition_pitch]

# Sort the macros by kind and index
proc index_of {name pattern} {
    if {[regexp $pattern $name -> index]} { return $index }
    return -1
}
set partitions {}
set imems {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getName]
    set name [$inst getName]
    if {$kind eq $partition_master} {
        dict set partitions [index_of $name $partition_pattern] $inst
    } elseif {$kind eq $sram_master && [index_of $name $imem_pattern] >= 0} {
        dict set imems [index_of $name $imem_pattern] $inst
    } elseif {$kind eq $sram_master && [index_of $name $bank_pattern] >= 0} {
        dict set banks [index_of $name $bank_pattern] $inst
    } elseif {[$master isBlock]} {
        error "floorplan: macro $name is neither a partition, an IMEM nor a bank"
    }
}
foreach {kind found count} [list partitions $partitions 8 IMEMs $imems 8 banks $banks 16] {
    set wanted {}
    for {set index 0} {$index < $count} {incr index} { lappend wanted $index }
    if {[lsort -integer [dict keys $found]] ne $wanted} {
        error "floorplan: $kind [lsort -integer [dict keys $found]], expected 0 to [expr {$count - 1}]"
    }
}

set placed {}
proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend ::placed $inst
}

# Place quad 0 up the west column at R0 and quad 1 down the east column at R180,
# so that every partition faces the centre strip with its east edge
set east_column [expr {$die_width - $partition_width}]
dict for {core inst} $partitions {
    if {$core < 4} {
        place $inst 0 [expr {$column_bottom + $core * $partition_pitch}] R0
    } else {
        place $inst $east_column [expr {$column_bottom + (7 - $core) * $partition_pitch}] R180
    }
}

# Place each IMEM beside its partition with its pins toward it. SRAMs stand
# on multiples of 2.16 um, the row height and the M4 pitch both, so that
# their pins lie on tracks.
set sram_grid 2.16
set west_imem [snap_up [expr {$partition_width + $fetch_channel}] $site_width]
set east_imem [snap_down [expr {$east_column - $fetch_channel - $sram_width}] $site_width]
dict for {core inst} $imems {
    set row [expr {$core < 4 ? $core : 7 - $core}]
    set y [snap_up [expr {$column_bottom + $row * $partition_pitch + ($partition_height - $sram_height) / 2}] $sram_grid]
    if {$core < 4} {
        place $inst $west_imem $y R0
    } else {
        place $inst $east_imem $y MY
    }
}

# Place the banks at mid-die in four columns A to D, bank b in column b mod 4
# and row b / 4 from the south, with the pins of A and B facing each other
# across their control channel, and those of C and D across theirs
set column_a [snap_up [expr {$west_imem + $sram_width + $imem_gap}] $site_width]
set column_b [snap_up [expr {$column_a + $sram_width + $control_channel}] $site_width]
set column_d [snap_down [expr {$east_imem - $imem_gap - $sram_width}] $site_width]
set column_c [snap_down [expr {$column_d - $control_channel - $sram_width}] $site_width]
set bank_pitch [expr {$sram_height + $bank_gap}]
set array_bottom [snap_up [expr {($die_height - 3 * $bank_pitch - $sram_height) / 2}] $sram_grid]
set bank_columns [list $column_a MY $column_b R0 $column_c MY $column_d R0]
dict for {bank inst} $banks {
    lassign [lrange $bank_columns [expr {2 * ($bank % 4)}] end] x orientation
    place $inst $x [expr {$array_bottom + ($bank / 4) * $bank_pitch}] $orientation
}
puts [format "floorplan: bank columns at %.3f %.3f %.3f %.3f um, spine %.3f um" \
    $column_a $column_b $column_c $column_d [expr {$column_c - $column_b - $sram_width}]]

# Report where every macro went
set report [open $report_dir/2_1_floorplan_macros.txt w]
puts $report [format "die %.3f %.3f" $die_width $die_height]
foreach inst $placed {
    set box [$inst getBBox]
    puts $report [format "%-40s %-16s %-5s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]]
}
close $report

# Cut the rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

source flow/common/save.tcl
