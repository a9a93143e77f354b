source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl
source [file join [file dirname [info script]] stage_report.tcl]

# the final database of the ECO with the extraction of its final report
eco_load $::env(TOP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# A port register more than 40 ps behind the mean after the round's extraction gets the SLVT
# flavour of the buffers above it, leaf first and three levels at most. A flavour keeps the
# footprint and the routing. Moving such registers up the tree (run R10, and a trial of C1's
# top) gave them long wires and up to 112 ps of clock slew. The swaps are taken back if hold
# comes out below zero and more than 1 ps worse than before.
proc speed_late_port_clocks {} {
  set hold_before [eco_worst_hold]
  set registers [register_clock_pins]
  set mean [mean_arrival $registers slow]
  set swapped {}
  foreach pin [port_register_pins] {
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    if {$offset <= 40.0} {
      continue
    }
    set was $offset
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 3 && $offset > 40.0} {incr level} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */${stem}SL] 0]
        dict set swapped [$driver getName] $master
        set mean [mean_arrival $registers slow]
        set offset [expr {[clock_arrival $pin slow] - $mean}]
      }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    puts [format "port clock: %s %+.1f ps from the mean at SS, was %+.1f" [get_full_name $pin] \
      $offset $was]
  }

  set hold [eco_worst_hold]
  if {$hold < 0.0 && $hold < $hold_before - 1.0} {
    dict for {name master} $swapped {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
    puts [format "port clock: swaps taken back, hold would be %.1f ps" $hold]
  }
}

eco_swap_close speed_late_port_clocks
