source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl

# The routed database is repaired against the flow mode of the SDC, the superset of func, bist
# and shift at the full rate, with the clock tree as built and the wires as extracted, which are read before the SDC.
eco_load $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

eco_close
eco_write
