# Picture of a stage's DEF, drawn by OpenROAD without a window
set platform $::env(TOP_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(TOP_PICTURE_DEF)

# Cells and slices over the signal layers, with the supply nets left out
# At 900 pixels a cell is smaller than a pixel, so the placed top is drawn with its placement density.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Instances/Pin Names} false}]
if {[info exists ::env(TOP_PICTURE_HEAT)] && $::env(TOP_PICTURE_HEAT) ne ""} {
    lappend options -display_option [list "Heat Maps/$::env(TOP_PICTURE_HEAT)" true]
}
save_image -width 900 {*}$options $::env(TOP_PICTURE_PNG)
