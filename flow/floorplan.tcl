# Die, rows, macros, pins and taps

source flow/setup.tcl
read_verilog $::env(NETLIST)
link_design afu
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Core and die
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Macros
# Fakeram pins all sit on the west edge. Pairs are mirrored so that both pin edges face one channel.
set channel $::env(MACRO_CHANNEL)
set pair_gap $::env(MACRO_PAIR_GAP)
set edge_gap $::env(MACRO_EDGE_GAP)

proc place_pair {left right x y channel} {
    set width [ord::dbu_to_microns [[$left getMaster] getWidth]]
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY
    place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $channel}] $y] -orientation R0
}

# FIFO, bank 0 along the north edge and bank 1 along the south edge, centred in x
# A FIFO pair's channel takes the pins of both macros, about 520 each, and every wire to them leaves
# through its two ends, so it is wider than the SA table's.
set fifo_channel $::env(FIFO_CHANNEL)
set fifo [macros_of fakeram7_64x256]
set fifo_master [[lindex $fifo 0] getMaster]
set fifo_width [ord::dbu_to_microns [$fifo_master getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]
set pair_width [expr {2 * $fifo_width + $fifo_channel}]
set fifo_left [expr {($core_left + $core_right - 2 * $pair_width - $pair_gap) / 2}]
# place_macro moves a macro onto the pin tracks, by up to half a track, so the north row starts a
# little below the core's top edge.
set north_slack 0.1
set rows [list [expr {$core_top - $fifo_height - $north_slack}] $core_bottom]
foreach bank {0 1} y $rows {
    set macros [lrange $fifo [expr {4 * $bank}] [expr {4 * $bank + 3}]]
    place_pair [lindex $macros 0] [lindex $macros 1] $fifo_left $y $fifo_channel
    place_pair [lindex $macros 2] [lindex $macros 3] [expr {$fifo_left + $pair_width + $pair_gap}] $y $fifo_channel
}

# SA table, upright at the east end of the north row
set table [macros_of fakeram_256x128]
set table_master [[lindex $table 0] getMaster]
set table_width [ord::dbu_to_microns [$table_master getWidth]]
set table_height [ord::dbu_to_microns [$table_master getHeight]]
set table_left [expr {$core_right - $edge_gap - 2 * $table_width - $channel}]
place_pair [lindex $table 0] [lindex $table 1] $table_left [expr {$core_top - $table_height - $north_slack}] $channel

# Descriptor queue at the west end of the north row, pins towards the FIFO
set descriptor [lindex [macros_of fakeram7_128x64] 0]
set descriptor_height [ord::dbu_to_microns [[$descriptor getMaster] getHeight]]
place_macro -macro_name [$descriptor getName] -orientation MY \
    -location [list [expr {$core_left + $edge_gap}] [expr {$core_top - $descriptor_height - $north_slack}]]

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pins
set die_width [expr {$core_width + 2 * $margin}]
set fifo_right [expr {$fifo_left + 2 * $pair_width + $pair_gap}]
set_io_pin_constraint -pin_names [get_ports ing_*] -region left:*
set_io_pin_constraint -pin_names [get_ports egr_*] -region right:*
set_io_pin_constraint -region bottom:$margin-[expr {$fifo_left - 2}] \
    -pin_names [get_ports {clk_* rst_* scan_*}]
set_io_pin_constraint -region bottom:[expr {$fifo_right + 2}]-[expr {$die_width - $margin}] \
    -pin_names [get_ports csr_*]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance $margin \
    -group_pins {clk_core clk_csr clk_test0 clk_test1 clk_test2 clk_test3}

# Stream pins alternate M4 and M6 up each side edge, in the order that place_pins found.
set die_right [[[ord::get_db_block] getDieArea] xMax]
foreach side {left right} {
    set edge_pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set box [$bterm getBBox]
        if {($side eq "left" && [$box xMin] == 0) || ($side eq "right" && [$box xMax] == $die_right)} {
            lappend edge_pins [list [$box yCenter] [$bterm getName] [ord::dbu_to_microns [$box xCenter]]]
        }
    }
    set index 0
    foreach pin [lsort -integer -index 0 $edge_pins] {
        lassign $pin y name x
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        place_pin -pin_name $name -layer $layer -location [list $x [ord::dbu_to_microns $y]] -force_to_die_boundary
        incr index
    }
}

# Pins of a released layout
# From release 2.0 the pins stand where release 1.3 put them, so that the block drops into the same
# place at the top level. place_pins above still runs, since the edges and layers follow from it, and
# every signal pin is then moved onto its place, layer and size in PIN_DEF.
if {[info exists ::env(PIN_DEF)] && $::env(PIN_DEF) ne ""} {
    set def_file [open $::env(PIN_DEF)]
    set pin_name ""
    set moved 0
    set in_pins 0
    while {[gets $def_file line] >= 0} {
        if {[string match "PINS *" $line]} { set in_pins 1 }
        if {!$in_pins} continue
        if {[string match "END PINS*" $line]} break
        if {[regexp {^\s+- (\S+) .*USE SIGNAL} $line -> name]} {
            set pin_name [string map {\\ ""} $name]
        } elseif {[regexp {^\s+- } $line]} {
            set pin_name ""
        } elseif {$pin_name ne "" && [regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
            set pin_size [list [ord::dbu_to_microns [expr {$x2 - $x1}]] [ord::dbu_to_microns [expr {$y2 - $y1}]]]
        } elseif {$pin_name ne "" && [regexp {(PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
            set location [list [ord::dbu_to_microns [expr {$x + ($x1 + $x2) / 2}]] [ord::dbu_to_microns [expr {$y + ($y1 + $y2) / 2}]]]
            place_pin -pin_name $pin_name -layer $layer -location $location -pin_size $pin_size
            incr moved
            set pin_name ""
        }
    }
    close $def_file
    set signal_pins [llength [lsearch -all -inline -not -regexp [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
    if {$moved != $signal_pins} {
        error "floorplan: $moved pins placed from $::env(PIN_DEF), the design has $signal_pins signal pins"
    }
    puts "floorplan: $moved pins placed as in $::env(PIN_DEF)"
}

# Taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

save_stage floorplan
