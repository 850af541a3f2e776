# Check a stage against one mode's constraints

source $::env(LEVEL_SETTINGS)

# Read the mode's constraints. One that matches nothing is only warned of
# here, so the make rule fails on those lines of the log.
set sdc_files [list $::env(CHECK_SDC)]
source flow/common/open.tcl

set block [ord::get_db_block]
set failures 0
puts "check: [file tail $stage_in] against [file tail $::env(CHECK_SDC)]"

# Look for unconstrained endpoints and unclocked registers
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops }
if {[string trim $setup_text] ne ""} {
    puts "check: FAIL timing setup\n$setup_text"
    incr failures
} else {
    puts "check: every endpoint constrained"
}

# Hold each macro inside the core, on the manufacturing grid, placed and
# clear of the others
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: FAIL macro $name is not fixed ([$inst getPlacementStatus])"
        incr failures
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: FAIL macro $name lies outside the core"
        incr failures
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        puts "check: FAIL macro $name is off the manufacturing grid"
        incr failures
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts "check: FAIL macros [$first getName] and [$second getName] overlap"
            incr failures
        }
    }
}
puts "check: [llength $macros] macros"

# Find supply pins that are not on a supply net of their kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set kind [[$term getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_supplies < 10} {
                puts "check: FAIL [$inst getName]/[[$term getMTerm] getName] is not on a $kind net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    puts "check: FAIL $open_supplies supply pins open"
    incr failures
}

# Trace each supply net from its pins through the grid, and to every cell
# once the cells stand legally in their rows
set grid_options {}
if {![info exists ::env(CHECK_LEGAL)] || !$::env(CHECK_LEGAL)} {
    set grid_options -floorplanning
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
        puts "check: FAIL supply [$net getName]: $message"
        incr failures
    } else {
        puts "check: supply [$net getName] connected"
    }
}

if {$failures} {
    puts "check: FAIL, $failures checks failed"
    exit 1
}
puts "check: PASS"
