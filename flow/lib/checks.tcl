source [file join [file dirname [info script]] floorplan.tcl]

proc on_grid {dbu grid} {
  return [expr {$dbu % $grid == 0}]
}

# coordinate on a track of the layer
proc on_track {layer direction dbu} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  set count [expr {$direction eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set i 0} {$i < $count} {incr i} {
    if {$direction eq "x"} {
      lassign [$grid getGridPatternX $i] origin lines step
    } else {
      lassign [$grid getGridPatternY $i] origin lines step
    }
    set offset [expr {$dbu - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}

# centre of a pin shape across the routing direction
proc track_position {layer box} {
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [list y [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list x [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    lassign [$inst getOrigin] x y
    if {![on_grid $x $grid] || ![on_grid $y $grid]} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      set layer [[[ord::get_db] getTech] findLayer [pin_layer $mterm]]
      lassign [track_position $layer [$iterm getBBox]] direction position
      if {![on_track $layer $direction $position]} {
        lappend faults "$name/[$mterm getName] is off the [$layer getName] tracks"
      }
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $faults]} {
    error "macro check failed:\n  [join [lrange $faults 0 19] "\n  "]"
  }
  puts "macro check: [llength $macros] macros legal"
}

proc check_pins {} {
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    incr count
    set placed 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set placed 1
        lassign [track_position [$box getTechLayer] $box] direction position
        if {![on_track [$box getTechLayer] $direction $position]
            || ![on_grid [$box xMin] $grid] || ![on_grid [$box yMin] $grid]} {
          lappend faults "[$bterm getName] is off the grid or the tracks"
        }
      }
    }
    if {!$placed} {
      lappend faults "[$bterm getName] is not placed"
    }
  }
  if {[llength $faults]} {
    error "pin check failed:\n  [join [lrange $faults 0 19] "\n  "]"
  }
  puts "pin check: $count pins on the tracks"
}

proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked timing"
  }
}

# until the cells are legalized, check_power_grid can only judge the grid itself
# (-floorplanning), since unplaced cells miss the rails
proc check_supplies {{legalized 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set options [expr {$legalized ? "" : "-floorplanning"}]
    if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
      lappend faults "[$net getName]: $message"
    }
  }

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set vias [supply_vias [$iterm getNet] [$inst getBBox] [pin_layer [$iterm getMTerm]]]
      if {$vias == 0} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
      }
    }
  }

  if {[llength $faults]} {
    error "supply check failed:\n  [join [lrange $faults 0 19] "\n  "]"
  }
  puts "supply check: every supply pin connected"
}

# vias inside the area with the given lower layer
proc supply_vias {net area layer} {
  set count 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne $layer} {
        continue
      }
      if {[$sbox xMin] >= [$area xMin] && [$sbox xMax] <= [$area xMax]
          && [$sbox yMin] >= [$area yMin] && [$sbox yMax] <= [$area yMax]} {
        incr count
      }
    }
  }
  return $count
}
