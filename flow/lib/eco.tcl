# Nets of the block by name with their pins and the pins' positions, so that the nets whose
# pins change or move in an edit can be found afterwards.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
        [$inst getOrient] [[$inst getMaster] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc changed_nets {before} {
  set changed {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed [[ord::get_db_block] findNet $name]
    }
  }
  return $changed
}

# setup, hold and electrical figures of both corners, one line each
proc eco_figures {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  puts [format "eco %s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The extraction of the routed block, read for each corner before the SDC, because the SDC
# chooses the register at the mean clock arrival that its port budgets count from, and a
# choice made on unannotated wires was 19 ps late at FF after extraction (run C1, whose top
# ECO then saw +4.6 ps of hold at cfg_in_data where sign-off found -14.4).
proc eco_read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# routed database and its extraction, with the clocks as built
proc eco_load {sdc} {
  load_design 6_final.odb 6_final.sdc
  eco_read_extraction $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $sdc
}

# checks and the database of the round, for the final report and the swaps
proc eco_write {} {
  check_macros
  check_supplies
  check_constraints
  file mkdir $::env(ECO_RESULTS)
  write_db $::env(ECO_RESULTS)/6_1_fill.odb
  write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
}

# An ECO round on the routed database with the extracted wires read, in three steps: eco_begin
# opens the incremental global route, eco_repair repairs, and eco_finish legalizes, routes and
# fills. Every cell that is already placed and keeps its master stays
# where it is, so that only new and resized cells are legalized, and the nets whose pins
# changed or moved are routed again globally before the block is routed again in detail.
proc eco_begin {} {
  eco_figures before

  set block [ord::get_db_block]
  set ::eco_nets [net_signatures]
  remove_fillers
  set ::eco_masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  global_route -start_incremental
}

proc eco_repair {} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
  repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) \
    -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
}

# Hold repair can leave a few endpoints below its margin (RSZ-0064, the hit capture of table 0
# at -8.6 ps at FF in a trial of C1's top with its setup slack at +122.9 ps). Each such
# endpoint gets buffers in front of its pin, at most four, while its setup slack stays 15 ps
# above the ECO's setup margin, about one buffer's delay at SS. At the hit capture a buffer
# moves 10 ps of hold slack at FF and 17 ps of setup slack at SS.
proc eco_mend_hold {} {
  set margin $::env(ECO_HOLD_SLACK_MARGIN)
  set limit [expr {$::env(ECO_SETUP_SLACK_MARGIN) + 15.0}]
  set endpoints {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if {$name ni $endpoints} {
        lappend endpoints $name
      }
    }
  }

  foreach name $endpoints {
    set pin [get_pins $name]
    set count 0
    while {$count < 4 && [get_property $pin slack_min] < $margin && \
        [get_property $pin slack_max] > $limit} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $location \
        -buffer_name hold_mend_${::eco_mend_index}_buffer -net_name hold_mend_$::eco_mend_index
      incr ::eco_mend_index
      incr count
    }
    puts [format "eco hold: %s behind %d buffers, hold %.1f ps, setup %.1f ps" $name $count \
      [get_property $pin slack_min] [get_property $pin slack_max]]
  }
}
set ::eco_mend_index 0

proc eco_finish {} {
  set block [ord::get_db_block]

  # a resized cell stays free, since its new master may overlap a neighbour
  set fixed {}
  dict for {name master} $::eco_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      lappend fixed $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  set changed [changed_nets $::eco_nets]
  global_route -end_incremental
  puts "eco: [llength $changed] nets changed"

  # Detailed routing on top of the old wires stopped on pins of untouched nets that it found
  # no access to (DRT-1231, run R9), so every signal and clock wire goes and the whole block is
  # routed again on its guides.
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  eco_figures "after repair, estimated on the changed nets"

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 \
    -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    error "eco: antenna violations remain after three repairs"
  }
  if {![design_is_routed -verbose]} {
    error "eco: the design has unrouted nets"
  }
  set violations 0
  if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
    set input [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
  }
  if {$violations} {
    error "eco: detailed routing left $violations violations"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Setup paths that still miss after the round's extraction get the faster threshold flavour
# of their cells. A flavour keeps the footprint and the pins, so the routing and its
# extraction stand and no second routing is needed. Cells on paths with less than 20 ps of
# hold stay as they are, and a pass that leaves hold below zero and more than 1 ps worse than
# before is taken back.
proc eco_swap_threshold {} {
  set target $::env(ECO_SWAP_MARGIN)
  set hold_before [eco_worst_hold]
  set count 0
  for {set pass 0} {$pass < 50} {incr pass} {
    # The paths are read to the end before any other query, since a query of hold or a
    # change of cell frees the timer's paths.
    set pins {}
    foreach path [find_timing_paths -path_delay max -slack_max $target -group_path_count 20 \
        -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
          lappend pins [get_full_name $pin]
        }
      }
    }

    set swapped {}
    foreach name [lsort -unique $pins] {
      set pin [get_pins $name]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [get_property $pin slack_min] < 20.0} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem] && [llength [get_lib_cells -quiet */${stem}SL]]} {
        dict set swapped [get_full_name $inst] [list $master ${stem}SL]
      }
    }
    dict for {name masters} $swapped {
      replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 1]] 0]
    }
    if {![dict size $swapped]} {
      break
    }
    set hold [eco_worst_hold]
    if {$hold < 0.0 && $hold < $hold_before - 1.0} {
      dict for {name masters} $swapped {
        replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex $masters 0]] 0]
      }
      puts [format "eco threshold: pass %d taken back, hold would be %.1f ps" $pass $hold]
      break
    }
    incr count [dict size $swapped]
  }
  puts [format "eco threshold: %d cells swapped to SLVT, setup %.1f ps, hold %.1f ps" $count \
    [sta::worst_slack -max] [eco_worst_hold]]
}

proc eco_worst_hold {} {
  set worst inf
  foreach corner $::env(CORNERS) {
    set worst [expr {min($worst, [sta::worst_slack -corner $corner -min])}]
  }
  return $worst
}

# worst setup and hold slack over both corners, in ps
proc eco_worst {} {
  set worst inf
  foreach corner $::env(CORNERS) {
    foreach kind {-max -min} {
      set worst [expr {min($worst, [sta::worst_slack -corner $corner $kind])}]
    }
  }
  return $worst
}

# One round. Routing the block again moves paths that no repair touched by up to about 35 ps
# (the partition's rotator went from +22.8 ps estimated to -11.1 ps extracted, run C1), and
# what the extraction then shows is mended by swaps of threshold flavour in a session of its
# own on the final database (eco_swap_close). The routing session extracts nothing, since a
# database written after extract_parasitics in the session had thousands of spacing and
# minimum area errors that detailed routing had not reported (runs P11, R10 and C2).
proc eco_close {{edits {}}} {
  eco_begin
  if {$edits ne ""} {
    uplevel #0 $edits
  }
  eco_repair
  eco_mend_hold
  eco_finish
}

# Threshold swaps on the final database and its extraction, read before the SDC, and the
# database, DEF and netlist written again for the GDS (a trial of C1's partition went from
# -8.0 ps to +22.3 ps with 12 cells).
proc eco_swap_close {{after {}}} {
  eco_figures "routed, extracted"
  eco_swap_threshold
  if {$after ne ""} {
    uplevel #0 $after
  }
  eco_figures "after the threshold swaps"
  if {[eco_worst] < 0.0} {
    puts "eco: timing still misses"
  }

  write_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}
