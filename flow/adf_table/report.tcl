source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_LIB_DIR)/reports.tcl

set build [file normalize $::env(WORK_HOME)]
set ::env(SIGNOFF_MODE) func

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_placed_timing $build/place_timing.txt
report_utilization $build/place_utilization.txt [lindex $::env(MACRO_PLACE_HALO) 0]
save_layout $build/place.png
