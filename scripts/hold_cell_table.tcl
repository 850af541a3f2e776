# Hold cell table of the routed top

source $::env(LEVEL_SETTINGS)
source flow/$level/route_settings.tcl
set timing_corners {SS FF}
source $level_open
set_propagated_clock [all_clocks]
source flow/bct_cluster/clock_common.tcl

if {![info exists ::env(HOLD_TABLE)] || $::env(HOLD_TABLE) eq ""} {
    error "hold cells: FAIL HOLD_TABLE names no file for the table"
}
set table_file $::env(HOLD_TABLE)

# Hold cells
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        lappend cells $inst
    }
}
if {![llength $cells]} {
    error "hold cells: FAIL no hold cell in [file tail $stage_in]"
}
puts "hold cells: [llength $cells] in [file tail $stage_in]"

# Time the final stage on its own extraction
set spef [file dirname $stage_in]/$level.spef
if {![file exists $spef]} {
    error "hold cells: FAIL no parasitics at $spef"
}
foreach corner $timing_corners {
    read_spef -corner $corner $spef
}
puts [format "hold cells: parasitics %s, worst hold %.1f ps at FF and %.1f ps at SS" [file tail $spef] \
    [sta::worst_slack -min -scene FF] [sta::worst_slack -min -scene SS]]

# Partition insertion delay of each corner's view
set insertion {}
foreach corner $timing_corners {
    set lib [lindex [expr {$corner eq "FF" ? $partition_fast_libs : $partition_libs}] 0]
    if {$lib eq ""} {
        error "hold cells: FAIL no partition timing view at $corner"
    }
    dict set insertion $corner [insertion_tables $lib]
}
proc insertion_at {pin corner kind} {
    set tables [dict get $::insertion $corner]
    set slew [get_property $pin slew_max]
    if {$kind eq "middle"} {
        set low [interpolate [dict get $tables index] [dict get $tables min] $slew]
        set high [interpolate [dict get $tables index] [dict get $tables max] $slew]
        return [expr {($low + $high) / 2.0}]
    }
    interpolate [dict get $tables index] [dict get $tables $kind] $slew
}

# Kind of a start or end pin: port, partition, sram or register
proc pin_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set master [get_property [$pin instance] ref_name]
    if {$master eq $::partition_master && [string match u_core* [get_full_name [$pin instance]]]} {
        return partition
    }
    if {$master eq $::sram_master && [string match *u_sram.u_macro [get_full_name [$pin instance]]]} {
        return sram
    }
    return register
}

# Early and late clock arrival, and the middle of the two, as the clock
# tables count it. A partition's registers add the insertion delay of its
# view: the least to its early edge, the most to its late one and the
# middle of the range to the middle.
set arrivals {}
proc clock_at {pin corner kind} {
    set key [get_full_name $pin],$corner
    if {![dict exists $::arrivals $key]} {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "hold cells: FAIL no clock arrival at [get_full_name $pin] at $corner"
        }
        if {[pin_kind $pin] eq "partition"} {
            set early [expr {$early + [insertion_at $pin $corner min]}]
            set late [expr {$late + [insertion_at $pin $corner max]}]
        }
        dict set ::arrivals $key [dict create early $early late $late middle [expr {($early + $late) / 2.0}]]
    }
    dict get $::arrivals $key $kind
}

# The port delays count from a reference register, which only the path's
# report names
set references {}
proc port_reference {start end through corner} {
    set key [get_full_name $start],$corner
    if {[dict exists $::references $key]} {
        return [dict get $::references $key]
    }
    with_output_to_variable text {
        report_checks -from $start -through $through -to $end -path_delay min -scenes $corner \
            -format full_clock_expanded -digits 3 -no_line_splits
    }
    set found ""
    foreach line [split $text \n] {
        if {[string match "*input external delay*" $line]} break
        regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)} $line -> found
    }
    if {$found eq "" || ![llength [get_pins -quiet $found]]} {
        error "hold cells: FAIL no reference clock pin for [get_full_name $start] at $corner"
    }
    dict set ::references $key [get_pins $found]
    return [get_pins $found]
}

