source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl

# The port buffers and the repair buffers of this stage join no supply net until
# global_connect runs again.
global_connect
check_supplies
