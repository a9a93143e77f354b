source $::env(FLOW_LIB_DIR)/floorplan.tcl

set block [ord::get_db_block]
set chains $::env(TOP_CHAINS)
set max_length 250
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# partition row
set row_south inf
set row_north -inf
foreach inst [instances_of adf_table] {
  set box [$inst getBBox]
  set row_south [expr {min($row_south, [$box yMin])}]
  set row_north [expr {max($row_north, [$box yMax])}]
}

# flops by strip
# Only the top's own flops are stitched here. The partitions keep their chains on their own
# scan ports, so no chain of this level crosses a partition edge.
set north {}
set south {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y - $row_north > $row_south - $y} {
    lappend north [list $inst $x $y]
  } else {
    lappend south [list $inst $x $y]
  }
}
set count [expr {[llength $north] + [llength $south]}]

# bands
# Each strip gets chains in proportion to its flops. A chain takes a band of its strip by
# height and runs west to east, from its scan_in pin on the west edge to its scan_out pin
# on the east edge. The south bands take the lowest chain numbers, whose pins are the
# southernmost of the scan pins.
set south_chains [expr {max(1, min($chains - 1, round(double($chains) * [llength $south] / $count)))}]
set north_chains [expr {$chains - $south_chains}]
set orders {}
foreach strip [list $south $north] bands [list $south_chains $north_chains] {
  set by_y [lsort -integer -index 2 $strip]
  set size [llength $by_y]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $size / $bands}]
    set last [expr {($band + 1) * $size / $bands - 1}]
    set order [lsort -integer -index 1 [lrange $by_y $first $last]]
    lappend orders [lmap entry $order {lindex $entry 0}]
  }
}

set longest 0
foreach order $orders {
  set longest [expr {max($longest, [llength $order])}]
}
if {$longest > $max_length} {
  error "a chain of $longest flops, over $max_length"
}

proc pin_location {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# stitching
# Every link runs from QN to SI, so the chain inverts at each flop. A buffer beside each
# pin joins scan_in to the first flop and the last flop to scan_out, whose tie cell goes.
set out [open [file normalize $::env(WORK_HOME)]/scan_chains.txt w]
puts $out "# chain position flop inverted"
puts $out "# inverted 1: the flop holds the complement of the bit shifted in at scan_in."
puts $out "# scan_out gives the complement of the last flop, since every link is QN to SI."
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set input [$block findNet "scan_in\[$chain\]"]
  set output [$block findNet "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "no net on scan_in\[$chain\] or scan_out\[$chain\]"
  }

  foreach iterm [$output getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  if {[llength [$input getITerms]]} {
    error "scan_in\[$chain\] already has a load"
  }

  set first [lindex $order 0]
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  set in_net [odb::dbNet_create $block "scan_in_net_$chain"]
  [$in_buffer findITerm A] connect $input
  [$in_buffer findITerm Y] connect $in_net
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $in_net
  $in_buffer setLocation {*}[pin_location "scan_in\[$chain\]"]
  $in_buffer setPlacementStatus PLACED

  set previous $first
  foreach flop [lrange $order 1 end] {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [[$previous findITerm QN] getNet]
    set previous $flop
  }

  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect [[$previous findITerm QN] getNet]
  [$out_buffer findITerm Y] connect $output
  $out_buffer setLocation {*}[pin_location "scan_out\[$chain\]"]
  $out_buffer setPlacementStatus PLACED

  set strip [expr {$chain < $south_chains ? "south" : "north"}]
  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order] flops, $strip strip"
  set position 0
  foreach flop $order {
    puts $out "$chain $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
    incr position
  }
}
close $out

puts "scan chains: $count flops of the top in $chains chains ($south_chains in the south strip),\
 at most $longest a chain"