proc launch_pin {start end through corner} {
    switch [pin_kind $start] {
        port { return [port_reference $start $end $through $corner] }
        partition { return [get_pins [get_full_name [$start instance]]/clk_i] }
        sram { return [get_pins [get_full_name [$start instance]]/$::sram_clock_pin] }
        default { return [clock_pin_of $start] }
    }
}

proc clock_net {pin} {
    set nets [get_nets -quiet -of_objects $pin]
    expr {[llength $nets] ? [get_full_name [lindex $nets 0]] : ""}
}

# Class of a path. Hold is checked at the end point, so a path is classed
# by its end first and by its start after: a partition's IMEM address, for
# one, counts as into an SRAM.
set classes {
    partition_in  "Into a partition"
    partition_out "Out of a partition"
    sram_in       "Into an SRAM"
    sram_out      "Out of an SRAM"
    stream        "Stream ports (smp_*, res_*)"
    control       "Scan-in and reset ports"
    crossbar      "Crossbar registers (u_xbar.*)"
    top           "Other top registers"
    scan          "Scan shift (SI pins)"
}
proc path_class {start end} {
    set start_kind [pin_kind $start]
    set end_kind [pin_kind $end]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {$end_kind eq "register" && [get_name $end] eq "SI"
        && [string match $::scan_flop_pattern [get_property [$end instance] ref_name]]} {
        return scan
    }
    if {$end_kind eq "partition" && [string match scan_in* [get_name $end]]} {
        return scan
    }
    if {$start_kind eq "partition" && [string match scan_out* [get_name $start]]} {
        return scan
    }
    foreach {kind name} [list $end_kind $end_name $start_kind $start_name] direction {in out} {
        switch $kind {
            partition { return partition_$direction }
            sram { return sram_$direction }
            port {
                return [expr {[string match smp_* $name] || [string match res_* $name] ? "stream" : "control"}]
            }
        }
    }
    if {[string match u_xbar.* $start_name] || [string match u_xbar.* $end_name]} {
        return crossbar
    }
    return top
}

# Start and end groups, for the log
proc pin_group {pin} {
    set kind [pin_kind $pin]
    set name [get_full_name $pin]
    switch $kind {
        port { return "port [regsub {\[\d+\]$} $name {}]" }
        partition { return "partition [regsub {\[\d+\]$} [get_name $pin] {}]" }
        sram { return "[expr {[string match g_bank* $name] ? "bank" : "imem"}] SRAM [regsub {\[\d+\]$} [get_name $pin] {}]" }
        default {
            set unit [lindex [split [get_full_name [$pin instance]] .] 0]
            return "register [regsub {(\[\d+\]|\$).*$} $unit {}] [get_name $pin]"
        }
    }
}

# Read the worst hold path through one cell at one corner
proc cell_path {inst corner} {
    set input ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            set input [get_pins [$inst getName]/[[$term getMTerm] getName]]
        }
    }
    if {$input eq ""} {
        return {}
    }
    set path_end [lindex [find_timing_paths -through $input -path_delay min -scenes $corner] 0]
    if {$path_end eq "" || [$path_end check_role] ne "hold"} {
        return {}
    }
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set launch [launch_pin $start $end $input $corner]
    set capture [get_property $path_end endpoint_clock_pin]

    # Add up the delay of the hold cells on the path
    set padding 0.0
    set delays {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set at [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"
            && [string match hold* [get_full_name [$pin instance]]]} {
            set padding [expr {$padding + $at - $previous}]
            dict set delays [get_full_name [$pin instance]] [expr {$at - $previous}]
        }
        set previous $at
    }

    # Split the hold requirement into clock, reconvergence credit and hold
    # time, with a partition's insertion delay on the clock side
    set launch_early [clock_at $launch $corner early]
    set capture_late [expr {[$path_end target_clk_arrival] * 1e12}]
    set hold [expr {[$path_end margin] * 1e12}]
    if {[pin_kind $end] eq "partition"} {
        set extra [insertion_at $capture $corner max]
        set capture_late [expr {$capture_late + $extra}]
        set hold [expr {$hold - $extra}]
    }
    set data [expr {[$path_end data_arrival_time] * 1e12 - $launch_early}]
    set credit [expr {-[$path_end check_crpr] * 1e12}]
    set slack [get_property $path_end slack]

    dict create start $start end $end class [path_class $start $end] \
        name "[get_full_name $start] [get_full_name $end]" slack $slack \
        launch [clock_at $launch $corner middle] capture [clock_at $capture $corner middle] \
        data $data padding $padding delays $delays clock [expr {$capture_late - $launch_early}] credit $credit hold $hold \
        uncertainty [expr {$data - ($capture_late - $launch_early) + $credit - $hold - $slack}] \
        one_leaf [expr {[pin_kind $start] ne "port" && [pin_kind $end] ne "port" && [clock_net $launch] eq [clock_net $capture]}]
}

