# scan flops
# SDFH has SE and SI beside the pins of DFFHQN, so swapMaster refuses it. Each flop is created
# again under its own name with D, CLK and QN on their nets and SE on scan_en. Until the chains
# are stitched after global placement, SI takes the flop's own QN, which keeps check_setup
# clean and puts no pull on the placer. Without a drive every flop keeps its own.
proc swap_scan_flops {drive qn_suffix} {
  set block [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  if {$scan_en eq "NULL"} {
    error "no scan_en net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> flop_drive flavour]} {
      continue
    }
    if {$drive ne ""} {
      set flop_drive $drive
    }
    set master [[ord::get_db] findMaster SDFHx${flop_drive}_ASAP7_75t_$flavour]
    set flop_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${flop_name}.dff"
    set flop [odb::dbInst_create $block $master $flop_name]
    odb::dbInst_destroy $inst
    if {[dict get $nets QN] eq "NULL"} {
      dict set nets QN [odb::dbNet_create $block "${flop_name}${qn_suffix}"]
    }
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
  }
  return $swapped
}

# stitching
# Every link runs from QN to SI, so a chain inverts at each flop. A buffer takes each scan_in
# port to the first flop of its chain and the last flop to its scan_out port, in place of the
# tie cell that held the port low. The level gives each chain's flops in order, the command
# that finds a port buffer's location from the port name, and a note for each chain's line.
proc stitch_scan_chains {orders locate {notes {}}} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set out [open [file normalize $::env(WORK_HOME)]/scan_chains.txt w]
  puts $out "# chain position flop inverted"
  puts $out "# inverted 1: the flop holds the complement of the bit shifted in at scan_in."
  puts $out "# scan_out gives the complement of the last flop, since every link is QN to SI."
  for {set chain 0} {$chain < [llength $orders]} {incr chain} {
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
    $in_buffer setLocation {*}[{*}$locate "scan_in\[$chain\]"]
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
    $out_buffer setLocation {*}[{*}$locate "scan_out\[$chain\]"]
    $out_buffer setPlacementStatus PLACED

    puts $out "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order] flops[lindex $notes $chain]"
    set position 0
    foreach flop $order {
      puts $out "$chain $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
      incr position
    }
  }
  close $out
}
