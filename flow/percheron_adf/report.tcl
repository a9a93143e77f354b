source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl
source $::env(FLOW_LIB_DIR)/top.tcl

# The session holds the slow corner alone, so that every slack below is the SS one.
if {$::env(CORNERS) ne "slow"} {
  error "the placement report needs CORNERS=slow, not $::env(CORNERS)"
}
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

check_placement -verbose
check_macros
check_supplies
check_constraints

set file $::env(REPORTS_DIR)/3_place_top.rpt
set report [open $file w]

# flat utilization
lassign [netlist_area $::env(TABLE_NETLIST)] table_cells table_macros
set area [flat_utilization adf_table $table_cells $table_macros]
puts $report [format "flat utilization %.1f%%: %.0f um2 of top cells, %.0f um2 of top macros,\
 %d partitions of %.0f um2 of cells and %.0f um2 of macros, core %.0f um2" \
  [expr {100 * [dict get $area utilization]}] [dict get $area top_cells] \
  [dict get $area top_macros] [dict get $area tables] $table_cells $table_macros \
  [dict get $area core]]

# timing at ss in func mode
puts $report [format "setup worst slack %s ps, tns %s ps, hold worst slack %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] \
  [sta::format_time [sta::total_negative_slack_cmd max] 1] \
  [sta::format_time [sta::worst_slack_cmd min] 1]]
close $report

# worst setup path of each interface
set tables [get_cells u_table*]
set formats [get_cells u_hit*.u_format.u_macro]
set interfaces [list \
  "hit ports" [list -from [get_ports {hit_valid* hit_action* hit_line* hit_offset*}]] \
  "hit_error ports" [list -to [get_ports hit_error*]] \
  "flit ports in" [list -from [get_ports -filter "direction == input" cfg_*]] \
  "flit ports out" [list -to [get_ports -filter "direction == output" cfg_*]] \
  "partition inputs" [list -to [get_pins -of_objects $tables -filter "direction == input"]] \
  "partition outputs" [list -from $tables] \
  "format sram inputs" [list -to [get_pins -of_objects $formats -filter "direction == input"]] \
  "format sram outputs" [list -from $formats] \
  "operand ports" [list -to [get_ports op_*]]]
foreach {label selection} $interfaces {
  set report [open $file a]
  puts $report "\nworst path, $label"
  close $report
  report_checks -path_delay max {*}$selection -format end >> $file
}

report_checks -path_delay max -group_path_count 20 -format end >> $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $file
report_checks -path_delay min -group_path_count 5 -format end >> $file

gui::show "source [file join [file dirname [info script]] picture.tcl]; save_picture 3_place.png" false
