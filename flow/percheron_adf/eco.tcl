source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl
source [file join [file dirname [info script]] stage_report.tcl]

# The routed database is repaired against the flow mode of the SDC, the superset of func, bist
# and shift at the full rate, with the clock tree as built and the wires as extracted, which are read before the SDC.
eco_load $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] route_setup.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# port registers ahead of the mean
# The tree is balanced on estimated wires, and a few small leaves that span a strip came out
# of extraction up to 75 ps ahead of the mean arrival (run R9), beyond the 5% of the period
# that the port budgets allow. Each port register more than 30 ps ahead at SS gets buffers in
# front of its clock pin, at most four, until it is within 30 ps. The new nets are timed
# without their wires until the round is extracted.
set ::port_clock_index 0
proc align_port_clocks {} {
  set mean [mean_arrival [register_clock_pins] slow]
  foreach pin [port_register_pins] {
    set name [get_full_name $pin]
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    set count 0
    while {$offset < -30.0 && $count < 4} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -location [list [microns $x] [microns $y]] -buffer_name port_clock_${::port_clock_index}_buffer \
        -net_name port_clock_$::port_clock_index
      incr ::port_clock_index
      incr count
      set offset [expr {[clock_arrival $pin slow] - $mean}]
    }
    if {$count} {
      puts [format "port clock: %s behind %d buffers, %+.1f ps from the mean at SS" $name $count $offset]
    }
  }
}

# partition clocks after extraction
# The clock stage aligns the partitions' registers with the top's mean on estimated wires,
# and extraction moved them by up to 50 ps: in trial R13 the partitions came 27.4 ps after the
# top's mean at SS, in trial T3 10 to 51 ps ahead of it. The lateness is measured before any
# edit, on the extracted wires. A BUFx4 there adds 34 to 42 ps at SS (trial T3), so a buffer
# goes in only where the lateness exceeds half of 35 ps. While the partitions are late on
# average by more, each delay chain of the clock stage gets a BUFx4 in front of its first
# buffer, at most four. Then each partition still ahead by more gets BUFx4 cells in front of
# its clock tap, at most three. A new buffer's input net loses its extraction once its load
# moves, so the lateness is not measured again: each buffer counts by its own delay, from
# its input pin to the pin it now drives, and its new net is a few um long.
set ::clock_delay_index 0
proc delay_in_front {pin_name} {
  set load [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [[$load getInst] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $pin_name] \
    -location [list [microns $x] [microns $y]] \
    -buffer_name clock_delay_${::clock_delay_index}_buffer -net_name clock_delay_$::clock_delay_index
  incr ::clock_delay_index
  set buffer [[[$load getNet] getFirstOutput] getInst]
  set input [get_pins [$buffer getName]/A]
  return [expr {[clock_arrival [get_pins $pin_name] slow] - [clock_arrival $input slow]}]
}

# the tap that drives a partition's clock pin, directly or through wire buffers
proc table_tap {inst} {
  set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  for {set depth 0} {$depth < 4 && ![string match table_clock_*_buffer [$driver getName]]} {incr depth} {
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set driver [[[$input getNet] getFirstOutput] getInst]
  }
  if {![string match table_clock_*_buffer [$driver getName]]} {
    error "[$inst getName] has no clock tap of the clock stage"
  }
  return [$driver getName]
}

proc align_partition_clocks {} {
  partition_lateness
  set mean [mean_arrival [register_clock_pins] slow]
  set ahead {}
  foreach inst [instances_of adf_table] {
    set pin [get_pins [$inst getName]/clk]
    dict set ahead [$inst getName] \
      [expr {$mean - [clock_arrival $pin slow] - [table_arrival slow [pin_slew $pin slow]]}]
  }
  set late [expr {-[tcl::mathop::+ {*}[dict values $ahead]] / [dict size $ahead]}]

  set firsts [lmap cell [get_cells -quiet register_delay_*_1] {get_full_name $cell}]
  set held 0.0
  set step 35.0
  for {set count 0} {[llength $firsts] && $count < 4 && $late - $held > $step / 2} {incr count} {
    set steps [lmap name $firsts {delay_in_front $name/A}]
    set step [lindex $steps 0]
    set held [expr {$held + $step}]
    puts [format "register tree delay: one more buffer on each chain, %.1f ps at SS" $step]
  }

  dict for {name early} $ahead {
    set early [expr {$early + $held}]
    set tap [table_tap [[ord::get_db_block] findInst $name]]
    set step 35.0
    for {set count 0} {$count < 3 && $early > $step / 2} {incr count} {
      set step [delay_in_front $tap/A]
      set early [expr {$early - $step}]
      puts [format "partition pin delay: %s one buffer later by %.1f ps at SS" $name $step]
    }
    puts [format "partition clock: %s registers %+.1f ps from the top's mean at SS, by the buffers' delays" \
      $name [expr {-$early}]]
  }
}

proc eco_edits {} {
  align_partition_clocks
  align_port_clocks
}

eco_close eco_edits
eco_write
