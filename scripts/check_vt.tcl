# Threshold voltage mix of each level

# Limit: share of SLVT cells at each level, in percent
set slvt_limit 25.0

# Netlists by level: name, final netlist
set levels {}
foreach {name file} $argv {
    lappend levels $name $file
}
if {![llength $levels] || [llength $argv] % 2} {
    puts "vt: FAIL, give pairs of level and netlist"
    exit 1
}

# Count the cells of one netlist by flavour. Macros and partitions are no
# cells of the level, and physical cells are left out of the count because
# the final netlists drop them too.
proc count_cells {file} {
    set counts [dict create L 0 SL 0 R 0 macro 0 physical 0]
    set channel [open $file]
    set modules 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s} $line]} {
            incr modules
            continue
        }
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master instance]} continue
        if {$master in {module input output inout wire assign reg supply0 supply1}} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            dict incr counts physical
        } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
            dict incr counts $flavour
        } elseif {$master in {fakeram7_256x32 bct_complex}} {
            dict incr counts macro
        } else {
            close $channel
            error "unknown cell $master ($instance)"
        }
    }
    close $channel
    if {$modules != 1} {
        error "$modules modules, expected one"
    }
    return $counts
}

# Judge each level
set failed 0
set figures {}
foreach {name file} $levels {
    if {![file exists $file]} {
        puts "vt: $name FAIL no netlist $file"
        lappend figures "$name no netlist"
        set failed 1
        continue
    }
    puts "vt: $name reading $file"
    if {[catch {count_cells $file} counts]} {
        puts "vt: $name FAIL $counts"
        lappend figures "$name unread"
        set failed 1
        continue
    }
    set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
    if {$cells == 0} {
        puts "vt: $name FAIL no standard cells in $file"
        set failed 1
        continue
    }
    set share [expr {100.0 * [dict get $counts SL] / $cells}]
    set verdict [expr {$share <= $slvt_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        set failed 1
    }
    puts [format "vt: %s %s %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.0f%%), %d macros, %d physical" \
        $name $verdict $cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share \
        $slvt_limit [dict get $counts macro] [dict get $counts physical]]
    lappend figures [format "%s %.1f%%" $name $share]
}

# Verdict
puts "vt: [expr {$failed ? {FAIL} : {PASS}}], SLVT share [join $figures {, }] (limit $slvt_limit%)"
exit $failed
