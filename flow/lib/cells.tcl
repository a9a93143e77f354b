yosys -import

set top $::env(DESIGN_NAME)
set report [file normalize $::env(WORK_HOME)]/cells.txt
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  read_liberty -lib $lib
  lappend liberty_args -liberty $lib
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
hierarchy -top $top
tee -q -o $report.stat stat -top $top {*}$liberty_args

# hierarchical synthesis gives every instance its own module (unit$path), so the local
# counts of those modules add up per unit
set input [open $report.stat]
set module ""
set units {}
set cells_of {}
set area_of {}
while {[gets $input line] >= 0} {
  if {[regexp {^=== (\S+) ===$} $line -> module]} {
    set unit [lindex [split $module \$] 0]
    if {![dict exists $units $unit]} {
      dict set cells_of $unit 0
      dict set area_of $unit 0.0
    }
    dict incr units $unit
    continue
  }
  if {$module ne "" && [regexp {^\s+(\d+)\s+\S+ cells$} $line -> cells]} {
    dict incr cells_of $unit $cells
  }
  if {[regexp {^\s+Chip area for module '\\(\S+)': (\S+)$} $line -> name area]} {
    dict set area_of $unit [expr {[dict get $area_of $unit] + $area}]
    set module ""
  }
}
close $input

set out [open $report w]
puts $out [format "%-18s %9s %8s %11s" unit instances cells "area (um2)"]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  set cells [dict get $cells_of $unit]
  set area [dict get $area_of $unit]
  puts $out [format "%-18s %9d %8d %11.1f" $unit [dict get $units $unit] $cells $area]
  incr total_cells $cells
  set total_area [expr {$total_area + $area}]
}
puts $out [format "%-18s %9s %8d %11.1f" total "" $total_cells $total_area]
puts $out "\nadf_table counts its own cells only, and adf_action_ram is the SRAM macro.\n"
set input [open $report.stat]
puts $out [read $input]
close $input
close $out
file delete $report.stat
