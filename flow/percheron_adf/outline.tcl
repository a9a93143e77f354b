source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/top.tcl

set row_height 0.27
set site_width 0.054
set margin 1.08

lassign $::env(TOP_OUTLINE) die_width die_height
set core_width [snap_down [expr {$die_width - 2 * $margin}] $site_width]
set core_height [snap_down [expr {$die_height - 2 * $margin}] $row_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height $core_width $core_height]
