# Scan chain links

# Find or make the net on a pin or port
proc net_of {object name} {
    set net [$object getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $object connect $net
    }
    return $net
}

# Open the chain record beside the stage output
proc open_chain_record {stage_out} {
    set record [open [file dirname $stage_out]/scan_chains_placed.txt w]
    puts $record "chain position instance stored"
    return $record
}

# Invert the end of a chain at its last flop and return the new end
proc invert_chain_end {master chain net last} {
    set block [ord::get_db_block]
    set flip [odb::dbInst_create $block $master "scan_out_inverter_$chain"]
    [$flip findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_inverted_$chain"]
    [$flip findITerm Y] connect $net
    $flip setLocation {*}[$last getLocation]
    $flip setPlacementStatus PLACED
    return $net
}