# Paths of every cell
set found {}
set missing {}
set groups {}
set count 0
foreach inst $cells {
    set name [$inst getName]
    foreach corner {FF SS} {
        set path [cell_path $inst $corner]
        if {![dict size $path]} {
            lappend missing "$name at $corner"
            continue
        }
        dict set found $name $corner $path
    }
    if {[dict exists $found $name FF]} {
        set path [dict get $found $name FF]
        dict incr groups "[pin_group [dict get $path start]] to [pin_group [dict get $path end]]"
    }
    if {[incr count] % 500 == 0} {
        puts "hold cells: $count of [llength $cells] traced"
    }
}
puts "hold cells: [llength $cells] of [llength $cells] traced"
if {[llength $missing]} {
    puts "hold cells: FAIL [llength $missing] cells without a hold path: [join [lrange $missing 0 19] {, }]"
    error "hold cells: FAIL [llength $missing] cells unclassified"
}
foreach {group total} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts "hold cells: $total from $group"
}
set moved 0
set uncertainties {}
foreach inst $cells {
    set name [$inst getName]
    if {[dict get $found $name FF class] ne [dict get $found $name SS class]} {
        incr moved
    }
    lappend uncertainties [dict get $found $name FF uncertainty]
}
puts "hold cells: $moved cells have their worst SS path in another class than at FF"
puts [format "hold cells: the split of the FF paths leaves %.2f to %.2f ps of clock uncertainty" \
    [tcl::mathfunc::min {*}$uncertainties] [tcl::mathfunc::max {*}$uncertainties]]

# Chains: hold cells joined output to input
set chain_of {}
foreach inst $cells {
    dict set chain_of [$inst getName] [$inst getName]
}
proc chain_root {name} {
    while {[dict get $::chain_of $name] ne $name} {
        set name [dict get $::chain_of $name]
    }
    return $name
}
foreach inst $cells {
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
            set other [[$load getInst] getName]
            if {$other ne [$inst getName] && [dict exists $chain_of $other] && [$load isInputSignal]} {
                dict set chain_of [chain_root $other] [chain_root [$inst getName]]
            }
        }
    }
}
set chains {}
foreach inst $cells {
    dict lappend chains [chain_root [$inst getName]] [$inst getName]
}
set longest 0
foreach members [dict values $chains] {
    set longest [expr {max($longest, [llength $members])}]
}
puts "hold cells: [dict size $chains] chains, longest $longest cells"

# Sum each class: cells, area and chains by the worst path of their cells,
# and each distinct path once
set summary {}
foreach {class label} $classes {
    dict set summary $class [dict create count 0 area 0.0 chains 0 paths {} paths_SS {}]
}
foreach inst $cells {
    set name [$inst getName]
    set class [dict get $found $name FF class]
    set master [$inst getMaster]
    set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    dict set summary $class count [expr {[dict get $summary $class count] + 1}]
    dict set summary $class area [expr {[dict get $summary $class area] + $cell_area}]
    foreach corner {FF SS} key {paths paths_SS} {
        set path [dict get $found $name $corner]
        set known [dict get $summary $class $key]
        if {![dict exists $known [dict get $path name]] || [dict get $path slack] < [dict get $known [dict get $path name] slack]} {
            dict set known [dict get $path name] $path
        }
        dict set summary $class $key $known
    }
}
foreach members [dict values $chains] {
    set worst ""
    foreach name $members {
        set path [dict get $found $name FF]
        if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
            set worst $path
        }
    }
    set class [dict get $worst class]
    dict set summary $class chains [expr {[dict get $summary $class chains] + 1}]
}

