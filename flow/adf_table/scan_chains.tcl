set block [ord::get_db_block]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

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
proc near_pin {name flops} {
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

# stitching
# Every link is QN to SI, so a chain inverts at each flop. A buffer takes each scan_in port
# to the first flop and each last flop to its scan_out port, in place of the tie cell that
# held the port low.
set out [open [file normalize $::env(WORK_HOME)]/scan_chains.txt w]
puts $out "# chain position flop inverted"
puts $out "# inverted 1: the flop captures the complement of the bit that entered at scan_in."
puts $out "# scan_out gives the complement of the last flop, since every link is QN to SI."
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set input [$block findNet "scan_in\[$chain\]"]
  set output [$block findNet "scan_out\[$chain\]"]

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
  $in_buffer setLocation {*}[near_pin "scan_in\[$chain\]" $flops]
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
  $out_buffer setLocation {*}[near_pin "scan_out\[$chain\]" $flops]
  $out_buffer setPlacementStatus PLACED

  puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order] flops"
  set position 0
  foreach flop $order {
    puts $out "$chain $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
    incr position
  }
}
close $out

puts "scan chains: $count flops in $chains chains, at most $longest a chain"

source [file join [file dirname [info script]] place_check.tcl]
