# Picture of a slice layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, and of the metal only the layers named (the placed picture shows the M6 straps)
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    if {$layer ni $::env(PICTURE_LAYERS)} {
        lappend hidden -display_option [list "Layers/$layer" false]
    }
}
# The routed picture leaves out the supply nets, whose straps would hide the signal wires.
if {!$::env(PICTURE_SUPPLIES)} {
    lappend hidden -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden \
    -display_option {"Instances/Physical/*" false} \
    -display_option {"Misc/Instances/Names" false} \
    -display_option {"Misc/Instances/Pins" false} \
    -display_option {"Misc/Instances/Blockages" false} \
    $::env(PICTURE)
