# Picture of a cluster top stage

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

# Show macros, pins and, once placed, a map of cell density, and leave out
# the supply nets, whose mesh on M8 and M9 would cover the die
proc draw {} {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible $::env(PICTURE_DENSITY)
    save_image -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}] $::env(PICTURE_PNG)
}
gui::show draw false
puts "picture: [file tail $::env(PICTURE_PNG)]"
