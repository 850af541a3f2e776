# Draw a stage as a picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, pins and the straps; hide the rails, which would cover the cells
set options {}
foreach layer {M1 M2 M3 V1 V2 V3 V4} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
puts "picture: [file tail $::env(PICTURE_PNG)]"
