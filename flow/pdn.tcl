# Power grid: M1/M2 rails, M5/M6 straps over the macros, M7 straps, M8/M9 mesh under the bumps

source flow/setup.tcl
load_stage $::env(OUT_DIR)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.25
add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.25
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs the vias above M6 tighter than the via spacing rules allow, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The fakerams have their supplies as M4 rails, which the M5 straps pick up. The grid's halo is half
# the rows' keep-out, so the straps still reach the first rail beside each macro.
set grid_halo [expr {$::env(MACRO_HALO) / 2.0}]

# The SA banks and the descriptor queue are 16.72 um wide and draw two to three times the current
# density of the logic, so their M5 straps are twice as dense. The offset keeps the last strap on
# the M4 rails, which end 48 nm inside the macro's edge.
define_pdn_grid -name macro_narrow -voltage_domains CORE -macro -cells {fakeram_256x128} \
    -halo [lrepeat 4 $grid_halo]
add_pdn_stripe -grid macro_narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.2
add_pdn_stripe -grid macro_narrow -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid macro_narrow -layers {M4 M5}
add_pdn_connect -grid macro_narrow -layers {M5 M6}
add_pdn_connect -grid macro_narrow -layers {M6 M7} -cut_pitch {0.34 0.08}

# The descriptor queue takes 5 mW on 361 um2 in sign-off's drop analysis, 2.4 times the density of
# an SA bank, and its node sat 4 to 6 mV above the cells beside it. M6 at half the pitch halves the
# run of the thin M5 straps from its M4 rails.
define_pdn_grid -name macro_descriptor -voltage_domains CORE -macro -cells {fakeram7_128x64} \
    -halo [lrepeat 4 $grid_halo]
add_pdn_stripe -grid macro_descriptor -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.2
add_pdn_stripe -grid macro_descriptor -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid macro_descriptor -layers {M4 M5}
add_pdn_connect -grid macro_descriptor -layers {M5 M6}
add_pdn_connect -grid macro_descriptor -layers {M6 M7} -cut_pitch {0.34 0.08}

foreach {name orients} {upright {R0 R180 MX MY} turned {R90 R270 MXR90 MYR90}} {
    define_pdn_grid -name macro_$name -voltage_domains CORE -macro -orient $orients \
        -halo [lrepeat 4 $grid_halo] -default
    add_pdn_stripe -grid macro_$name -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid macro_$name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid macro_$name -layers {M4 M5}
    add_pdn_connect -grid macro_$name -layers {M5 M6}
    add_pdn_connect -grid macro_$name -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
