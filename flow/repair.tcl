# Electrical and setup repair, then legal placement

source flow/setup.tcl
load_stage $::env(OUT_DIR)/global.odb

estimate_parasitics -placement
repair_design

# SLVT from here on, for timing only
unset_dont_use *_SL
set_dont_use $never_used
repair_timing -setup -setup_margin 0 -repair_tns 100
set_dont_use [concat $never_used {*_SL}]

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage placed
write_def $::env(OUT_DIR)/placed.def
write_verilog $::env(OUT_DIR)/placed.v
