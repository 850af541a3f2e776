# Registers at the ends of single-hop boundary paths, and clock arrivals
#
# A single-hop boundary path, as the skew budgets of the specification
# (Clocks, reset and test) count it, runs from a register through wire,
# buffers and inverters alone to a port, and from a port through at most one
# logic cell to a register. At the top, the partitions' pins are such ports.

foreach command {get_fanin get_fanout} {
    if {[info commands ::$command] eq ""} {
        interp alias {} $command {} sta::$command
    }
}

# Logic cells among cells: neither registers nor buffers, inverters or delay
# cells
proc boundary_logic_count {cells registers} {
    set count 0
    foreach cell $cells {
        # The level's own cell comes back at its ports, with no name
        if {[get_full_name $cell] eq "" || [dict exists $registers [get_full_name $cell]]} continue
        if {![regexp {^(BUF|INV|HB[0-9]|CKINV)} [get_property $cell ref_name]]} {
            incr count
        }
    }
    return $count
}

# Registers that end or start a single-hop path at one of the pins or ports
# given, as a dict of instance name and the first such pin
proc boundary_registers {pins} {
    set registers {}
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        # A top-level input and a block's output pin drive into the level
        set port [expr {[llength [get_ports -quiet $name]] > 0}]
        set driving [expr {[get_property $pin direction] eq ($port ? "input" : "output")}]
        if {$driving} {
            set after {}
            foreach cell [get_fanout -from $pin -flat -only_cells] {
                dict set after [get_full_name $cell] 1
            }
            foreach end [get_fanout -from $pin -flat -endpoints_only] {
                if {[$end is_top_level_port]} continue
                set between [lmap cell [get_fanin -to $end -flat -only_cells] {
                    expr {[dict exists $after [get_full_name $cell]] ? $cell : [continue]}
                }]
                if {[boundary_logic_count $between $registers] <= 1 && ![dict exists $found [get_full_name [$end instance]]]} {
                    dict set found [get_full_name [$end instance]] $name
                }
            }
        } else {
            if {[boundary_logic_count [get_fanin -to $pin -flat -only_cells] $registers]} continue
            foreach start [get_fanin -to $pin -flat -startpoints_only] {
                if {![$start is_top_level_port] && ![dict exists $found [get_full_name [$start instance]]]} {
                    dict set found [get_full_name [$start instance]] $name
                }
            }
        }
    }
    return $found
}

# Arrival of the rising clock at a pin at a corner, midway between its early
# and late edge
proc clock_arrival_at {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock: no clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}
