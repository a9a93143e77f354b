source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl

# The port budgets count from the mean clock arrival, which the SDC finds only once the tree
# is built. The SDC is read again here, and the timing repair of the stock step runs after it.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
check_supplies
check_constraints
