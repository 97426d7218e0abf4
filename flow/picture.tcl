# ===========================================================================
# picture.tcl : image of a stage's DEF
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)

# Supply wiring would hide the cells, so it is left out.
set options {}
foreach group {Nets/Power Nets/Ground} {
    lappend options -display_option [list $group false]
}
save_image -width 1200 {*}$options $::env(PICTURE_FILE)
