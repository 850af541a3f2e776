# Core complex clock report and budget share
#
# Expect: timing_corners, report_dir, stage_name, port_register_spread,
# view_offset_limit, clock_share_stages. The partition owns two shares of the 25 ps of a
# single-hop boundary path (specification, Clocks, reset and test): its
# boundary registers lie within port_register_spread of each other, and the
# middle of their range lies within view_offset_limit of the middle of the
# insertion range that its timing view gives the top. The tree stage and
# the final stage fail above either.
source flow/common/boundary_registers.tcl

set pins {}
foreach port [get_ports *] {
    if {[get_name $port] ni {clk_i scan_en_i}} {
        lappend pins $port
    }
}
set boundary [boundary_registers $pins]

# Take the view's range as the view does: the earliest and latest latency
# without derates, then read the constraints again
unset_timing_derate
set view_range {}
foreach corner $timing_corners {
    with_output_to_variable text { report_clock_latency -scene $corner -digits 3 }
    if {![regexp {([-0-9.]+)\s+([-0-9.]+) latency} $text -> low high]} {
        error "clock report: no clock latency at $corner"
    }
    dict set view_range $corner [list $low $high]
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

set clock_report [open $report_dir/${stage_name}_clock.txt w]
set faults {}
foreach corner $timing_corners {
    set all {}
    set at_boundary {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        set at [clock_arrival_at $pin $corner]
        lappend all $at
        if {[dict exists $boundary [get_full_name [$pin instance]]]} {
            lappend at_boundary $at
        }
    }
    if {![llength $at_boundary]} {
        error "clock report: no boundary register found"
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set boundary_low [tcl::mathfunc::min {*}$at_boundary]
    set boundary_high [tcl::mathfunc::max {*}$at_boundary]
    set middle [expr {($boundary_low + $boundary_high) / 2.0}]
    set spread [expr {$boundary_high - $boundary_low}]
    # The top places a partition's registers at the middle of the view's range
    set offset [expr {$middle - [tcl::mathop::+ {*}[dict get $view_range $corner]] / 2.0}]
    puts $clock_report [format "%s registers: %d, %.1f to %.1f ps; view range %.1f to %.1f ps" $corner [llength $all] \
        $low $high {*}[dict get $view_range $corner]]
    puts $clock_report [format "%s boundary registers: %d, %.1f to %.1f ps, their middle %+.1f ps from the middle of the view's range" \
        $corner [llength $at_boundary] $boundary_low $boundary_high $offset]
    puts [format "flow: %s %s clock: registers %.1f to %.1f ps, boundary registers spread %.1f ps (share %.1f), their middle %+.1f ps from the view's (share %.1f)" \
        $stage_name $corner $low $high $spread $port_register_spread $offset $view_offset_limit]
    if {$spread > $port_register_spread} {
        lappend faults [format "%s boundary registers spread %.1f ps, above the partition's share of %.1f ps" $corner $spread $port_register_spread]
    }
    if {abs($offset) > $view_offset_limit} {
        lappend faults [format "%s middle of the boundary registers %+.1f ps from the view's, beyond the share of %.1f ps" $corner $offset $view_offset_limit]
    }
}
close $clock_report
if {[llength $faults] && $stage_name in $clock_share_stages} {
    error "clock report: [join $faults {; }]"
} elseif {[llength $faults]} {
    puts "flow: $stage_name clock, not judged at this stage: [join $faults {; }]"
}
