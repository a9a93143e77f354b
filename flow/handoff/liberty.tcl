set corner $::env(HANDOFF_CORNER)
set table_netlist $::env(HANDOFF_TABLE)/6_final.v
set top_netlist $::env(HANDOFF_TOP)/6_final.v
set table_spef $::env(HANDOFF_TABLE)/6_final.spef
set top_spef $::env(HANDOFF_TOP)/6_final.spef
set spef_copies $::env(HANDOFF_WORK)
set scripts [file normalize [file join [file dirname [info script]] ../../scripts]]

proc fail {text} {
  error "percheron_adf_$::corner.lib: $text"
}

# no port drivers or loads
# write_timing_model folds the clock driver into every arc, which hides hold misses at the
# chip, and it keeps the output loads in the arrivals under its load tables, so the chip's
# own load would count twice. The top SDC sets both unconditionally, so they are dropped
# from a copy.
set top_sdc [file normalize [file join [file dirname [info script]] ../sdc/percheron_adf.sdc]]
set file [open $top_sdc]
set lines [split [read $file] \n]
close $file
set kept $lines
foreach command {set_driving_cell set_load} {
  set left [lsearch -all -inline -not -regexp $kept "^\\s*$command\\s"]
  if {[llength $kept] - [llength $left] != 1} {
    error "expected one $command in $top_sdc, found [expr {[llength $kept] - [llength $left]}]"
  }
  set kept $left
}
set sdc $::env(HANDOFF_WORK)/percheron_adf_unloaded_$corner.sdc
set file [open $sdc w]
puts -nonewline $file [join $kept \n]
close $file

# both levels flat, as flat timing reads them
set ::env(SIGNOFF_MODE) func
source $scripts/flat_read.tcl

report_worst_slack -max
report_worst_slack -min
report_clock_latency -include_internal_latency
write_timing_model -library_name percheron_adf_$corner -cell_name percheron_adf \
  $::env(HANDOFF_DIR)/percheron_adf_$corner.lib