# Cells that the ECO's take-out rule would find spare now: on each path,
# the cells counted under it, least delay first, while the slack left
# stays at the routed hold margin and the spare above it
set floor [expr {$routed_hold_margin + $hold_recovery_spare}]
set by_path {}
foreach inst $cells {
    set name [$inst getName]
    set path [dict get $found $name FF]
    dict lappend by_path [dict get $path name] [list $name [dict get $path delays $name]]
}
foreach {class label} $classes {
    dict set summary $class spare 0
}
dict for {path_name members} $by_path {
    set slack [tcl::mathfunc::min {*}[lmap member $members { dict get $found [lindex $member 0] FF slack }]]
    set path [dict get $found [lindex $members 0 0] FF]
    set room [expr {$slack - $floor}]
    set spare 0
    foreach member [lsort -real -index 1 $members] {
        set room [expr {$room - [lindex $member 1]}]
        if {$room < 0} break
        incr spare
    }
    dict set summary [dict get $path class] spare [expr {[dict get $summary [dict get $path class] spare] + $spare}]
}

# Survey every scan shift hop at the top, with or without hold cells
set hops 0
set crossing 0
set padded 0
set padded_crossing 0
set leaves {}
set hop_terms {}
foreach pin [get_pins -quiet -hierarchical */SI] {
    set inst [$pin instance]
    if {![string match $scan_flop_pattern [get_property $inst ref_name]] || [pin_kind $pin] ne "register"} continue
    set capture [clock_pin_of $pin]
    dict set leaves [clock_net $capture] 1
    set path_end [lindex [find_timing_paths -to $pin -path_delay min -scenes FF] 0]
    if {$path_end eq "" || [$path_end check_role] ne "hold"} continue
    set start [get_property $path_end startpoint]
    if {[pin_kind $start] ne "register"} continue
    incr hops
    set launch [clock_pin_of $start]
    set across [expr {[clock_net $launch] ne [clock_net $capture]}]
    incr crossing $across
    set with_cells 0
    foreach point [get_property $path_end points] {
        if {[string match hold* [get_full_name [[get_property $point pin] instance]]]} {
            set with_cells 1
            break
        }
    }
    incr padded $with_cells
    incr padded_crossing [expr {$with_cells && $across}]
    if {$across} {
        dict lappend hop_terms $with_cells [list [expr {[clock_at $capture FF middle] - [clock_at $launch FF middle]}] \
            [expr {-[$path_end check_crpr] * 1e12}]]
    }
}
puts "hold cells: $hops scan shift hops between top flops on [dict size $leaves] clock nets, $crossing of them between two nets"
puts "hold cells: $padded hops carry hold cells, $padded_crossing of them between two nets"
foreach with_cells {1 0} label {"with hold cells" "without"} {
    set terms [expr {[dict exists $hop_terms $with_cells] ? [dict get $hop_terms $with_cells] : {}}]
    if {![llength $terms]} continue
    set skew [expr {[tcl::mathop::+ {*}[lmap term $terms { lindex $term 0 }]] / [llength $terms]}]
    set credit [expr {[tcl::mathop::+ {*}[lmap term $terms { lindex $term 1 }]] / [llength $terms]}]
    puts [format "hold cells: %d hops between two nets %s, capture %+.1f ps after launch, %.1f ps credit at FF" \
        [llength $terms] $label $skew $credit]
}

# Table
proc mean_of {paths key} {
    if {![dict size $paths]} {
        return -
    }
    set total 0.0
    foreach path [dict values $paths] {
        set total [expr {$total + [dict get $path $key]}]
    }
    format %.1f [expr {$total / [dict size $paths]}]
}
proc worst_of {paths} {
    if {![dict size $paths]} {
        return -
    }
    format %.1f [tcl::mathfunc::min {*}[lmap path [dict values $paths] { dict get $path slack }]]
}
proc late_by {paths} {
    set capture [mean_of $paths capture]
    set launch [mean_of $paths launch]
    expr {$capture eq "-" ? "-" : [format %+.1f [expr {$capture - $launch}]]}
}
proc one_leaf {paths} {
    set total 0
    foreach path [dict values $paths] {
        incr total [dict get $path one_leaf]
    }
    return $total
}
proc rst_table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        set line [format %-*s [lindex $widths 0] [lindex $row 0]]
        foreach width [lrange $widths 1 end] cell [lrange $row 1 end] {
            append line "  " [format %*s $width $cell]
        }
        lappend lines [string trimright $line]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    join $lines \n
}

