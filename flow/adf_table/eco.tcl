source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl

lassign [find_sdc_file $::env(ECO_SOURCE).odb] stage sdc
load_design $::env(ECO_SOURCE).odb [file tail $sdc]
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
