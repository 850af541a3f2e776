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
}

set level $::env(LEVEL)
set target [dict get $targets $level]
set failures 0
proc verdict {name ok text} {
    if {$ok} {
        puts "floorplan: PASS $name: $text"
    } else {
        puts "floorplan: FAIL $name: $text"
        incr ::failures
    }
}

# Read the kit and the placed design
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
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

# Read the flow's settings apart
set settings [interp create]
$settings eval [list source flow/$level/settings.tcl]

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

if {$failures} {
    puts "floorplan: FAIL, $failures checks failed"
    exit 1
}
puts "floorplan: PASS"
