source $::env(FLOW_LIB_DIR)/checks.tcl

check_supplies
