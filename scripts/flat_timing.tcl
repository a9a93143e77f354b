set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
set table_netlist $::env(TABLE_OUT)/layout/final.v
set top_netlist $::env(TOP_OUT)/layout/final.v
set table_spef $::env(TABLE_OUT)/parasitics/$corner.spef
set top_spef $::env(TOP_OUT)/parasitics/$corner.spef

proc fail {text} {
  puts "FLAT FAIL $::mode $::corner: $text"
  exit 1
}

foreach file [list $table_netlist $top_netlist $table_spef $top_spef] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# netlists, parasitics and constraints of both levels
set spef_copies [file dirname $::env(REPORT)]
set sdc flow/sdc/percheron_adf.sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
source [file join [file dirname [info script]] flat_read.tcl]

# slack
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    fail "no $check path is timed"
  }
}

set out [open $::env(REPORT) a]
puts $out [format "%-6s %-6s %9.1f %9.1f" $mode $corner $setup $hold]
close $out
if {$setup < 0 || $hold < 0} {
  fail [format "negative slack, setup %.1f ps and hold %.1f ps" $setup $hold]
}
puts [format "FLAT PASS %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
