# Clock tree tables of a saved stage

# Run as a flow stage (STAGE_IN, STAGE_OUT, LEVEL_SETTINGS); the tables go
# beside STAGE_OUT as NAME_sinks.tsv and NAME_nets.tsv. A routed stage is
# extracted, any other estimated as the clock tree stage estimates.
source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
set estimate_rules [expr {![info exists ::env(TABLE_ESTIMATES)] || $::env(TABLE_ESTIMATES) ne "layers"}]
set timing_corners {SS FF}
source $level_open
set_propagated_clock [all_clocks]
set name [file rootname $stage_out]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $extraction_rules
    set spef ${name}.spef
    write_spef $spef
    foreach corner $timing_corners {
        read_spef -corner $corner $spef
    }
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts "table: [file tail $stage_in], parasitics $parasitics"

source flow/common/boundary_registers.tcl

# Walk a clock net up to the root: the nearest clock gate, the depth in
# clock cells and the driver's clock input, for each net once
set walked {}
proc walk {net} {
    if {[dict exists $::walked [$net getName]]} {
        return [dict get $::walked [$net getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set found [list - 0 "" ""]
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input ""
        foreach pin {A CLK} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set input $term
                break
            }
        }
        if {$input eq ""} {
            error "table: clock driver [$inst getName] ($master) has no clock input"
        }
        lassign [walk [$input getNet]] gate depth
        if {$gate eq "-" && [string match ICG* $master]} {
            set gate [$inst getName]
        }
        set found [list $gate [expr {$depth + 1}] "[$inst getName]/[[$input getMTerm] getName]" $master]
    }
    dict set ::walked [$net getName] $found
    return $found
}

# Registers at single-hop boundary paths (at the top, at the partitions'
# pins) and, at the top, at the top's own ports
set ports {}
foreach port [get_ports *] {
    if {[get_name $port] ni {clk_i scan_en_i}} {
        lappend ports $port
    }
}
if {[info exists partition_master]} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"]] {
        if {[get_name $pin] ni {clk_i scan_en_i}} {
            lappend pins $pin
        }
    }
    set boundary [boundary_registers $pins]

    # The port budget counts every register that a top port reaches or that
    # reaches one, through any logic
    set at_ports {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set found [lmap end [get_fanout -from $port -flat -endpoints_only] { $end instance }]
        } else {
            set found [lmap start [get_fanin -to $port -flat -startpoints_only] { $start instance }]
        }
        foreach inst $found {
            if {$inst ne ""} {
                dict set at_ports [get_full_name $inst] 1
            }
        }
    }
} else {
    set boundary [boundary_registers $ports]
    set at_ports {}
}

# Sinks
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master]} continue
    dict set sinks [get_full_name $pin] $pin
}
if {[info exists partition_master]} {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $partition_master"] -filter "name == clk_i"] {
        dict set sinks [get_full_name $pin] $pin
    }
}
set sinks [dict values $sinks]
set table [open ${name}_sinks.tsv w]
puts $table "sink\tkind\tgate\tdepth\tleaf_net\tat\tSS\tFF"
foreach pin $sinks {
    set inst [$pin instance]
    set master [get_property $inst ref_name]
    set kind [expr {[info exists partition_master] && $master eq $partition_master ? "partition"
        : [info exists sram_master] && $master eq $sram_master ? "sram" : "register"}]
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "table: no clock net at [get_full_name $pin]"
    }
    set net [$iterm getNet]
    lassign [walk $net] gate depth
    set port [expr {[dict exists $boundary [get_full_name $inst]] ? "boundary"
        : [dict exists $at_ports [get_full_name $inst]] ? "port" : "-"}]
    puts $table [join [list [get_full_name $pin] $kind $gate $depth [$net getName] $port \
        [format %.2f [clock_arrival_at $pin SS]] [format %.2f [clock_arrival_at $pin FF]]] \t]
}
close $table

# Clock nets: stage delay from the driver's clock input to the loads
set table [open ${name}_nets.tsv w]
puts $table "net\tparent\tdriver\tmaster\tdepth\tloads\tinput_SS\tinput_FF\tSS\tFF"
dict for {net_name found} $walked {
    lassign $found gate depth input master
    if {$input eq ""} continue
    set net [$block findNet $net_name]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $loads]} continue
    set parent [[[$block findITerm $input] getNet] getName]
    set row [list $net_name $parent [lindex [split $input /] 0] $master $depth [llength $loads]]
    set starts {}
    foreach corner {SS FF} {
        dict set starts $corner [clock_arrival_at [get_pins $input] $corner]
        lappend row [format %.2f [dict get $starts $corner]]
    }
    foreach corner {SS FF} {
        set start [dict get $starts $corner]
        set total 0.0
        foreach load $loads {
            set total [expr {$total + [clock_arrival_at $load $corner]}]
        }
        lappend row [format %.2f [expr {$total / [llength $loads] - $start}]]
    }
    puts $table [join $row \t]
}
close $table
puts "table: wrote ${name}_sinks.tsv and ${name}_nets.tsv, [llength $sinks] sinks, [dict size $walked] nets"
