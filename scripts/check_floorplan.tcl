# Floorplan and scan check

# Targets of each level
set targets {
    bct_complex {
        start_utilization {0.55 0.61}
        placed_utilization_max 0.72
        aspect {1.0 1.3}
        edges {top {qnext_*} bottom {qprev_*} right {*}}
        paired_edges {qnext_ qprev_}
        top_layer M5
        supply_layer M5
        macro_orients {}
        scan_chains 2
        scan_in scan_in_i
        scan_out scan_out_o
        scan_enable scan_en_i
        scan_flops SDFH*
    }
    bct_cluster {
        start_utilization {0.15 0.40}
        placed_utilization_max 0.60
        core_margin_rows 4
        position_slack 0.06
        column_channel_max 12.0
        south_band 10.0
        north_band 6.0
        partition_orients {west R0 east R180}
        imem_orients {west R0 east MY}
        imem_grid 2.16
        bank_columns {{MY east} {R0 west} {MY east} {R0 west}}
        south_pins {{smp_data_i 128} smp_valid_i smp_ready_o {res_data_o 128} res_valid_o res_ready_i}
        north_pins {clk_i rst_ni scan_en_i {scan_in_i 16} {scan_out_o 16}}
        top_layer M7
        rail_layers {M1 M2}
        supply_layers {M8 M9}
        via_patch_max 1.0
        signoff_config signoff/bct_cluster.toml
    }
}

set level $::env(LEVEL)
set target [dict get $targets $level]
set failures 0
set misses 0

# Read the pending list: a key, then its reason. This check's keys are
# floorplan.LEVEL.ITEM, with no colon, so that none can be read as one of
# the sign-off command's own items
source [file join [file dirname [info script]] pending.tcl]
set pending [read_pending floorplan {floorplan\.[A-Za-z0-9_]+\.[A-Za-z0-9_]+}]
# A miss that the pending list names, with its reason, is reported as a
# miss and leaves the verdict open; a listed item that passes fails, since
# its row must go, and so does a row of this level that names no item
set judged {}
proc verdict {name ok text} {
    set key "floorplan.$::level.$name"
    lappend ::judged $key
    set listed [dict exists $::pending $key]
    if {$ok && $listed} {
        puts "floorplan: FAIL $name: $text, but the pending list still names $key"
        incr ::failures
    } elseif {$ok} {
        puts "floorplan: PASS $name: $text"
    } elseif {$listed} {
        puts "floorplan: MISS $name: $text, listed as pending: [dict get $::pending $key]"
        incr ::misses
    } else {
        puts "floorplan: FAIL $name: $text"
        incr ::failures
    }
}
proc finish {} {
    foreach key [dict keys $::pending "floorplan.$::level.*"] {
        if {$key ni $::judged} {
            puts "floorplan: FAIL the pending list names $key, which this check does not judge"
            incr ::failures
        }
    }
    if {$::failures} {
        puts "floorplan: FAIL, $::failures checks failed"
        exit 1
    }
    if {$::misses} {
        puts "floorplan: OPEN, $::misses listed misses"
        exit 0
    }
    puts "floorplan: PASS"
    exit 0
}

# Read the kit and the placed design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Read the flow's settings apart
set settings [interp create]
$settings eval [list source flow/$level/settings.tcl]

# Read the top's macros
if {$level eq "bct_cluster"} {
    read_lef $platform_dir/lef/[$settings eval {set sram_master}].lef
    read_lef [$settings eval {set partition_lef}]
}
read_def $::env(PLACED_DEF)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts "floorplan: $level, [file tail $::env(PLACED_DEF)] against [file tail $::env(FLOORPLAN_DEF)]"

