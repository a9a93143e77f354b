set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set run $::env(HANDOFF_SIGNOFF)
set name percheron_adf_${mode}_$corner.sdc
set cells [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set view [dict get {SS slow TT typical FF fast} $corner]

# sign-off's figures
set file [open $run/report.json]
set report [read $file]
close $file
foreach side {setup hold} {
  set figure ${side}_slack_${mode}_${corner}_ns
  if {![regexp "\"$figure\":\\s*(-?\[0-9.\]+(?:\[eE\]\[-+\]?\[0-9\]+)?)" $report -> value]} {
    error "$run/report.json gives no $figure"
  }
  dict set expected $side [expr {$value * 1e3}]
}

source [file join [file dirname [info script]] timing_view.tcl]

# the layout and extraction that sign-off timed, the partitions by their views
foreach lib [concat $::env($cells) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $::env(HANDOFF_TABLE_VIEWS)/adf_table_$view.lib] {
  read_liberty [timing_view $lib]
}
read_db $run/layout/final.odb

# The file is read ahead of the parasitics, because the timer keeps the reduced model of
# each net from the first timing and a later set_load would not reach it.
read_sdc $::env(HANDOFF_DIR)/$name
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $run/parasitics/$corner.spef

# worst slacks against sign-off's
set faults 0
set line "SDC $mode $corner"
foreach {side delay} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "$name times no $side path at $corner"
  }
  set end [get_full_name [get_property [lindex $ends 0] endpoint]]
  set target [dict get $expected $side]
  append line [format "  %s %+.2f ps (sign-off %+.2f)" $side $worst $target]
  if {abs($worst - $target) > 1.0} {
    puts [format "fault: %s gives a worst %s slack of %+.1f ps at %s (at %s), sign-off %+.1f ps" \
      $name $side $worst $corner $end $target]
    incr faults
  }
}
puts $line

if {$faults} {
  error "HANDOFF FAIL: $name, $faults faults"
}
