source $::env(FLOW_LIB_DIR)/checks.tcl

# the port delays count from the mean clock arrival, which exists only once the tree is
# built, so the SDC is read again before the repair that SKIP_CTS_REPAIR_TIMING held back
set ::clock_tree_built 1
read_sdc $::env(ADF_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
check_constraints