# Cluster top checks, which end the run
if {$level eq "bct_cluster"} {
    proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
    proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
    set slack [expr {round([dict get $target position_slack] * $dbu)}]

    # Read the outline, rows and cells of the floorplan stage
    set floorplan_die {}
    set floorplan_rows {}
    set floorplan_masters {}
    set in_components 0
    set channel [open $::env(FLOORPLAN_DEF)]
    while {[gets $channel line] >= 0} {
        if {$in_components} {
            if {[string match "END COMPONENTS*" $line]} {
                set in_components 0
            } elseif {[regexp {^\s*- \S+ (\S+)} $line -> master]} {
                dict incr floorplan_masters $master
            }
        } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set floorplan_die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y count step]} {
            lappend floorplan_rows [list $x $y $count $step]
        } elseif {[regexp {^ROW } $line]} {
            error "floorplan: row not parsed: $line"
        } elseif {[string match "COMPONENTS *" $line]} {
            set in_components 1
        }
    }
    close $channel

    # Compare the die and core with the floorplan stage and with the sizes
    # that the flow's settings derive from the partition outline
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set row_area 0.0
    set row_box {}
    foreach row $floorplan_rows {
        lassign $row x y count step
        set right [expr {$x + ($count - 1) * $step + $site_width}]
        set row_area [expr {$row_area + double($count) * $site_width * $row_height}]
        if {![llength $row_box]} {
            set row_box [list $x $y $right [expr {$y + $row_height}]]
        }
        lassign $row_box left bottom far top
        set row_box [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
            [expr {max($far, $right)}] [expr {max($top, $y + $row_height)}]]
    }
    set partition_master [$db findMaster [$settings eval {set partition_master}]]
    set sram_master [$db findMaster [$settings eval {set sram_master}]]
    foreach name {fetch_channel imem_gap control_channel spine_width column_channel south_band north_band site_width row_height} {
        set flow($name) [$settings eval [list set $name]]
    }
    set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
    set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
    set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
    set centre_width [expr {2 * $flow(fetch_channel) + 2 * $flow(imem_gap) + 2 * $flow(control_channel) \
        + $flow(spine_width) + 6 * $sram_width}]
    set partition_pitch [snap_up [expr {$partition_height + $flow(column_channel)}] $flow(row_height)]
    set column_bottom [snap_up $flow(south_band) $flow(row_height)]
    set derived_width [expr {round([snap_up [expr {2 * $partition_width + $centre_width}] $flow(site_width)] * $dbu)}]
    set derived_height [expr {round([snap_up [expr {$column_bottom + 3 * $partition_pitch + $partition_height \
        + $flow(north_band)}] $flow(row_height)] * $dbu)}]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set margin [expr {[dict get $target core_margin_rows] * $row_height}]
    set expected_core [list [$die xMin] [expr {[$die yMin] + $margin}] [$die xMax] [expr {[$die yMax] - $margin}]]
    set outline_problems {}
    if {$floorplan_die ne $die_box} {
        lappend outline_problems "die ($die_box) differs from the floorplan stage ($floorplan_die)"
    }
    if {[$die dx] != $derived_width || [$die dy] != $derived_height} {
        lappend outline_problems "die differs from [um $derived_width] x [um $derived_height] um derived from the partition outline"
    }
    if {![llength $floorplan_rows] || $row_box ne $core_box} {
        lappend outline_problems "core ($core_box) differs from the floorplan stage's rows ($row_box)"
    }
    if {$core_box ne $expected_core} {
        lappend outline_problems "core is not the die less [dict get $target core_margin_rows] rows at the south and north edges"
    }
    verdict outline [expr {![llength $outline_problems]}] \
        "die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um [lrange $outline_problems 0 2]"

    # Utilization of the rows at the floorplan (cells and taps) and placed
    set start_area 0.0
    dict for {name count} $floorplan_masters {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "floorplan: master $name of the floorplan stage not found"
        }
        if {![$master isBlock]} {
            set start_area [expr {$start_area + $count * double([$master getWidth]) * [$master getHeight]}]
        }
    }
    lassign [dict get $target start_utilization] least most
    set start [expr {$row_area ? $start_area / $row_area : 1.0}]
    verdict start_utilization [expr {$start >= $least && $start <= $most}] \
        [format "%.1f%% of %.0f um2 of rows at the floorplan (%.0f%% to %.0f%%)" [expr {100 * $start}] \
            [expr {$row_area / $dbu / $dbu}] [expr {100 * $least}] [expr {100 * $most}]]
    set placed_area 0.0
    set placed_rows 0.0
    foreach row [$block getRows] {
        set placed_rows [expr {$placed_rows + double([$row getSiteCount]) * [[$row getSite] getWidth] * [[$row getSite] getHeight]}]
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set most [dict get $target placed_utilization_max]
    set placed [expr {$placed_rows ? $placed_area / $placed_rows : 1.0}]
    verdict placed_utilization [expr {$placed <= $most}] \
        [format "%.1f%% of the rows placed (at most %.0f%%)" [expr {100 * $placed}] [expr {100 * $most}]]

    # Sort the macros by kind and index
    proc index_of {name pattern} {
        if {[regexp $pattern $name -> index]} { return $index }
        return -1
    }
    set partitions {}
    set imems {}
    set banks {}
    set macro_problems {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set core_index [index_of $name [$settings eval {set partition_pattern}]]
        set imem_index [index_of $name [$settings eval {set imem_pattern}]]
        set bank_index [index_of $name [$settings eval {set bank_pattern}]]
        if {$master eq $partition_master && $core_index >= 0} {
            dict set partitions $core_index $inst
        } elseif {$master eq $sram_master && $imem_index >= 0} {
            dict set imems $imem_index $inst
        } elseif {$master eq $sram_master && $bank_index >= 0} {
            dict set banks $bank_index $inst
        } else {
            lappend macro_problems "$name is no partition, IMEM or bank"
        }
    }
    foreach {kind found count} [list partitions $partitions 8 IMEMs $imems 8 banks $banks 16] {
        set wanted {}
        for {set index 0} {$index < $count} {incr index} { lappend wanted $index }
        if {[lsort -integer [dict keys $found]] ne $wanted} {
            lappend macro_problems "$kind [lsort -integer [dict keys $found]], not 0 to [expr {$count - 1}]"
        }
    }
    verdict macros [expr {![llength $macro_problems]}] \
        "[dict size $partitions] partitions, [dict size $imems] IMEMs, [dict size $banks] banks [lrange $macro_problems 0 2]"
    if {[llength $macro_problems]} finish

    # Find the edge of a macro that its signal pins lie on
    proc pin_sides {inst} {
        set box [$inst getBBox]
        set sides {}
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            set pin [$term getBBox]
            set gaps [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
                south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
            set nearest [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
            dict incr sides $nearest
        }
        lsort [dict keys $sides]
    }
    proc describe {inst} {
        set box [$inst getBBox]
        return "[$inst getName] [$inst getOrient] at ([um [$box xMin]], [um [$box yMin]])"
    }

    # Stack quad 0 up the west column at R0 and quad 1 down the east column at R180
    set partition_problems {}
    dict for {index inst} $partitions {
        set column [expr {$index < 4 ? "west" : "east"}]
        set row [expr {$index < 4 ? $index : 7 - $index}]
        set box [$inst getBBox]
        set y [expr {round(($column_bottom + $row * $partition_pitch) * $dbu)}]
        set edge_gap [expr {$column eq "west" ? [$box xMin] - [$die xMin] : [$die xMax] - [$box xMax]}]
        if {[$inst getOrient] ne [dict get $target partition_orients $column] || abs([$box yMin] - $y) > $slack
                || $edge_gap < 0 || $edge_gap > $slack} {
            lappend partition_problems "[describe $inst], not [dict get $target partition_orients $column] at the $column edge, y [um $y]"
        }
    }
    verdict partitions [expr {![llength $partition_problems]}] \
        "[dict size $partitions] placed, [llength $partition_problems] out of place [lrange $partition_problems 0 2]"

    # Put each IMEM beside its partition with its pins toward it
    set imem_problems {}
    set fetch_most [expr {round($flow(fetch_channel) * $dbu) + $slack}]
    set imem_offset_most [expr {round([dict get $target imem_grid] * $dbu) + $slack}]
    dict for {index inst} $imems {
        set column [expr {$index < 4 ? "west" : "east"}]
        set box [$inst getBBox]
        set partition [[dict get $partitions $index] getBBox]
        set gap [expr {$column eq "west" ? [$box xMin] - [$partition xMax] : [$partition xMin] - [$box xMax]}]
        set offset [expr {abs(([$box yMin] + [$box yMax]) - ([$partition yMin] + [$partition yMax])) / 2}]
        set facing [expr {$column eq "west" ? "west" : "east"}]
        if {[$inst getOrient] ne [dict get $target imem_orients $column] || [pin_sides $inst] ne $facing
                || $gap <= 0 || $gap > $fetch_most || $offset > $imem_offset_most} {
            lappend imem_problems "[describe $inst], pins [pin_sides $inst], [um $gap] um from u_core$index"
        }
    }
    verdict imems [expr {![llength $imem_problems]}] \
        "[dict size $imems] placed, [llength $imem_problems] out of place [lrange $imem_problems 0 2]"

    # Face the pins of each bank pair across their control channel, bank b
    # in column b mod 4 and row b / 4
    set bank_problems {}
    set column_x {}
    set row_y {}
    dict for {index inst} $banks {
        set box [$inst getBBox]
        dict lappend column_x [expr {$index % 4}] [$box xMin]
        dict lappend row_y [expr {$index / 4}] [$box yMin]
        lassign [lindex [dict get $target bank_columns] [expr {$index % 4}]] orient facing
        if {[$inst getOrient] ne $orient || [pin_sides $inst] ne $facing} {
            lappend bank_problems "[describe $inst], pins [pin_sides $inst]"
        }
    }
    set column_left {}
    foreach column {0 1 2 3} {
        if {[llength [lsort -unique [dict get $column_x $column]]] != 1} {
            lappend bank_problems "column $column not aligned"
        }
        lappend column_left [lindex [dict get $column_x $column] 0]
    }
    if {$column_left ne [lsort -integer $column_left]} {
        lappend bank_problems "columns not in order from west to east"
    }
    set row_bottom {}
    foreach row {0 1 2 3} {
        if {[llength [lsort -unique [dict get $row_y $row]]] != 1} {
            lappend bank_problems "row $row not aligned"
        }
        lappend row_bottom [lindex [dict get $row_y $row] 0]
    }
    if {$row_bottom ne [lsort -integer -unique $row_bottom]} {
        lappend bank_problems "rows not in order from south to north"
    }
    set sram_width_dbu [$sram_master getWidth]
    set control_most [expr {round($flow(control_channel) * $dbu) + $slack}]
    set channels {}
    foreach {west east} {0 1 2 3} {
        set channel [expr {[lindex $column_left $east] - [lindex $column_left $west] - $sram_width_dbu}]
        lappend channels [um $channel]
        if {$channel <= 0 || $channel > $control_most} {
            lappend bank_problems "control channel of columns $west and $east [um $channel] um"
        }
    }
    verdict banks [expr {![llength $bank_problems]}] \
        "[dict size $banks] placed, control channels $channels um [lrange $bank_problems 0 2]"

    # Keep the channels between partitions of a column narrow
    set channel_problems {}
    set widths {}
    foreach column {west east} {
        set boxes {}
        dict for {index inst} $partitions {
            if {($index < 4) == ($column eq "west")} { lappend boxes [$inst getBBox] }
        }
        set boxes [lsort -command {apply {{a b} { expr {[$a yMin] - [$b yMin]} }}} $boxes]
        foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
            set width [expr {[$upper yMin] - [$lower yMax]}]
            lappend widths [um $width]
            if {$width <= 0 || $width > [dict get $target column_channel_max] * $dbu} {
                lappend channel_problems "$column channel at y [um [$lower yMax]] is [um $width] um"
            }
        }
    }
    verdict column_channels [expr {![llength $channel_problems]}] \
        "[llength $widths] channels of [lindex [lsort -real $widths] 0] to [lindex [lsort -real $widths] end] um (at most [dict get $target column_channel_max]) [lrange $channel_problems 0 2]"

    # Keep partitions, IMEMs and banks out of the south and north bands
    set south_edge [expr {[$die yMin] + round([dict get $target south_band] * $dbu)}]
    set north_edge [expr {[$die yMax] - round([dict get $target north_band] * $dbu)}]
    set lowest [$die yMax]
    set highest [$die yMin]
    set band_problems {}
    foreach inst [concat [dict values $partitions] [dict values $imems] [dict values $banks]] {
        set box [$inst getBBox]
        set lowest [expr {min($lowest, [$box yMin])}]
        set highest [expr {max($highest, [$box yMax])}]
        if {[$box yMin] < $south_edge || [$box yMax] > $north_edge} {
            lappend band_problems [describe $inst]
        }
    }
    verdict bands [expr {![llength $band_problems]}] \
        "macros from [um [expr {$lowest - [$die yMin]}]] um above the south edge to [um [expr {[$die yMax] - $highest}]] um below the north edge ([dict get $target south_band] and [dict get $target north_band] um bands) [lrange $band_problems 0 2]"

    # Keep every instance placed and inside the core
    set outside {}
    set unplaced {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            lappend unplaced [$inst getName]
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    verdict inside_core [expr {![llength $outside] && ![llength $unplaced]}] \
        "[llength [$block getInsts]] instances, [llength $outside] outside the core [lrange $outside 0 2], [llength $unplaced] not placed [lrange $unplaced 0 2]"

    # Hold the ports to their edges, in the frozen order, at one pitch, on
    # tracks and on signal layers
    proc expand {spec} {
        set names {}
        foreach item $spec {
            lassign $item name width
            if {$width eq ""} {
                lappend names $name
            } else {
                for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
            }
        }
        return $names
    }
    set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
    set pin_problems {}
    set pin_at {}
    set supply_ports {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[$port getSigType] in {POWER GROUND}} {
            lappend supply_ports $port
            continue
        }
        set boxes {}
        foreach pin [$port getBPins] { lappend boxes {*}[$pin getBoxes] }
        if {[llength $boxes] != 1} {
            lappend pin_problems "$name has [llength $boxes] shapes"
            continue
        }
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        set edge {}
        if {[$box yMin] <= [$die yMin]} { set edge south }
        if {[$box yMax] >= [$die yMax]} { set edge north }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        dict set pin_at $name [list $edge $x [$layer getName]]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend pin_problems "$name on [$layer getName]"
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL" || $x ni [$grid getGridX]} {
            lappend pin_problems "$name off the [$layer getName] tracks"
        }
    }
    set pitches {}
    foreach edge {south north} {
        set names [expand [dict get $target ${edge}_pins]]
        set previous {}
        foreach name $names {
            if {![dict exists $pin_at $name]} {
                lappend pin_problems "$name missing"
                continue
            }
            lassign [dict get $pin_at $name] side x
            dict unset pin_at $name
            if {$side ne $edge} {
                lappend pin_problems "$name off the $edge edge"
            }
            if {[llength $previous]} {
                lassign $previous before before_x
                if {$x <= $before_x} {
                    lappend pin_problems "$name west of $before"
                }
                dict set pitches $edge [expr {$x - $before_x}] 1
            }
            set previous [list $name $x]
        }
        if {[dict exists $pitches $edge] && [dict size [dict get $pitches $edge]] != 1} {
            lappend pin_problems "$edge pins at pitches [lmap pitch [dict keys [dict get $pitches $edge]] {um $pitch}]"
        }
    }
    foreach name [dict keys $pin_at] {
        lappend pin_problems "$name not in the frozen order"
    }
    set pitch_text [lmap edge {south north} {
        if {![dict exists $pitches $edge]} continue
        format "%s at %s um" $edge [join [lmap pitch [dict keys [dict get $pitches $edge]] {um $pitch}] /]
    }]
    verdict pins [expr {![llength $pin_problems]}] \
        "[join $pitch_text {, }], [llength $pin_problems] misplaced [lrange $pin_problems 0 3]"

    # Parse a section of the sign-off configuration, and of its include
    proc toml_section {path section} {
        set values {}
        set current {}
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            set line [string trim $line]
            if {$line eq "" || [string match "#*" $line]} continue
            if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> current]} continue
            if {$current eq "" && [regexp {^include\s*=\s*"([^"]+)"} $line -> included]} {
                set values [dict merge $values [toml_section $included $section]]
            } elseif {$current eq $section} {
                if {![regexp {^(\w+)\s*=\s*"([^"]*)"$} $line -> key value]} {
                    error "floorplan: line of \[$section\] in $path not parsed: $line"
                }
                dict set values $key $value
            }
        }
        close $channel
        return $values
    }

    # Hold signals to the top signal layer and supplies to the rails and the
    # supply layers, in the flow's settings, the sign-off configuration and
    # the grid
    set layer_problems {}
    set top_layer [dict get $target top_layer]
    set supply_layers [dict get $target supply_layers]
    set rail_layers [dict get $target rail_layers]
    foreach setting {signal_layers clock_layers} {
        set highest [lindex [split [$settings eval [list set $setting]] -] end]
        if {[$tech findLayer $highest] eq "NULL" || [[$tech findLayer $highest] getRoutingLevel] > $top_level} {
            lappend layer_problems "$setting reaches $highest"
        }
    }
    set routing [toml_section [dict get $target signoff_config] routing]
    foreach {key wanted} [list top_layer $top_layer top_supply_layer [lindex $supply_layers end]] {
        if {![dict exists $routing $key]} {
            lappend layer_problems "sign-off \[routing\] has no $key"
        } elseif {[dict get $routing $key] ne $wanted} {
            lappend layer_problems "sign-off $key is [dict get $routing $key]"
        }
    }
    foreach port $supply_ports {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni [concat $rail_layers $supply_layers]} {
                    lappend layer_problems "[$port getName] pin on $layer"
                }
            }
        }
    }
    # The grid builder pads each via stack with short DRCFILL patches on the
    # layers it passes. Such a patch belongs to its stack, so only longer
    # shapes count as straps.
    set patch_most [expr {round([dict get $target via_patch_max] * $dbu)}]
    set patches 0
    set strap_layers {}
    foreach net [$block getNets] {
        set supply [expr {[$net getSigType] in {POWER GROUND}}]
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {!$supply} {
                    lappend layer_problems "signal [$net getName] has a special wire on $layer"
                } elseif {$layer in $rail_layers && [$box getWireShapeType] eq "FOLLOWPIN"} {
                    dict incr strap_layers $layer
                } elseif {$layer in $supply_layers} {
                    dict incr strap_layers $layer
                } elseif {[$box getWireShapeType] eq "DRCFILL" && max([$box getDX], [$box getDY]) <= $patch_most} {
                    incr patches
                } else {
                    lappend layer_problems "[$net getName] [string tolower [$box getWireShapeType]] on $layer"
                }
            }
        }
    }
    if {![llength $strap_layers]} {
        lappend layer_problems "no supply wires"
    }
    verdict routing_layers [expr {![llength $layer_problems]}] \
        "signal [$settings eval {set signal_layers}], clock [$settings eval {set clock_layers}], sign-off top $top_layer and supply [lindex $supply_layers end], supply wires on [lsort [dict keys $strap_layers]] and $patches stack patches [lrange [lsort -unique $layer_problems] 0 3]"

    finish
}

