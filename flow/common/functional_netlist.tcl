# Write the functional netlist of a stage

source $::env(LEVEL_SETTINGS)
set sdc_files {}
source flow/common/open.tcl

# Take the scan outputs off, since the RTL ties them low
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match "$scan_out_port*" [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
# Leave out cells without logic (taps, fill)
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $stage_out
puts "flow: wrote [file tail $stage_out] without $physical"
