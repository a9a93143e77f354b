source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

set block [ord::get_db_block]
set chains $::env(TOP_CHAINS)
set max_length 250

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

set notes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend notes [expr {$chain < $south_chains ? ", south strip" : ", north strip"}]
}
stitch_scan_chains $orders pin_location $notes

puts "scan chains: $count flops of the top in $chains chains ($south_chains in the south strip),\
 at most $longest a chain"
