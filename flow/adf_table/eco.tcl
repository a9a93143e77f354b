source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl

# The routed database is repaired against the flow mode of the SDC, the superset of func, bist
# and shift at the full rate, with the clock tree as built and the wires as extracted, which are read before the SDC.
load_design 6_final.odb 6_final.sdc
eco_read_extraction $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

eco_close

check_macros
check_supplies
check_constraints
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
