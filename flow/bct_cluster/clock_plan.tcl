# Clock moves on the routed top

# Expect: the layout timed at timing_corners on its extracted parasitics,
# stage_name, and clock_moves to add to
source flow/bct_cluster/clock_common.tcl
set block [ord::get_db_block]
proc db_term {name} {
    sta::sta_to_db_pin [get_pins $name]
}

# Arrivals at every corner, as a dict of pin name, corner and ps. A
# partition's registers lie at its pin's arrival plus the insertion delay
# of its timing view at that corner, taken at its middle; its boundary
# registers lie within its shares of the budgets about that (half their
# spread and the view offset).
set half_share [expr {[dict get $partition_shares spread] / 2.0 + [dict get $partition_shares offset]}]
set insertion {}
foreach corner $timing_corners {
    dict set insertion $corner [insertion_tables [lindex [expr {$corner eq "FF" ? $partition_fast_libs : $partition_libs}] 0]]
}
proc arrivals {names} {
    set result {}
    foreach name $names {
        set pin [get_pins $name]
        set partition [dict exists $::partition_beside $name]
        if {$partition} {
            set slew [get_property $pin slew_max]
        }
        foreach corner $::timing_corners {
            set at [arrival $pin $corner]
            if {$partition} {
                set tables [dict get $::insertion $corner]
                set low [interpolate [dict get $tables index] [dict get $tables min] $slew]
                set high [interpolate [dict get $tables index] [dict get $tables max] $slew]
                set at [expr {$at + ($low + $high) / 2.0}]
            }
            dict set result $name $corner $at
        }
    }
    return $result
}