# Compare the outline with the last floorplan stage, whose DEF is read as text
set text [read [set channel [open $::env(FLOORPLAN_DEF)]]]
close $channel
regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1
set outline_ok [expr {$x0 == [$die xMin] && $y0 == [$die yMin] && $x1 == [$die xMax] && $y1 == [$die yMax]}]
verdict outline $outline_ok [format "die %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Hold the core to the aspect ratio
lassign [dict get $target aspect] least most
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {$aspect >= $least && $aspect <= $most}] \
    [format "core %.2f x %.2f um, width over height %.3f (%.2f to %.2f)" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $aspect $least $most]

# Utilization at the floorplan (cells with scan flops, and taps) and placed
set start_area 0.0
foreach {-> master} [regexp -all -inline {\n\s*- \S+ (\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
    set found [$db findMaster $master]
    if {$found ne "NULL" && ![$found isBlock]} {
        set start_area [expr {$start_area + double([$found getWidth]) * [$found getHeight]}]
    }
}
lassign [dict get $target start_utilization] least most
set start [expr {$start_area / $core_area}]
verdict start_utilization [expr {$start >= $least && $start <= $most}] \
    [format "%.1f%% at the floorplan (%.0f%% to %.0f%%)" [expr {100 * $start}] [expr {100 * $least}] [expr {100 * $most}]]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
set most [dict get $target placed_utilization_max]
set placed [expr {$placed_area / $core_area}]
verdict placed_utilization [expr {$placed <= $most}] \
    [format "%.1f%% placed (at most %.0f%%)" [expr {100 * $placed}] [expr {100 * $most}]]

# Keep cells inside the core and out of blockages and macro halos
set keep_outs {}
foreach blockage [$block getBlockages] {
    lappend keep_outs [list "blockage" [$blockage getBBox]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keep_outs [list "halo of [$inst getName]" [odb::Rect [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]]
    }
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend intruders "[$inst getName] outside the core"
        continue
    }
    foreach keep_out $keep_outs {
        lassign $keep_out label area
        if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
            lappend intruders "[$inst getName] in $label"
        }
    }
}
verdict keep_outs [expr {![llength $intruders]}] \
    "[llength $keep_outs] keep-outs, [llength $intruders] cells in them or outside the core [lrange $intruders 0 2]"

# Put each pin on its edge, on a layer no higher than the top layer, and
# supply pins on the supply layer
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_layer [dict get $target supply_layer]
set misplaced {}
set pin_x {}
foreach port [$block getBTerms] {
    set name [$port getName]
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply} {
                if {[$layer getName] ne $supply_layer} {
                    lappend misplaced "$name on [$layer getName]"
                }
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                lappend misplaced "$name on [$layer getName]"
            }
            set edges {}
            if {[$box yMax] >= [$die yMax]} { lappend edges top }
            if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
            if {[$box xMax] >= [$die xMax]} { lappend edges right }
            if {[$box xMin] <= [$die xMin]} { lappend edges left }
            foreach {edge pattern} [dict get $target edges] {
                if {[string match $pattern $name]} break
            }
            if {$edge ni $edges} {
                lappend misplaced "$name off the $edge edge"
            }
            dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}
