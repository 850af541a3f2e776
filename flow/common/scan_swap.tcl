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
