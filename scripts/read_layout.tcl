# Read an afu database, or a DEF such as the one handed to sign-off after the kit's LEFs

proc read_layout {path} {
    if {[file extension $path] ne ".def"} { return [read_db $path] }
    set lef_dir $::env(PLATFORM_DIR)/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    foreach macro {fakeram7_64x256 fakeram_256x128 fakeram7_128x64} { read_lef $lef_dir/$macro.lef }
    read_def $path
}
