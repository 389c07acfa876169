# Setup and hold at the slow corner in one mode, on the placed design with ideal clocks

source flow/setup.tcl
load_stage $::env(OUT_DIR)/placed.odb
estimate_parasitics -placement
set mode $::env(MODE)

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
puts [format "mode %-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $mode \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
