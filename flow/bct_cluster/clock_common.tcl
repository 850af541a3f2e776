# Clock tree measures of the cluster top

# Read the partition's insertion delay from its timing view: the min and max
# clock tree path of clk_i, rise, against the slew at the pin
proc insertion_tables {lib_file} {
    set source [open $lib_file]
    set text [read $source]
    close $source
    regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
    set tables {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([^"]*)"\)}]
        if {![regexp $pattern $text -> values]} {
            error "clock report: no ${kind}_clock_tree_path in $lib_file"
        }
        dict set tables $kind [split $values ,]
    }
    dict set tables index [split $index ,]
    return $tables
}
proc interpolate {index values at} {
    for {set i 1} {$i < [llength $index] - 1 && $at > [lindex $index $i]} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

# Arrival of the rising clock at a pin, midway between early and late
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock report: no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}
# Planned lead of an SRAM's clock ahead of its launching registers
proc sram_lead {name corner} {
    expr {[string match $::sram_lead_pattern $name] ? [dict get $::sram_clock_lead $corner] : 0.0}
}
proc clock_pin_of {pin} {
    get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"
}
proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $off
}

# Clock pins beside a block instance: of the registers at the far ends of
# its single-hop boundary paths, and of the other partitions' clk_i, once
# for each instance
source flow/common/boundary_registers.tcl
set ::beside_cache {}
proc neighbours {inst} {
    set name [get_full_name $inst]
    if {[dict exists $::beside_cache $name]} {
        return [dict get $::beside_cache $name]
    }
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_name $pin] ni {clk_i scan_en_i} && ![get_property $pin is_clock]} {
            lappend pins $pin
        }
    }
    set found {}
    foreach other [dict keys [boundary_registers $pins]] {
        if {$other eq $name} continue
        set cell [get_cells $other]
        set master [get_property $cell ref_name]
        if {$master eq $::sram_master} continue
        if {$master eq $::partition_master} {
            lappend found [get_pins $other/clk_i]
        } else {
            lappend found {*}[get_pins -of_objects $cell -filter "is_register_clock == 1"]
        }
    }
    dict set ::beside_cache $name $found
    return $found
}

# Walks of the clock tree through its buffers
set ::clock_buffer_pattern {BUFx*_ASAP7_75t_*}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc subtree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match $::clock_buffer_pattern [[$inst getMaster] getName]]} continue
        if {[string match sram_clock_buffer_* [$inst getName]]} continue
        lappend nets {*}[subtree_nets [[$inst findITerm Y] getNet]]
    }
    return $nets
}
proc subtree_root {net} {
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match $::clock_buffer_pattern [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set dx [expr {([$box_a xMin] + [$box_a xMax]) / 2 - ([$box_b xMin] + [$box_b xMax]) / 2}]
    set dy [expr {([$box_a yMin] + [$box_a yMax]) / 2 - ([$box_b yMin] + [$box_b yMax]) / 2}]
    ord::dbu_to_microns [expr {abs($dx) + abs($dy)}]
}
