source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set build [file normalize $::env(WORK_HOME)]
set ::env(SIGNOFF_MODE) func

# each corner reads the extracted wires on its own, since one read_spef for both leaves the
# fast corner a few ps off. They come before the SDC, which picks its reference register on them
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {$::env(FLOW_VARIANT) eq "eco"} {
  report_stage $build/eco_report.txt "eco on the routed database"
} else {
  report_stage $build/route_report.txt "detailed route"
}
