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
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.2}]

if {[info exists ::env(IMAGE_VIEW)] && $::env(IMAGE_VIEW) eq "floorplan"} {
    # Floorplan view, drawn through the display controls of a GUI session without a window.
    # Colours are #RRGGBBAA.
    set pins [file rootname $image]_pins.png
    gui::show {
        # Cells and macros
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Instances/StdCells/*" visible true
        gui::set_display_controls "Instances/Macro" visible true

        # The fakerams are covered by obstructions on M1 to M4, and nothing else is drawn on M3
        # once signal wires are off, so M3 alone fills the macros without hiding the mesh.
        gui::set_display_controls "Misc/Instances/Blockages" visible true
        gui::set_display_controls "Layers/M3" visible true
        gui::set_display_controls "Layers/M3" color "#70d040ff"

        # Supply mesh
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
        gui::set_display_controls "Shape Types/Special Routing/Segments" visible true
        foreach layer {M8 M9} {
            gui::set_display_controls "Layers/$layer" visible true
            gui::set_display_controls "Layers/$layer" color "#4080ff48"
        }
        save_image -resolution $resolution $image

        # Pin markers
        # A marker shows only with its layer and net type, which would also draw the M5 and M6
        # straps and a marker on every M9 supply strap. The signal pins go into a picture of
        # their own, for the picture tool to lay over the floorplan.
        gui::set_display_controls "*" visible false
        gui::set_display_controls "Shape Types/Pins" visible true
        gui::set_display_controls "Shape Types/Pin Names" visible true
        foreach type {Signal Clock Reset Scan "Tie off"} {
            gui::set_display_controls "Nets/$type" visible true
        }
        foreach layer {M4 M5 M6} {
            gui::set_display_controls "Layers/$layer" visible true
            gui::set_display_controls "Layers/$layer" color "#ffe040ff"
        }
        save_image -resolution $resolution $pins
    } false
} else {
    # Supply straps hidden, so that the cells and macros show
    save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $image
}
