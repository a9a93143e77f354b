source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl

# the final database of the ECO with the extraction of its final report
eco_load $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

eco_swap_close
