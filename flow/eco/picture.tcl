# Picture of the ECO'd top with the new cells marked

source flow/bct_cluster/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$sram_master.lef
read_lef $partition_lef
read_def $::env(PICTURE_DEF)

# Read the names of the added cells from the stage's record
set record [open $::env(PICTURE_CHANGES)]
set added {}
foreach line [split [read $record] "\n"] {
    if {[regexp {^added [0-9]+: (.*)$} $line -> names]} {
        set added $names
    }
}
close $record
if {![llength $added]} { error "picture: no added cells in $::env(PICTURE_CHANGES)" }

# Mark the added cells and their nets, over the die and around the cells
proc draw {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    set block [ord::get_db_block]
    set box {}
    foreach name $::added {
        set inst [$block findInst $name]
        gui::highlight_inst $name 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                gui::highlight_net [$net getName] 1
            }
        }
        set cell [$inst getBBox]
        if {![llength $box]} {
            set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
        }
    }
    gui::fit
    save_image -width 460 $::env(PICTURE_PNG)
    set micron [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    set margin [expr {10 * $micron}]
    save_image -area [list [expr {($x0 - $margin) / double($micron)}] [expr {($y0 - $margin) / double($micron)}] \
        [expr {($x1 + $margin) / double($micron)}] [expr {($y1 + $margin) / double($micron)}]] \
        -width 360 $::env(PICTURE_ZOOM_PNG)
}
gui::show draw false
puts "picture: [file tail $::env(PICTURE_PNG)] and [file tail $::env(PICTURE_ZOOM_PNG)], [llength $added] added cells marked"
