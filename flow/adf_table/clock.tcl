source $::env(FLOW_LIB_DIR)/checks.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set build [file normalize $::env(WORK_HOME)]

# propagated clocks, and the measuring procedures that come with the SDC
time_built_tree $::env(ADF_SDC_FILE)

# tree nets
# every net from the clock port through buffers and inverters short of the clock gates,
# with the number of inversions on the way
set root [[$block findBTerm clk] getNet]
set tree [list [list $root 0]]
set queue $tree
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inversions
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
      continue
    }
    # the tree builder's dummy loads drive nothing
    set next [[$inst getFirstOutput] getNet]
    if {$next eq "NULL"} {
      continue
    }
    set entry [list $next [expr {$inversions + [string match INV* $master]}]]
    lappend tree $entry
    lappend queue $entry
  }
}

# wide leaves
# The tree builder hangs the sparse ungated registers straight on the leaves of its H-tree,
# and a leaf whose sinks lie 60 um apart reached 75 ps of clock slew at TT after routing,
# over the 60 ps that sign-off allows. Sinks more than 30 um from their leaf buffer move to
# a copy of that buffer at their centre, fed from the same net, so their depth stays equal.
set reach [ord::microns_to_dbu 30]
set clones 0
foreach entry $tree {
  set net [lindex $entry 0]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set leaf [$driver getInst]
  lassign [$driver getAvgXY] ok driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      lappend far [list $iterm $x $y]
    }
  }
  if {![llength $far]} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far]))}]
  set clone [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_far"]
  set clone_net [odb::dbNet_create $block "[$net getName]_far"]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$leaf findITerm A] getNet]
  [$clone findITerm Y] connect $clone_net
  foreach sink $far {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  incr clones
  puts "wide leaf: [llength $far] sinks of [$net getName] moved to [$clone getName]"
}
if {$clones} {
  estimate_parasitics -placement
}

# late clock for port-fed gates
# cfg_wvalid and cfg_whigh reach the enables of the write buffer's clock gates straight from
# the ports. A gate takes its clock about 155 ps ahead of the registers and needs 65 ps of
# setup, which left its check within 10 ps of failing at SS. Buffers in front of the clock
# pin of each gate with less than 40 ps, at most three, move it and its registers later.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [$inst getName]
  set clock_pin [$inst findITerm CLK]
  for {set added 0} {$added < 3} {incr added} {
    set slack [get_property [get_pins $gate/ENA] slack_max]
    if {$slack eq "INF" || $slack >= 40} {
      break
    }
    lassign [$clock_pin getAvgXY] ok x y
    set name "[string map {/ _} $gate]_delay_$added"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$clock_pin getNet] getName]] \
      -load_pins [get_pins $gate/CLK] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    puts [format "gate delay: %s had %.1f ps, now a buffer more" $gate $slack]
  }
}

# early taps for the banks
# The SRAM inputs need 50 ps of hold, and their clock pins run about 70 ps ahead of the
# registers that drive them so that hold repair has little to add. Each bank gets a buffer
# fed from the upright tree net that brings its clock pin nearest that lead at SS and the
# same share of the insertion delay at FF, where hold binds. The buffer stands at the net's
# nearest pin and drives the wire to the bank itself, which keeps the load off the tree.
set lead 70.0
set drivers [sram_drivers]
set slow_mean [mean_arrival $drivers slow]
set fast_mean [mean_arrival $drivers fast]
set target [expr {$slow_mean - $lead}]
set fast_target [expr {$fast_mean - $lead * $fast_mean / $slow_mean}]
set buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set index 0
foreach pin [sram_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  set tap [odb::dbInst_create $block $buffer "sram_clock_buffer_$index"]
  set tap_net [odb::dbNet_create $block "sram_clock_$index"]
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net

  # rank the nets by their own arrival plus about 20 ps for the buffer and 0.25 ps a um of wire
  set ranked {}
  foreach entry $tree {
    lassign $entry net inversions
    if {$inversions % 2} {
      continue
    }
    set driver [$net getFirstOutput]
    set arrival 0.0
    if {$driver ne "NULL"} {
      set driver_pin [get_pins -quiet [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {$driver_pin eq ""} {
        continue
      }
      set arrival [clock_arrival $driver_pin slow]
    }
    set nearest inf
    foreach load [$net getITerms] {
      if {[$load getInst] eq $tap} {
        continue
      }
      lassign [$load getAvgXY] ok load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set place [list $load_x $load_y]
      }
    }
    lappend ranked [list [expr {$arrival + 20 + 0.25 * [ord::dbu_to_microns $nearest]}] $net $place]
  }

  # Six guesses are tried on the timer, and their mean miss corrects the guesses for six more.
  set best {}
  set best_error inf
  set tried {}
  set offset 0.0
  foreach round {1 2} {
    set order [lsort -real -index 0 [lmap entry $ranked {
      list [expr {abs([lindex $entry 0] + $offset - $target)}] {*}[lrange $entry 1 2] [lindex $entry 0]
    }]]
    set misses {}
    set count 0
    foreach entry $order {
      lassign $entry rank net place guess
      if {$count == 6} {
        break
      }
      if {$net in $tried} {
        continue
      }
      lappend tried $net
      incr count
      $tap setLocation {*}$place
      [$tap findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [clock_arrival $pin slow]
      lappend misses [expr {$arrival - $guess}]
      set error [expr {abs($arrival - $target) + abs([clock_arrival $pin fast] - $fast_target)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $net $place]
      }
      [$tap findITerm A] disconnect
    }
    set offset [expr {[tcl::mathop::+ {*}$misses] / double([llength $misses])}]
  }
  lassign $best net place
  $tap setLocation {*}$place
  [$tap findITerm A] connect $net

  # repair would otherwise take the tap for a buffer on a data path
  global_connect
  $tap setDoNotTouch 1
  $tap_net setDoNotTouch 1
  puts [format "sram clock: [get_full_name $pin] on [$net getName], %.1f ps from the targets at SS and FF" $best_error]
  incr index
}

# budgets
# The port delays count from the mean clock arrival, which exists only once the tree is
# built, so the SDC is read again before the repair that SKIP_CTS_REPAIR_TIMING held back.
# Reading it after the taps also renews the timer's clock network, which otherwise keeps
# the last bank unclocked through repair.
read_sdc $::env(ADF_SDC_FILE)
estimate_parasitics -placement

# repair
report_stage $build/cts_before_repair.txt "clock tree before repair"
repair_timing_helper
detailed_placement
check_placement -verbose
check_constraints

estimate_parasitics -placement
report_stage $build/cts_report.txt "clock tree"
