# ==============================================================================
# picture.tcl : layout picture from the routed DEF
# ==============================================================================

set lef_dir $env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram_256x128} {
    read_lef $lef_dir/$macro.lef
}
read_def $env(PICTURE_DEF)

# Wires would hide the cells, so the picture holds the cells, the macros and
# the M8 and M9 supply mesh. It is 900 pixels wide because at 640 the
# renderer left out the cells, which are then under a pixel high.
set hidden {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
                 Nets/Signal Instances/Physical/* Blockages/Routing Misc/Instances/Names
                 Misc/Instances/Pins} {
    lappend hidden -display_option [list $control false]
}
save_image -width 900 {*}$hidden $env(PICTURE_OUT)
