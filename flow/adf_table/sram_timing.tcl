source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set build [file normalize $::env(WORK_HOME)]
set ::env(SIGNOFF_MODE) func
set corner $::env(CORNER)

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend sram_inputs $pin
  }
}
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]

# hold and setup at the SRAM inputs, and the read data cycle, with ideal clocks
set file $build/sram_timing_$corner.txt
set out [open $file w]
puts $out "== hold at SRAM inputs"
close $out
report_checks -path_delay min -to $sram_inputs -group_path_count 5 -format end >> $file

set out [open $file a]
puts $out "== setup at SRAM inputs"
close $out
report_checks -path_delay max -to $sram_inputs -group_path_count 5 -format end >> $file

set out [open $file a]
puts $out "== read data cycle"
close $out
report_checks -path_delay max -through $sram_outputs -group_path_count 5 -format end >> $file
report_checks -path_delay max -through $sram_outputs -format full_clock_expanded >> $file

# worst slack over every SRAM input
set worst_hold 1e9
set worst_setup 1e9
set failing 0
foreach pin $sram_inputs {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold ne "INF" && $hold < $worst_hold} { set worst_hold $hold }
  if {$setup ne "INF" && $setup < $worst_setup} { set worst_setup $setup }
  if {$hold ne "INF" && $hold < 0} { incr failing }
}
set out [open $file a]
puts $out [format "sram inputs %d, worst hold %.1f ps, worst setup %.1f ps, hold misses %d" \
  [llength $sram_inputs] $worst_hold $worst_setup $failing]
close $out
