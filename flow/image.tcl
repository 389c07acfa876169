# Picture of the placed design

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(OUT_DIR)/placed.def
# Supply straps hidden, so that the cells and macros show
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(OUT_DIR)/placed.png
