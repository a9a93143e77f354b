proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Instances of a master by the number in their name (u_table2 gives 2), which must be 0 to
# count-1 with none missing.
proc instances_by_index {master_name pattern count} {
  set found [dict create]
  foreach inst [instances_of $master_name] {
    if {![regexp $pattern [$inst getName] -> index]} {
      error "[$inst getName] does not match $pattern"
    }
    dict set found $index $inst
  }
  for {set i 0} {$i < $count} {incr i} {
    if {![dict exists $found $i]} {
      error "no $master_name instance with index $i"
    }
  }
  if {[dict size $found] != $count} {
    error "[dict size $found] instances of $master_name, expected $count"
  }
  return $found
}

# Spread the pins evenly over the span [from, to] of the west or east edge, each on its own
# track of a horizontal layer, in the order given from south to north.
proc place_side_pins {pins edge layer_name from to} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridPatternY 0] 0]
  set pitch [lindex [$grid getGridPatternY 0] 2]
  set width [microns [$layer getWidth]]
  set length 0.24
  set die [$block getDieArea]
  set x [expr {$edge eq "west" ? [microns [$die xMin]] : [microns [$die xMax]]}]

  set count [llength $pins]
  set first [expr {int(ceil(([ord::microns_to_dbu $from] - $origin) / double($pitch)))}]
  set last [expr {int(floor(([ord::microns_to_dbu $to] - $origin) / double($pitch)))}]
  set tracks [expr {$last - $first + 1}]
  if {$tracks < $count} {
    error "$count pins do not fit on the $tracks $layer_name tracks from $from to $to"
  }

  set step [expr {double($tracks) / $count}]
  set index 0
  foreach pin $pins {
    set track [expr {$first + int(($index + 0.5) * $step)}]
    set y [microns [expr {$origin + $track * $pitch}]]
    place_pin -pin_name $pin -layer $layer_name -location [list $x $y] \
      -pin_size [list $length $width] -force_to_die_boundary
    incr index
  }
}

# Read the SDC again with the messages captured. A name that matches nothing, or a
# constraint on the wrong kind of object, is only a warning to the timer and would
# otherwise pass unnoticed.
proc check_sdc_clean {sdc} {
  if {![file readable $sdc]} {
    error "constraint check: $sdc cannot be read"
  }
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  if {$failed} {
    error "constraint check: reading $sdc failed: $message"
  }
  set faults [lsearch -all -inline -regexp [split $log "\n"] {^\[(WARNING|ERROR) STA-}]
  if {[llength $faults]} {
    set listed [join [lrange $faults 0 19] "\n  "]
    error "constraint check: $sdc gives [llength $faults] warnings:\n  $listed"
  }
  puts "constraint check: $sdc reads without a warning"
}

# The free spans beside a macro, west and east, up to the nearest macro or the core edge that
# overlaps it in y, in database units.
proc macro_gaps {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set west [$core xMin]
  set east [$core xMax]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} {
      continue
    }
    set near [$other getBBox]
    if {[$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} {
      continue
    }
    if {[$near xMax] <= [$box xMin]} {
      set west [expr {max($west, [$near xMax])}]
    } elseif {[$near xMin] >= [$box xMax]} {
      set east [expr {min($east, [$near xMin])}]
    }
  }
  return [list $west [$box xMin] [$box xMax] $east]
}

# The long edge that holds every signal pin of a macro, west or east.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    lappend sides [expr {$centre < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    error "[$inst getName] has signal pins on both long edges"
  }
  return $sides
}

# The span in front of the pins of an SRAM, from x0 to x1 in um.
proc pin_gap {inst} {
  lassign [macro_gaps $inst] west left right east
  if {[pin_edge $inst] eq "west"} {
    return [list [microns $west] [microns $left]]
  }
  return [list [microns $right] [microns $east]]
}

# Each SRAM has its signal pins on one long edge. That edge must face the wider of the two
# gaps beside the macro, and the gap must be at least min_gap wide.
proc check_sram_access {master_name min_gap} {
  set faults {}
  foreach inst [instances_of $master_name] {
    lassign [macro_gaps $inst] west left right east
    set side [pin_edge $inst]
    set west_gap [microns [expr {$left - $west}]]
    set east_gap [microns [expr {$east - $right}]]
    if {$side eq "west"} {
      set pin_gap $west_gap
      set back_gap $east_gap
    } else {
      set pin_gap $east_gap
      set back_gap $west_gap
    }
    if {$pin_gap < $back_gap} {
      lappend faults [format "%s faces its narrower gap (%.3f um against %.3f um)" \
        [$inst getName] $pin_gap $back_gap]
    }
    if {$pin_gap < $min_gap} {
      lappend faults [format "%s has %.3f um in front of its pins, less than %.3f um" \
        [$inst getName] $pin_gap $min_gap]
    }
    puts [format "sram access: %s pins %s, %.3f um in front, %.3f um behind" \
      [$inst getName] $side $pin_gap $back_gap]
  }
  if {[llength $faults]} {
    error "sram access check failed:\n  [join $faults "\n  "]"
  }
}

# No supply wire on the layer may stand in front of the pins of an SRAM, where the pin
# escapes need every track.
proc check_sram_escapes {master_name layer_name} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [instances_of $master_name] {
    lassign [pin_gap $inst] from to
    set x0 [ord::microns_to_dbu $from]
    set x1 [ord::microns_to_dbu $to]
    set box [$inst getBBox]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} {
            continue
          }
          if {[$wire xMin] < $x1 && [$wire xMax] > $x0
              && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
            lappend faults "[$net getName] $layer_name strap in front of [$inst getName]"
          }
        }
      }
    }
  }
  if {[llength $faults]} {
    error "sram escape check failed:\n  [join [lsort -unique $faults] "\n  "]"
  }
  puts "sram escape check: no $layer_name supply wire in front of a $master_name"
}

# Cell and macro area of the block in another database, such as a partition's netlist.
proc netlist_area {path} {
  if {![file readable $path]} {
    error "$path cannot be read"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $cells $macros]
}

# Utilization counted flat: the cells of both levels and every macro, over the core area.
# The hardened partitions count with their own cell and macro area, not their outline.
proc flat_utilization {table_master table_cells table_macros} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  set tables 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $table_master} {
      incr tables
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set total [expr {$cells + $macros + $tables * ($table_cells + $table_macros)}]
  return [dict create top_cells $cells top_macros $macros tables $tables \
    table_cells $table_cells table_macros $table_macros flat $total core $core_area \
    utilization [expr {$total / $core_area}]]
}
