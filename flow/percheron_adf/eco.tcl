source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl

load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE).sdc
estimate_parasitics -placement
source $::env(ECO_EDITS)

detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies
check_constraints
write_db $::env(RESULTS_DIR)/$::env(ECO_RESULT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_RESULT).sdc
