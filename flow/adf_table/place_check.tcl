source $::env(FLOW_LIB_DIR)/checks.tcl

global_connect
check_macros
check_supplies 0
check_constraints
