source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] timing.tcl]

# A stage report times func and bist, so scan_en stays low from open_stage_report until the
# level's report_stage takes the case off again.
proc open_stage_report {file stage} {
  set_case_analysis 0 [get_ports scan_en]
  set out [open $file w]

  puts $out "$stage, func mode (ps)"
  puts $out [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  return $out
}

# standard cells with their area in um2, SLVT cells and hold buffers by name
proc stage_cells {hold_pattern} {
  set cells 0
  set area 0.0
  set slvt 0
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp $hold_pattern [$inst getName]]} {
      incr hold
    }
  }
  return [list $cells $area $slvt $hold]
}

proc close_stage_report {out file} {
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
}

# Each corner reads the extracted wires on its own, since one read_spef for both leaves the
# fast corner a few ps off. They come before the SDC, which picks its reference register on
# them.
proc report_routed {sdc} {
  set build [file normalize $::env(WORK_HOME)]
  set ::env(SIGNOFF_MODE) func
  read_db $::env(RESULTS_DIR)/6_final.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$::env(FLOW_VARIANT) eq "eco"} {
    report_stage $build/eco_report.txt "eco on the routed database"
  } else {
    report_stage $build/route_report.txt "detailed route"
  }
}

proc report_placed_timing {file} {
  report_worst_slack -max > $file
  report_worst_slack -min >> $file
  report_wns >> $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 10 -format end >> $file
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file

  # register to register
  set from [all_registers -clock_pins]
  set to [all_registers -data_pins]
  report_checks -path_delay max -from $from -to $to -group_path_count 10 -format end >> $file
  report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file

  report_checks -path_delay min -group_path_count 10 -format end >> $file
}

# free area is the core less the macros and their keep-outs
proc report_utilization {file halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  set kept_out 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    set width [expr {min([microns [$box xMax]] + $halo, [microns [$core xMax]])
      - max([microns [$box xMin]] - $halo, [microns [$core xMin]])}]
    set height [expr {min([microns [$box yMax]] + $halo, [microns [$core yMax]])
      - max([microns [$box yMin]] - $halo, [microns [$core yMin]])}]
    set kept_out [expr {$kept_out + $width * $height}]
  }
  set cell_area [standard_cell_area]
  set free [expr {$core_area - $kept_out}]

  set out [open $file w]
  puts $out [format "core          %9.1f um2" $core_area]
  puts $out [format "macros        %9.1f um2" $macro_area]
  puts $out [format "kept out      %9.1f um2 (macros and %.1f um halos)" $kept_out $halo]
  puts $out [format "cells         %9.1f um2 in %d instances" $cell_area \
    [expr {[llength [$block getInsts]] - [llength [instances_of_type BLOCK]]}]]
  puts $out [format "core utilization  %5.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
  puts $out [format "free utilization  %5.1f %%" [expr {100 * $cell_area / $free}]]
  close $out
}

proc instances_of_type {type} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq $type} {
      lappend found $inst
    }
  }
  return $found
}

proc save_layout {file} {
  save_image -resolution 0.05 $file
}
