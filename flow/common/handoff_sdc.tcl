# Hand-off constraints of a routed level

source $::env(LEVEL_SETTINGS)
set timing_corners {SS FF}
set sdc_files {}
source $::env(HANDOFF_OPEN)
set sdc_in $::env(HANDOFF_SDC)
set reference [expr {[info exists ::env(HANDOFF_REFERENCE)] ? $::env(HANDOFF_REFERENCE) : ""}]

# Read sign-off's parasitics ahead of the constraints, since the port budgets
# count from the clock arrival that they give
foreach {corner spef} $::env(HANDOFF_SPEF) {
    if {[exec grep -m1 {^\*DIVIDER} $spef] ne "*DIVIDER /"} {
        puts "handoff: FAIL $spef has another hierarchy divider than /"
        exit 1
    }
    read_spef -corner $corner $spef
}

# Read the mode's constraints on the built tree, or the hand-off file
set ::clock_tree_built 1
read_sdc $sdc_in
set_propagated_clock [all_clocks]
puts "handoff: read [file tail $sdc_in] at $timing_corners"

# Resolve every port delay to the times at the port at both corners
set ports {}
foreach corner $timing_corners {
    foreach {kind report} {input report_arrival output report_required} {
        foreach port [lsort -dictionary [lmap port [all_${kind}s] { get_full_name $port }]] {
            with_output_to_variable text { $report -scene $corner -digits 3 [get_ports $port] }
            set times [lsearch -all -inline -regexp [split $text "\n"] {^\(}]
            lappend ports [list $port $corner $kind [regsub -all {\s+} [join $times " "] " "]]
        }
    }
}
set table [open [file rootname $stage_out].ports w]
foreach line $ports {
    puts $table [join $line "\t"]
}
close $table
set timed [llength [lsearch -all -index 3 -not $ports {}]]
if {!$timed} {
    puts "handoff: FAIL no port has a time at $timing_corners"
    exit 1
}
puts "handoff: $timed of [llength $ports] port times found at $timing_corners, the rest on ports held constant"

if {$reference eq ""} {
    # Write the constraints as the timer holds them. Driving cells and
    # library cells are named without their corner's library, so that the
    # file serves every corner.
    set raw [file rootname $stage_out].raw.sdc
    write_sdc -digits 4 $raw
    set file [open $raw]
    set text [read $file]
    close $file
    set text [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1}]
    set text [regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/"]

    # Drop the lines that the corners' libraries repeat
    set seen {}
    set file [open $stage_out w]
    foreach line [split [string trimright $text "\n"] "\n"] {
        if {![string match "#*" $line] && [dict exists $seen $line]} continue
        dict set seen $line 1
        puts $file $line
    }
    close $file
    puts "handoff: wrote [file tail $stage_out]"
    exit 0
}

# Check that the file stands alone
set failures 0
set file [open $sdc_in]
set text [read $file]
close $file
set script_lines [regexp -all -inline -line {^.*(?:/opt/signoff|sdc\.tcl|clock_arrival|mean_arrival|^\s*source\s).*$} $text]
foreach line [lrange $script_lines 0 2] {
    puts "handoff: FAIL [file tail $sdc_in] refers to the arrival script: $line"
}
if {[llength $script_lines]} {
    incr failures
}
if {[info commands at_mean_arrival] ne ""} {
    puts "handoff: FAIL reading [file tail $sdc_in] loads the arrival script"
    incr failures
}

# Compare the port times with those of the mode's own constraints
set file [open $reference]
set expected [split [string trimright [read $file] "\n"] "\n"]
close $file
set found [lmap line $ports { join $line "\t" }]
set differ 0
foreach want $expected got $found {
    if {$want ne $got} {
        if {[incr differ] <= 5} {
            puts "handoff: FAIL expected $want"
            puts "handoff: FAIL found    $got"
        }
    }
}
if {$differ} {
    puts "handoff: FAIL $differ of [llength $expected] port times differ from the mode's constraints"
    incr failures
}
if {$failures} {
    exit 1
}
puts "handoff: PASS [file tail $sdc_in] gives the $timed port times of the mode's constraints, and refers to no arrival script"