# Each SRAM against the registers that drive it, a partition's at its clock
# pin, and each partition against the top registers beside it
set sram_drivers {}
foreach sram [get_cells -filter "ref_name == $sram_master"] {
    set clock_pin [get_pins [get_full_name $sram]/$sram_clock_pin]
    set inputs [lsearch -all -inline -not -exact [get_pins -filter "direction == input" [get_full_name $sram]/*] $clock_pin]
    set drivers {}
    foreach pin [sta::get_fanin -to $inputs -flat -startpoints_only] {
        if {[$pin is_top_level_port]} continue
        set master [get_property [$pin instance] ref_name]
        if {$master eq $partition_master} {
            lappend drivers [get_full_name [$pin instance]]/clk_i
        } elseif {$master ne $sram_master && [get_property $pin is_register_clock]} {
            lappend drivers [get_full_name $pin]
        }
    }
    dict set sram_drivers [get_full_name $clock_pin] [lsort -unique $drivers]
}
# The top registers beside a partition, at the far ends of its single-hop
# boundary paths, as the clock report and the flat skew check count them
set partition_beside {}
foreach partition [get_cells -filter "ref_name == $partition_master"] {
    set names {}
    foreach pin [neighbours $partition] {
        if {[get_property [$pin instance] ref_name] ni [list $sram_master $partition_master]} {
            lappend names [get_full_name $pin]
        }
    }
    dict set partition_beside [get_full_name $partition]/clk_i [lsort -unique $names]
}
set entities [dict merge $sram_drivers $partition_beside]

# The clock net of each pin, and the entities that each pin takes part in
set pins_on {}
set entities_of {}
dict for {clock_pin others} $entities {
    foreach name [concat [list $clock_pin] $others] {
        dict lappend entities_of $name $clock_pin
    }
}
dict for {name owners} $entities_of {
    dict set entities_of $name [lsort -unique $owners]
    dict lappend pins_on [[[db_term $name] getNet] getName] $name
}

# Nets below a net through the clock cells: buffers and gates
proc nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $::clock_buffer_pattern $master] && [[$iterm getMTerm] getName] eq "A"} {
            lappend nets {*}[nets_below [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets {*}[nets_below [[$inst findITerm GCLK] getNet]]
        }
    }
    return $nets
}
proc pins_below {nets} {
    set names {}
    foreach net $nets {
        foreach below [nets_below $net] {
            if {[dict exists $::pins_on [$below getName]]} {
                lappend names {*}[dict get $::pins_on [$below getName]]
            }
        }
    }
    lsort -unique $names
}

# Measured arrivals on the extracted parasitics, and the estimates on the
# placement that price each move: a move shifts the measured arrival of a
# pin by the change in its estimate
set measured [arrivals [dict keys $entities_of]]
estimate_parasitics -placement
set estimated [arrivals [dict keys $entities_of]]
set predicted $measured
proc predict {names} {
    estimate_parasitics -placement
    dict for {name corners} [arrivals $names] {
        dict for {corner value} $corners {
            dict set ::predicted $name $corner \
                [expr {[dict get $::measured $name $corner] + $value - [dict get $::estimated $name $corner]}]
        }
    }
    foreach entity [lsort -unique [concat {*}[lmap name $names { dict get $::entities_of $name }]]] {
        dict set ::gaps $entity [gap $entity]
    }
}

# Worst gap of an SRAM or partition to its registers over the corners, as
# the flat design would measure it, and the cost of a layout: the gaps
# above the target, then all gaps a little. An SRAM is measured from its
# planned arrival, its lead ahead of the registers. A pair with a
# partition's registers is charged the partition's shares.
proc gap {entity} {
    set worst 0.0
    set sram [dict exists $::sram_drivers $entity]
    foreach corner $::timing_corners {
        set at [expr {[dict get $::predicted $entity $corner] + ($sram ? [sram_lead $entity $corner] : 0.0)}]
        foreach other [dict get $::entities $entity] {
            set share [expr {!$sram || [dict exists $::partition_beside $other] ? $::half_share : 0.0}]
            set worst [expr {max($worst, abs([dict get $::predicted $other $corner] - $at) + $share)}]
        }
    }
    return $worst
}
set gaps {}
foreach entity [dict keys $entities] {
    dict set gaps $entity [gap $entity]
}
proc cost {} {
    set above 0.0
    set total 0.0
    foreach value [dict values $::gaps] {
        set above [expr {$above + max(0.0, $value - $::clock_plan_target)}]
        set total [expr {$total + $value}]
    }
    expr {$above + 0.01 * $total}
}
proc worst_gap {kind} {
    set worst 0.0
    dict for {entity value} $::gaps {
        if {[dict exists $::partition_beside $entity] == ($kind eq "partitions")} {
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}
puts [format "flow: %s clock plan: measured SRAMs %.1f ps off their planned arrival, partitions %.1f ps from their registers" \
    $stage_name [worst_gap srams] [worst_gap partitions]]

# Moves, made at once so that each can be priced, and taken back at the end.
# Each returns the pins whose arrival it may change: those below the nets
# whose load or driver it changes.
set made {}
proc connect_pin {iterm net} {
    set old [$iterm getNet]
    lappend ::made [list connect $iterm $old]
    $iterm disconnect
    $iterm connect $net
    pins_below [list $old $net]
}
proc give_master {inst master} {
    lappend ::made [list master $inst [$inst getMaster]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    pins_below [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
}
proc undo_to {count} {
    while {[llength $::made] > $count} {
        lassign [lindex $::made end] kind object value
        if {$kind eq "connect"} {
            $object disconnect
            $object connect $value
        } else {
            $object swapMaster $value
        }
        set ::made [lrange $::made 0 end-1]
    }
}

# Try a list of changes and keep the one of least cost. A change that
# leaves a pin without a clock arrival is passed over.
proc keep_best {label entity changes} {
    set before [llength $::made]
    set start [cost]
    set start_gap [dict get $::gaps $entity]
    set best [list "" $start]
    set dirty {}
    foreach change $changes {
        set names [uplevel #0 $change]
        lappend dirty {*}$names
        if {[catch {predict $names}]} {
            undo_to $before
            continue
        }
        if {[cost] < [lindex $best 1] - $::clock_plan_gain} {
            set best [list $change [cost]]
        }
        undo_to $before
    }
    if {[lindex $best 0] ne ""} {
        uplevel #0 [lindex $best 0]
    }
    if {[llength $dirty]} {
        predict [lsort -unique $dirty]
    }
    puts [format "flow: %s clock plan: %s %.1f -> %.1f ps%s" $::stage_name $label $start_gap \
        [dict get $::gaps $entity] [expr {[lindex $best 0] eq "" ? ", kept" : ""}]]
}

# Nets of the free tree within reach of an instance, ranked by how near
# their driver's estimated arrival lies to a wanted one, leaving out those
# below the instance itself
proc nets_near {net inst reach wanted} {
    set ranked {}
    set own {}
    if {[string match $::clock_buffer_pattern [[$inst getMaster] getName]]} {
        set own [nets_below [[$inst findITerm Y] getNet]]
    }
    foreach candidate [subtree_nets [subtree_root $net]] {
        if {$candidate eq $net || $candidate in $own} continue
        set driver [net_driver $candidate]
        if {$driver eq "" || ![string match $::clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} continue
        if {[distance [$driver getInst] $inst] > $reach} continue
        set at [arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] SS]
        lappend ranked [list $candidate [expr {abs($at - $wanted)}]]
    }
    lmap pair [lrange [lsort -real -index 1 $ranked] 0 [expr {$::sram_clock_tries - 1}]] { lindex $pair 0 }
}

# Offset of an SRAM or partition from its planned arrival at SS: the middle
# of its registers, less an SRAM's lead
proc offset {entity} {
    set values [lmap name [dict get $::entities $entity] { dict get $::predicted $name SS }]
    set lead [expr {[dict exists $::sram_drivers $entity] ? [sram_lead $entity SS] : 0.0}]
    expr {[dict get $::predicted $entity SS] + $lead - ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
}
proc clock_driver_arrival {net} {
    set driver [net_driver $net]
    arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] SS
}

# Bank groups: each clock gate with SRAMs below it tries the nets of the
# free tree within reach, which move its SRAMs and its own registers
# together, ranked by the shift that would centre its SRAMs
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set below [lmap net [nets_below [[$gate findITerm GCLK] getNet]] { $net getName }]
    set group {}
    set worst 0.0
    foreach clock_pin [dict keys $sram_drivers] {
        if {[lsearch -exact $below [[[db_term $clock_pin] getNet] getName]] >= 0} {
            lappend group $clock_pin
            if {[dict get $gaps $clock_pin] >= $worst} {
                set worst [dict get $gaps $clock_pin]
                set worst_pin $clock_pin
            }
        }
    }
    if {![llength $group]} continue
    set shift [expr {-[tcl::mathop::+ {*}[lmap clock_pin $group { offset $clock_pin }]] / [llength $group]}]
    set clock_term [$gate findITerm CLK]
    set wanted [expr {[clock_driver_arrival [$clock_term getNet]] + $shift}]
    keep_best "gate [$gate getName], its worst SRAM" $worst_pin [lmap net [nets_near [$clock_term getNet] $gate $sram_clock_reach $wanted] {
        list connect_pin $clock_term $net
    }]
}

# Gated register groups: each other clock gate whose registers hold an SRAM
# or partition above the target tries the nets of the free tree within
# reach, and then its sizes, which move its registers together. The tree
# builder left whole gated subtrees 10 to 20 ps off the free tree's
# registers, and the bank groups' gates among them clock most of the
# registers that launch into the bank SRAMs.
proc give_gate_master {inst master} {
    lappend ::made [list master $inst [$inst getMaster]]
    $inst swapMaster [[ord::get_db] findMaster $master]
    pins_below [list [[$inst findITerm CLK] getNet] [[$inst findITerm GCLK] getNet]]
}
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set names [pins_below [list [[$gate findITerm GCLK] getNet]]]
    if {![llength $names] || [llength [lmap name $names { expr {[dict exists $sram_drivers $name] ? $name : [continue]} }]]} continue
    set worst 0.0
    foreach entity [lsort -unique [concat {*}[lmap name $names { dict get $entities_of $name }]]] {
        if {[dict get $gaps $entity] > $worst} {
            set worst [dict get $gaps $entity]
            set worst_entity $entity
        }
    }
    if {$worst <= $clock_plan_target} continue
    set lead [expr {[dict exists $sram_drivers $worst_entity] ? [sram_lead $worst_entity SS] : 0.0}]
    set group [lmap name $names { expr {$name in [dict get $entities $worst_entity] ? $name : [continue]} }]
    set mean [expr {[tcl::mathop::+ {*}[lmap name $group { dict get $predicted $name SS }]] / [llength $group]}]
    set shift [expr {[dict get $predicted $worst_entity SS] + $lead - $mean}]
    set clock_term [$gate findITerm CLK]
    set wanted [expr {[clock_driver_arrival [$clock_term getNet]] + $shift}]
    set label "group [$gate getName] against [get_name [get_cells -of_objects [get_pins $worst_entity]]]"
    keep_best "$label on its net" $worst_entity [lmap net [nets_near [$clock_term getNet] $gate $sram_clock_reach $wanted] {
        list connect_pin $clock_term $net
    }]
    keep_best "$label by its size" $worst_entity [lmap master $sram_gate_sizes {
        expr {$master eq [[$gate getMaster] getName] ? [continue] : [list give_gate_master $gate $master]}
    }]
}

# Each SRAM on a buffer: the net of its buffer within its subtree, then the
# buffer's size. A bank SRAM's own gate moved with the gates above.
dict for {clock_pin drivers} $sram_drivers {
    set inst [[net_driver [[db_term $clock_pin] getNet]] getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set name [get_name [get_cells -of_objects [get_pins $clock_pin]]]
    set wanted [expr {[clock_driver_arrival [$input getNet]] - [offset $clock_pin]}]
    keep_best "$name on its net" $clock_pin [lmap net [nets_near [$input getNet] $inst $sram_clock_reach $wanted] {
        list connect_pin $input $net
    }]
    keep_best "$name by its buffer" $clock_pin [lmap master $sram_clock_buffers {
        expr {$master eq [[$inst getMaster] getName] ? [continue] : [list give_master $inst $master]}
    }]
}

# Each partition: the net of its own clock buffer or of its clock pin, then
# that buffer's size
dict for {clock_pin beside} $partition_beside {
    set term [db_term $clock_pin]
    set partition [$term getInst]
    set buffer [$block findInst "partition_clock_buffer_[$partition getName]"]
    set moving [expr {$buffer eq "NULL" ? $term : [$buffer findITerm A]}]
    set wanted [expr {[clock_driver_arrival [$moving getNet]] - [offset $clock_pin]}]
    keep_best "[$partition getName] on its net" $clock_pin \
        [lmap net [nets_near [$moving getNet] [$moving getInst] $partition_clock_reach $wanted] {
            list connect_pin $moving $net
        }]
    if {$buffer ne "NULL"} {
        keep_best "[$partition getName] by its buffer" $clock_pin [lmap master $partition_clock_buffers {
            expr {$master eq [[$buffer getMaster] getName] ? [continue] : [list give_master $buffer $master]}
        }]
    }
}
# Registers that lie farthest from an SRAM or partition still above the
# target: each tries the leaf nets of its own subtree within reach, which
# also moves it against every other SRAM and partition it takes part in
proc farthest {entity} {
    set best ""
    set worst -1.0
    set sram [dict exists $::sram_drivers $entity]
    foreach corner $::timing_corners {
        set at [expr {[dict get $::predicted $entity $corner] + ($sram ? [sram_lead $entity $corner] : 0.0)}]
        foreach other [dict get $::entities $entity] {
            set gap [expr {abs([dict get $::predicted $other $corner] - $at)}]
            if {$gap > $worst} {
                set worst $gap
                set best [list $other [expr {[dict get $::predicted $other $corner] - $at}]]
            }
        }
    }
    return $best
}
dict for {entity others} $entities {
    set tried {}
    for {set move 0} {$move < $clock_register_moves && [dict get $gaps $entity] > $clock_plan_target} {incr move} {
        lassign [farthest $entity] name off
        if {[dict exists $tried $name]} break
        dict set tried $name 1
        set term [db_term $name]
        set wanted [expr {[clock_driver_arrival [$term getNet]] - $off / 2.0}]
        keep_best "[get_name [get_cells -of_objects [get_pins $name]]] against [get_name [get_cells -of_objects [get_pins $entity]]]" \
            $entity [lmap net [nets_near [$term getNet] [$term getInst] $clock_register_reach $wanted] {
                list connect_pin $term $net
            }]
    }
}
puts [format "flow: %s clock plan: predicted SRAMs %.1f ps off their planned arrival, partitions %.1f ps from their registers" \
    $stage_name [worst_gap srams] [worst_gap partitions]]

# Hand the final state of each moved pin and cell to the round, and take
# the moves back here
set final {}
foreach change $made {
    lassign $change kind object
    dict set final $object [list $kind [expr {$kind eq "connect" ? [$object getNet] : [$object getMaster]}]]
}
undo_to 0
dict for {object change} $final {
    lassign $change kind value
    if {$value ne [expr {$kind eq "connect" ? [$object getNet] : [$object getMaster]}]} {
        lappend clock_moves [list $kind $object $value]
    }
}
puts "flow: $stage_name clock plan: [llength $clock_moves] moves"