set all_paths {}
set all_paths_SS {}
set total_area 0.0
set total_chains 0
set total_spare 0
foreach {class label} $classes {
    set all_paths [dict merge $all_paths [dict get $summary $class paths]]
    set all_paths_SS [dict merge $all_paths_SS [dict get $summary $class paths_SS]]
    set total_area [expr {$total_area + [dict get $summary $class area]}]
    incr total_chains [dict get $summary $class chains]
    incr total_spare [dict get $summary $class spare]
}

set first_rows {}
set second_rows {}
set classified 0
foreach {class label} $classes {
    set count [dict get $summary $class count]
    set paths [dict get $summary $class paths]
    set paths_SS [dict get $summary $class paths_SS]
    incr classified $count
    lappend first_rows [list $label $count [format %.1f%% [expr {100.0 * $count / [llength $cells]}]] \
        [dict get $summary $class chains] [dict size $paths] [format %.2f [dict get $summary $class area]] \
        [mean_of $paths slack] [worst_of $paths] [mean_of $paths launch] [mean_of $paths capture] [late_by $paths]]
    lappend second_rows [list $label [mean_of $paths data] [mean_of $paths padding] [mean_of $paths clock] \
        [mean_of $paths credit] [mean_of $paths hold] [one_leaf $paths] [dict get $summary $class spare] \
        [mean_of $paths_SS slack] [worst_of $paths_SS] [late_by $paths_SS]]
}
if {$classified != [llength $cells]} {
    error "hold cells: FAIL [expr {[llength $cells] - $classified}] cells unclassified"
}
lappend first_rows [list All [llength $cells] 100.0% $total_chains [dict size $all_paths] [format %.2f $total_area] \
    [mean_of $all_paths slack] [worst_of $all_paths] [mean_of $all_paths launch] [mean_of $all_paths capture] \
    [late_by $all_paths]]
lappend second_rows [list All [mean_of $all_paths data] [mean_of $all_paths padding] [mean_of $all_paths clock] \
    [mean_of $all_paths credit] [mean_of $all_paths hold] [one_leaf $all_paths] $total_spare \
    [mean_of $all_paths_SS slack] [worst_of $all_paths_SS] [late_by $all_paths_SS]]

set text [join [list \
    "Hold cells of $level at [file rootname [file tail $stage_in]]: [llength $cells] cells of [format %.2f $total_area] um2 in $total_chains chains." \
    "Each cell counts under its worst hold path at FF and each path once. Times are in ps, and clock arrivals are midway between early and late." \
    "" \
    [rst_table {Class Cells Share Chains Paths "Area (um2)" "Mean slack" "Worst slack" Launch Capture "Capture - launch"} $first_rows] \
    "" \
    "The hold check of the same paths at FF: data delay from the launch clock with the hold cells, their share of it, late capture less early launch clock, the reconvergence credit and the hold time of the end point. A partition's insertion delay counts on the clock side. One leaf counts the paths whose two clock pins are on one clock net, and Spare the cells that the take-out rule of the ECO ($routed_hold_margin ps target, $hold_recovery_spare ps spare) would find without need, path by path and least delay first. The last columns give the worst hold paths through the same cells at SS." \
    "" \
    [rst_table {Class "Data delay" Padding Clock Credit "Hold time" "One leaf" Spare "SS mean slack" "SS worst slack" "SS capture - launch"} $second_rows] \
    ] \n]
puts $text
set output [open $table_file w]
puts $output ".. Generated by scripts/hold_cell_table.tcl (make hold-table) from [file tail $stage_in] and its parasitics.\n"
puts $output $text
close $output
puts "hold cells: wrote $table_file, [llength $cells] cells in [llength [dict keys $classes]] classes, none unclassified"
