set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set cells [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set view [dict get {SS slow TT typical FF fast} $corner]

source [file join [file dirname [info script]] timing_view.tcl]

# one corner a session
# at_mean_arrival writes the register nearest the mean of every corner loaded, and sign-off
# picks it again in each of its one-corner runs. The register differs between corners, so
# every corner gets its own file.
source $::env(PLATFORM_TCL)
foreach lib [concat $::env($cells) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(HANDOFF_TABLE_VIEWS)/adf_table_$view.lib] {
  read_liberty [timing_view $lib]
}
read_db $::env(HANDOFF_TOP)/6_final.odb
read_spef $::env(HANDOFF_TOP)/6_final.spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

report_worst_slack -max
report_worst_slack -min
write_sdc -no_timestamp $::env(HANDOFF_DIR)/percheron_adf_${mode}_$corner.sdc
