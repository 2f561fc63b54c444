# Picture of a slice layout from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, and of the grid only the M6 straps
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -width 640 {*}$hidden \
    -display_option {"Instances/Physical/*" false} \
    -display_option {"Misc/Instances/Names" false} \
    -display_option {"Misc/Instances/Pins" false} \
    -display_option {"Misc/Instances/Blockages" false} \
    $::env(PICTURE)
