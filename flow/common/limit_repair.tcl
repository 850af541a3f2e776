# Driver sizing for limit faults

# Size up the buffer that drives each net over a slew or load limit, two
# sizes at a time, on the extracted parasitics. A whole repair_design here also buffers
# every net into or over the partitions that it finds too slow for
# coupling, 1,589 at the top in one round, and the incremental route that
# followed overflowed.
set block [ord::get_db_block]
set sized 0
for {set pass 1} {$pass <= 3} {incr pass} {
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    set drivers {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $limits] {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {![$iterm isOutputSignal]} {
            set loads [$iterm getNet]
            set iterm ""
            foreach other [$loads getITerms] {
                if {[$other isOutputSignal]} {
                    set iterm $other
                }
            }
            if {$iterm eq ""} continue
        }
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
    }
    if {![dict size $drivers]} break
    dict for {name inst} $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx(\d+f?)_ASAP7_75t_(\w+)$} $master -> size vt]} continue
        set ladder {2 3 4 5 6f 8 10 12 12f 16f 24}
        set at [lsearch -exact $ladder $size]
        set next [lindex $ladder [expr {min($at + 2, [llength $ladder] - 1)}]]
        set bigger [[ord::get_db] findMaster BUFx${next}_ASAP7_75t_$vt]
        if {$bigger eq "NULL" || [$bigger getName] eq $master} continue
        $inst swapMaster $bigger
        incr sized
    }
}
puts "flow: $stage_name sized up $sized drivers over a slew or load limit"
