# A routed database on the parasitics that flow/extract.tcl wrote, for the ECO and its test case

set ::clock_tree_built 1
source flow/setup.tcl
read_db $::env(ROUTED_DB)
keep_port_buffers
read_constraints
source $platform/setRC.tcl
read_spef $::env(ROUTED_SPEF)
# Port budgets against the mean arrival on the extracted wires, as in final.tcl
read_constraints
