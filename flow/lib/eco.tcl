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
    -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -verbose
}

# Hold repair can leave a few endpoints below its margin (RSZ-0064, the hit capture of table 0
# at -8.6 ps at FF in a trial of C1's top with its setup slack at +122.9 ps). Each such
# endpoint gets buffers in front of its pin, at most four, while its setup slack stays above
# the ECO's setup margin and one more buffer.
proc eco_mend_hold {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set limit [expr {$::env(ECO_SETUP_SLACK_MARGIN) + 30.0}]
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

# extraction of the routed block as the final report makes it, read for each corner
proc eco_extract {spef} {
  if {![info exists ::eco_extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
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

# One round, extracted in the session so that the log shows the slack that sign-off will
# find. Routing the block again moves paths that no repair touched by up to about 35 ps (the
# partition's rotator went from +22.8 ps estimated to -11.1 ps extracted, run C1), but a
# second round in the same session left the partition's routing with thousands of spacing
# and area errors that detailed routing had not reported (run P11), so the ECO stops after
# one round until that is understood.
proc eco_close {{edits {}}} {
  eco_begin
  if {$edits ne ""} {
    uplevel #0 $edits
  }
  eco_repair
  eco_mend_hold
  eco_finish
  eco_extract $::env(REPORTS_DIR)/eco_round_1.spef
  eco_figures "after round 1, extracted"
  if {[eco_worst] < 0.0} {
    puts "eco: timing still misses after the round"
  }
}
