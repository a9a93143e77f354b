source $::env(FLOW_LIB_DIR)/reports.tcl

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

# timing, cells and clock figures of a stage
proc report_stage {file stage} {
  set out [open_stage_report $file $stage]
  lassign [stage_cells {^hold\d+$}] cells area slvt hold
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

  close_stage_report $out $file
  unset_case_analysis [get_ports scan_en]
}
