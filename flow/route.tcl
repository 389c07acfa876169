# Global and detailed routing, fill

set ::clock_tree_built 1
source flow/setup.tcl
load_stage $::env(OUT_DIR)/cts.odb
set_wire_rc -clock -layer M5

# Layers
# Signals stay on M2 to M7 and reach the M1 pins from M2. M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)

global_route -congestion_report_file $::env(OUT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when
# it is read. Picked on wires of no length, with the database, it came 31 ps ahead of sign-off's pick,
# so the files are read again on the global routes.
read_constraints
estimate_parasitics -global_routing
report_scenes

# Repair on global routes
global_route -start_incremental
unset_dont_use *_SL
set_dont_use $never_used
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN)
set_dont_use [concat $never_used {*_SL}]
# Limits after hold repair, as in cts.tcl. Slews on global routes read lower than on the extracted
# wires, so a tenth of each limit is kept. The clock tree moves the root gates away from the scan_en
# buffers that feed their SE pins, so scan_en is set free again for this call, as in repair.tcl, and
# the files are read again after it.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
repair_hold -hold_margin -1 -setup_margin $::env(HOLD_SETUP_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes

# Antennas
# ASAP7's LEF has no antenna rules, so this finds nothing, but it is kept for a kit that has them.
repair_antennas

detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -verbose 1

# Fill and supplies
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

save_stage route
