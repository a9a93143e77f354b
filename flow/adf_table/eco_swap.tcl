source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl

# the final database of the ECO with the extraction of its final report
load_design 6_final.odb 6_final.sdc
eco_read_extraction $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

eco_swap_close
