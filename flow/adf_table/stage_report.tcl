source $::env(FLOW_LIB_DIR)/floorplan.tcl

proc sram_clock_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] \
    -filter "lib_pin_name == clk"]
}

proc sram_input_pins {} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] \
      -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend found $pin
    }
  }
  return $found
}

# clock pins of the registers that launch into the SRAM inputs
proc sram_drivers {} {
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set found {}
  foreach pin [get_fanin -to [sram_input_pins] -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      lappend found [dict get $clock_pins $name]
    }
  }
  return $found
}

# rising clock arrival at a pin in ps, midway between early and late
proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# timing, cells and clock figures of a stage, with scan_en held low as in func and bist
proc report_stage {file stage} {
  set scan_en [get_ports scan_en]
  set_case_analysis 0 $scan_en
  set out [open $file w]

  puts $out "$stage, func mode (ps)"
  puts $out [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    puts $out [format "%-6s %10.1f %10.1f %10.1f %10.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }

  set cells 0
  set slvt 0
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr hold
    }
  }
  puts $out ""
  puts $out [format "cells %d, SLVT %d (%.1f %%), hold buffers %d" $cells $slvt \
    [expr {100.0 * $slvt / $cells}] $hold]

  if {[info exists ::clock_tree_built] && $::clock_tree_built && [namespace exists ::clock_arrival]} {
    set drivers [sram_drivers]
    puts $out ""
    puts $out "clock arrival (ps) at the SRAM clock pins against the [llength $drivers] registers that drive the SRAM inputs"
    puts $out [format "%-20s %8s %8s %8s" pin corner arrival lead]
    foreach corner {slow fast} {
      set mean [mean_arrival $drivers $corner]
      puts $out [format "%-20s %8s %8.1f" "driving registers" $corner $mean]
      foreach pin [sram_clock_pins] {
        set arrival [clock_arrival $pin $corner]
        puts $out [format "%-20s %8s %8.1f %8.1f" [get_full_name $pin] $corner $arrival \
          [expr {$mean - $arrival}]]
      }
    }
    puts $out ""
    close $out
    report_clock_skew -setup >> $file
    report_clock_latency >> $file
    set out [open $file a]
  }

  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -format end >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  unset_case_analysis $scan_en
}
