# Picture of the placed design, or of the DEF in IMAGE_DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
set def [expr {[info exists ::env(IMAGE_DEF)] ? $::env(IMAGE_DEF) : "$::env(OUT_DIR)/placed.def"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$::env(OUT_DIR)/placed.png"}]
read_def $def
# Supply straps hidden, so that the cells and macros show
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $image