lassign [dict get $target paired_edges] upper lower
set unpaired 0
dict for {name x} $pin_x {
    if {![string match $upper* $name]} continue
    regexp {^(.*)_(o|i)(\[.*)?$} [string map [list $upper $lower] $name] -> stem direction index
    set partner "${stem}_[expr {$direction eq {o} ? {i} : {o}}]$index"
    if {![dict exists $pin_x $partner] || [dict get $pin_x $partner] != $x} {
        incr unpaired
    }
}
if {$unpaired} {
    lappend misplaced "$unpaired $upper pins not above their $lower partners"
}
verdict pins [expr {![llength $misplaced]}] "[dict size $pin_x] signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 3]"

# Turn each macro as the floorplan allows
set turned {}
set macro_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    if {[$inst getOrient] ni [dict get $target macro_orients]} {
        lappend turned "[$inst getName] [$inst getOrient]"
    }
}
verdict macro_orientation [expr {![llength $turned]}] "$macro_count macros, [llength $turned] turned wrongly [lrange $turned 0 3]"

# Follow each scan chain from its input port through buffers and inverters
proc passes_through {inst} {
    set inputs 0
    set outputs 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[$term isInputSignal]} { incr inputs }
        if {[$term isOutputSignal]} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}
set flop_pattern [dict get $target scan_flops]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $flop_pattern $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        lappend plain_flops [$inst getName]
    }
}
# Find what a net reaches through buffers and inverters: scan inputs of scan
# flops and ports
proc reaches {net} {
    set found {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach port [$net getBTerms] {
            lappend found [list port [$port getName]]
        }
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[dict exists $::scan_flops [$inst getName]]} {
                if {[[$term getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {[passes_through $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend front [$out getNet] }
                }
            }
        }
    }
    return $found
}
set chain_problems {}
set lengths {}
for {set chain 0} {$chain < [dict get $target scan_chains]} {incr chain} {
    set in_name "[dict get $target scan_in]\[$chain\]"
    set out_name "[dict get $target scan_out]\[$chain\]"
    set port [$block findBTerm $in_name]
    if {$port eq "NULL"} {
        lappend chain_problems "no port $in_name"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {!$ended} {
        set found [reaches $net]
        set next [lsearch -all -inline -index 0 $found flop]
        set ports [lsearch -all -inline -index 0 $found port]
        if {[list port $out_name] in $ports && ![llength $next]} {
            set ended 1
        } elseif {[llength $next] != 1} {
            lappend chain_problems "chain $chain forks or stops after $length flops"
            break
        } else {
            set inst [lindex $next 0 1]
            if {[dict get $scan_flops [$inst getName]]} {
                lappend chain_problems "[$inst getName] on two chains"
                break
            }
            dict set scan_flops [$inst getName] 1
            set net [[$inst findITerm QN] getNet]
            incr length
        }
    }
    lappend lengths $length
}
set missing [llength [lmap {name seen} $scan_flops { if {$seen} continue; set name }]]
if {$missing} {
    lappend chain_problems "$missing scan flops on no chain"
}
if {[llength $plain_flops]} {
    lappend chain_problems "[llength $plain_flops] flops without scan [lrange $plain_flops 0 2]"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend chain_problems "chains unbalanced"
}
verdict scan_chains [expr {![llength $chain_problems]}] \
    "[dict size $scan_flops] scan flops in chains of $lengths [lrange $chain_problems 0 3]"

# Trace the scan enable through its buffer tree to every scan flop
set enable [$block findBTerm [dict get $target scan_enable]]
set enabled 0
set front [list [$enable getNet]]
set seen {}
while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[dict exists $scan_flops [$inst getName]]} {
            if {[[$term getMTerm] getName] eq "SE"} { incr enabled }
        } elseif {[passes_through $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend front [$out getNet] }
            }
        }
    }
}
verdict scan_enable [expr {$enabled == [dict size $scan_flops]}] "[dict get $target scan_enable] reaches $enabled of [dict size $scan_flops] scan flops"

# Hold the flow's routing layers and the grid's wires to the top layer
set layer_problems {}
foreach setting {signal_layers clock_layers} {
    set highest [lindex [split [$settings eval [list set $setting]] -] end]
    if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} {
        lappend layer_problems "$setting reaches $highest"
    }
}
if {[$settings eval {set supply_pin_layer}] ne $supply_layer} {
    lappend layer_problems "supply pins set on [$settings eval {set supply_pin_layer}]"
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend layer_problems "[$net getName] on [$layer getName]"
            }
        }
    }
}
verdict routing_layers [expr {![llength $layer_problems]}] \
    "signal [$settings eval {set signal_layers}], clock [$settings eval {set clock_layers}], top [dict get $target top_layer] [lrange [lsort -unique $layer_problems] 0 3]"

finish
