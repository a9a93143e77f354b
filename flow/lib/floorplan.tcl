proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return [lsort -command compare_names $found]
}

proc pin_layer {mterm} {
  return [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# ports by name prefix, each bus in bit order
proc ports_by_prefix {prefixes} {
  set found {}
  foreach prefix $prefixes {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match "${prefix}*" $name] && [$bterm getSigType] eq "SIGNAL"} {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        lappend names [list $base [expr {$bit eq "" ? 0 : $bit}] $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $names]] {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

# spread pins west to east over [from, to] of the north or south edge, one vertical track each
proc place_edge_pins {pins edge layer_name from to} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set pitch [lindex [$grid getGridPatternX 0] 2]
  set width [microns [$layer getWidth]]
  set length 0.24
  set die [$block getDieArea]
  set y [expr {$edge eq "north" ? [microns [$die yMax]] - $length / 2 : [microns [$die yMin]] + $length / 2}]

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
    set x [microns [expr {$origin + $track * $pitch}]]
    place_pin -pin_name $pin -layer $layer_name -location [list $x $y] -pin_size [list $width $length]
    incr index
  }
}

# place a macro at (x, y) um, then shift it towards the given side (up, down, left or right)
# by less than a pitch so that its signal pins sit on the tracks of their layer
proc place_macro_on_tracks {inst x y orientation toward} {
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  $inst setOrient $orientation
  $inst setLocation $x $y

  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set layer [[[ord::get_db] getTech] findLayer [pin_layer [$iterm getMTerm]]]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set box [$iterm getBBox]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin lines step
    set position [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$grid getGridPatternX 0] origin lines step
    set position [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set offset [expr {($position - $origin) % $step}]
  set move [expr {$toward in {up right} ? ($step - $offset) % $step : -$offset}]
  if {$toward in {up down}} {
    incr y $move
  } else {
    incr x $move
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
