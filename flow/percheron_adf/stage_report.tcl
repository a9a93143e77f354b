source $::env(FLOW_LIB_DIR)/reports.tcl

set ::macro_masters {adf_table fakeregfile_128x64}

# clock pins of the top's own registers, without macros and clock gates
proc register_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_property [get_cells -of_objects $pin] ref_name]
    if {$name ni $::macro_masters && ![string match ICG* $name]} {
      lappend found $pin
    }
  }
  return $found
}

# registers that launch to an output port or capture from an input port, other than the clock
# and scan_en, which is constant in every mode that sign-off times at the full rate
proc port_register_pins {} {
  set names {}
  foreach pin [register_clock_pins] {
    dict set names [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set found {}
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  foreach pin [concat \
      [get_fanout -from $inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $names $inst]} {
      dict set found $inst [dict get $names $inst]
    }
  }
  return [dict values $found]
}

proc format_clock_pins {} {
  return [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] \
    -filter "lib_pin_name == rclk"]
}

# clock pins of the registers that drive the inputs of one format SRAM
proc format_drivers {sram} {
  set names {}
  foreach pin [register_clock_pins] {
    dict set names [get_full_name $pin] $pin
  }
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  set found {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $names $name]} {
      lappend found [dict get $names $name]
    }
  }
  return $found
}

# Insertion delay of the partition from the clock_tree_path arcs of the Liberty view read
# for the corner, midway between its fastest and slowest register.
proc table_insertion {corner} {
  set key [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  set view [lsearch -inline -glob $::env($key) */adf_table_*.lib]
  if {$view eq ""} {
    error "no adf_table view among the $corner libraries"
  }
  set text [read [set input [open $view]]]
  close $input
  set times {}
  foreach kind {min max} {
    set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "$view has no ${kind}_clock_tree_path"
    }
    lappend times $value
  }
  if {[lindex $times 0] <= 0.0} {
    error "$view has an ideal clock, and the top's tree needs the insertion of a built partition tree"
  }
  return $times
}

# Mean clock arrival of the partition's registers after its clock pin, for a rising slew at
# the pin, from the table that the partition's view session measured on its routed layout
# and wrote beside the view for the corner.
proc table_arrival {corner {slew 0.0}} {
  set file [lsearch -inline -glob $::env(TABLE_ARRIVALS) *_$corner.arrival]
  if {$file eq "" || ![file exists $file]} {
    error "no adf_table arrival file for the $corner corner among $::env(TABLE_ARRIVALS)"
  }
  set stream [open $file]
  set points {}
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 0]]
        || ![string is double -strict [lindex $line 1]]} {
      close $stream
      error "$file has a line '$line' that is not a slew and an arrival"
    }
    lappend points $line
  }
  close $stream
  if {[llength $points] < 2 || [lindex $points 0 1] <= 0.0} {
    error "$file gives no arrival of a built partition tree"
  }
  lassign [lindex $points 0] slew_below arrival_below
  foreach point [lrange $points 1 end] {
    lassign $point slew_above arrival_above
    if {$slew <= $slew_above} {
      break
    }
    set slew_below $slew_above
    set arrival_below $arrival_above
  }
  set fraction [expr {($slew - $slew_below) / ($slew_above - $slew_below)}]
  return [expr {$arrival_below + $fraction * ($arrival_above - $arrival_below)}]
}

# rising slew at a pin in ps, the largest of the slow corner or the smallest of the fast one
proc pin_slew {pin corner} {
  set property [dict get {slow slew_max_rise fast slew_min_rise} $corner]
  return [get_property $pin $property]
}

# Mean arrival of the partitions' registers against the mean of the top's registers, at SS
# and FF, from each partition pin's arrival and the partition's own arrival at that pin's slew.
proc partition_lateness {} {
  set late {slow 0.0 fast 0.0}
  set tables [instances_of adf_table]
  foreach corner {slow fast} {
    set mean [mean_arrival [register_clock_pins] $corner]
    foreach inst $tables {
      set pin [get_pins [$inst getName]/clk]
      set slew [pin_slew $pin $corner]
      set registers [expr {[clock_arrival $pin $corner] + [table_arrival $corner $slew]}]
      puts [format "%s registers at %.1f ps at %s, %+.1f ps from the mean, slew %.1f ps at the pin" \
        [$inst getName] $registers $corner [expr {$registers - $mean}] $slew]
      dict set late $corner [expr {[dict get $late $corner] + ($registers - $mean) / [llength $tables]}]
    }
  }
  puts [format "partition registers late by %.1f ps at SS and %.1f ps at FF on average" \
    [dict get $late slow] [dict get $late fast]]
  return $late
}

# timing, cells and clock figures of a stage
proc report_stage {file stage} {
  set out [open_stage_report $file $stage]
  lassign [stage_cells {^hold}] cells area slvt hold
  puts $out ""
  puts $out [format "cells %d (%.0f um2), SLVT %d (%.1f %%), hold buffers %d" $cells $area $slvt \
    [expr {100.0 * $slvt / $cells}] $hold]

  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set registers [register_clock_pins]
    set port_registers [port_register_pins]
    set period [get_property [get_clocks clk] period]
    puts $out ""
    puts $out "clock arrival (ps), midway between early and late"
    puts $out [format "%-34s %6s %8s %8s %8s" point corner arrival "to mean" limit]
    foreach corner {slow fast} {
      set mean [mean_arrival $registers $corner]
      puts $out [format "%-34s %6s %8.1f" "mean of [llength $registers] registers" $corner $mean]
      set early inf
      set late -inf
      foreach pin $port_registers {
        set arrival [clock_arrival $pin $corner]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
      }
      set off [expr {max($late - $mean, $mean - $early)}]
      puts $out [format "%-34s %6s %8s %8.1f %8.1f" \
        "[llength $port_registers] port registers, farthest" $corner "" $off [expr {0.05 * $period}]]
      foreach pin [format_clock_pins] {
        set sram [get_cells -of_objects $pin]
        set drivers [mean_arrival [format_drivers $sram] $corner]
        set arrival [clock_arrival $pin $corner]
        puts $out [format "%-34s %6s %8.1f %8.1f   %.1f ahead of its drivers" \
          [get_full_name $pin] $corner $arrival [expr {$arrival - $mean}] [expr {$drivers - $arrival}]]
      }
      lassign [table_insertion $corner] fastest slowest
      foreach pin [get_pins -of_objects [get_cells -filter "ref_name == adf_table" u_table*] \
          -filter "lib_pin_name == clk"] {
        set slew [pin_slew $pin $corner]
        set insertion [table_arrival $corner $slew]
        set arrival [expr {[clock_arrival $pin $corner] + $insertion}]
        puts $out [format "%-34s %6s %8.1f %8.1f   pin %.1f (slew %.1f), then %.1f, range %.1f to %.1f" \
          "[get_full_name $pin] registers" $corner $arrival [expr {$arrival - $mean}] \
          [expr {$arrival - $insertion}] $slew $insertion $fastest $slowest]
      }
    }
    puts $out ""
    close $out
    report_clock_skew -setup >> $file
    set out [open $file a]
  }

  close_stage_report $out $file
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $file
  report_checks -path_delay min -corner fast -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 >> $file
  unset_case_analysis [get_ports scan_en]
}
