source $::env(FLOW_LIB_DIR)/scan.tcl

set block [ord::get_db_block]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

# flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
set longest [expr {($count + $chains - 1) / $chains}]
if {$longest > 250} {
  error "$count flops in $chains chains give $longest a chain, over 250"
}

# chain order
# Each chain takes a strip of the channel, west to east, and runs south along the strip's
# west half and back north along its east half, so that both ends lie near the scan pins on
# the north edge.
set by_x [lsort -integer -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $strip $half end]]
  lappend orders [lmap entry [concat $down $up] {lindex $entry 0}]
}

# port buffers stand at the flop nearest the pin, since the pins lie over a bank
proc near_pin {flops name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set nearest inf
  foreach entry $flops {
    lassign $entry inst flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [$inst getLocation]
    }
  }
  return $best
}

stitch_scan_chains $orders [list near_pin $flops]

puts "scan chains: $count flops in $chains chains, at most $longest a chain"

source [file join [file dirname [info script]] place_check.tcl]
