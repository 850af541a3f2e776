# Swap flops for scan flops

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# Replace each flop in place, under its own name, so that every register
# keeps the name that synthesis gave it. The scan input stays open until the
# chains are stitched after global placement.
set swapped 0
set plain_pattern [expr {[info exists scan_head_pattern] ? $scan_head_pattern : ""}]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master_name]} continue
    if {$plain_pattern ne "" && [string match $plain_pattern [$inst getName]]} continue
    set name [$inst getName]
    set scan_master [$db findMaster [dict get $scan_flops $master_name]]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}
puts "flow: $swapped flops swapped for scan flops"

# Refuse any flop left without a scan twin
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$plain_pattern ne "" && [string match $plain_pattern [$inst getName]]} continue
    if {[string match DFF* $master_name] || [string match DH* $master_name] || [string match DL* $master_name]} {
        lappend left "[$inst getName] ($master_name)"
    }
}
if {[llength $left]} {
    puts "flow: [llength $left] sequential cells have no scan twin: [lrange $left 0 9]"
    exit 1
}

# Clock gates that synthesis inferred have their test enable tied low: join
# it to the scan enable, so that every gate stays open while the chains
# shift. A test enable on any other net is refused.
set gates_joined 0
set gates_bad {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_pin [$inst findITerm SE]
    set test_net [$test_pin getNet]
    if {$test_net ne "NULL" && [$test_net getName] eq [$enable_net getName]} continue
    set driver {}
    if {$test_net ne "NULL"} {
        foreach iterm [$test_net getITerms] {
            if {[$iterm isOutputSignal]} { lappend driver [[[$iterm getInst] getMaster] getName] }
        }
    }
    if {[llength $driver] != 1 || ![string match TIELO* [lindex $driver 0]]} {
        lappend gates_bad "[$inst getName] ([expr {$test_net eq "NULL" ? "open" : [$test_net getName]}])"
        continue
    }
    $test_pin disconnect
    $test_pin connect $enable_net
    incr gates_joined
}
if {[llength $gates_bad]} {
    puts "flow: [llength $gates_bad] clock gates have a test enable that is neither tied low nor the scan enable: [lrange $gates_bad 0 9]"
    exit 1
}
puts "flow: $gates_joined clock gates' test enables joined to the scan enable"
