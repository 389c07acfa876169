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
report_scenes

# Repair on global routes
global_route -start_incremental
unset_dont_use *_SL
set_dont_use $never_used
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [concat $never_used {*_SL}]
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
