# release 1.0's recipe, all three corners in one session and one reference register for all
set mode $::env(HANDOFF_MODE)

source $::env(PLATFORM_TCL)
define_corners SS TT FF
set views {SS slow TT typical FF fast}
foreach {corner cells} {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} {
  foreach lib [concat $::env($cells) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $::env(HANDOFF_TABLE_VIEWS)/adf_table_[dict get $views $corner].lib] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_TOP)/6_final.odb
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(HANDOFF_TOP)/6_final.spef
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $::env(FAULT_SDC)
