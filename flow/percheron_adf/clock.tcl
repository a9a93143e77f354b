source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set build [file normalize $::env(WORK_HOME)]

# budgets
time_built_tree $::env(TOP_SDC)

# tree nets
# Every net from the clock port through the tree's buffers and inverters, short of the clock
# gates and the sinks, with its parity and whether it reaches a register of the top.
proc trace_tree {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm clk] getNet]
  set ::tree_parity [dict create $root 0]
  set ::tree_order [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      # the tree builder's dummy loads drive nothing
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set next [$output getNet]
      dict set ::tree_parity $next \
        [expr {[dict get $::tree_parity $net] + [string match INV* [[$inst getMaster] getName]]}]
      lappend ::tree_order $next
      lappend queue $next
    }
  }
  set ::tree_reaches {}
  foreach net [lreverse $::tree_order] {
    set reached 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|ICG)} $master]} {
        set reached 1
      } elseif {[regexp {^(BUF|INV)} $master] && [$inst getFirstOutput] ne "NULL"} {
        set next [[$inst getFirstOutput] getNet]
        if {[dict exists $::tree_reaches $next] && [dict get $::tree_reaches $next]} {
          set reached 1
        }
      }
    }
    dict set ::tree_reaches $net $reached
  }
}
trace_tree

# Hang the clock pins of one macro on a new buffer fed from the upright tree net that brings
# them nearest the target arrivals, a dict of SS and FF. The FF error counts scaled to SS. The buffer stands either at the net's nearest load,
# driving the wire to the macro, or at the macro, with the wire on the tree net. The first
# suits a partition pin, whose load is small. The second suits an SRAM, whose 50 fF of clock
# pins at the end of a long wire would cost tens of ps. Each choice is ranked by the net's
# own arrival and a rough cost of buffer and wire, and the best go to the timer.
proc hang_on_tree {inst pins targets name {tries 16} {master BUFx8_ASAP7_75t_R}} {
  set block [ord::get_db_block]

  # nets below a tree buffer would close a loop
  set skip {}
  set queue {}
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set queue [list [$output getNet]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend skip $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]
          && [$load getFirstOutput] ne "NULL" && [[$load getFirstOutput] getNet] ne "NULL"} {
        lappend queue [[$load getFirstOutput] getNet]
      }
    }
  }

  set tap [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_buffer"]
  set tap_net [odb::dbNet_create $block $name]
  $tap setPlacementStatus PLACED
  [$tap findITerm Y] connect $tap_net
  foreach pin $pins {
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $tap_net
  }
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] ok x y
  set probe [get_pins [$inst getName]/[lindex $pins 0]]

  # A buffer at a macro pin inside the partition row would be legalized into the nearer
  # strip, about 20 um away for the format SRAMs, so it is tried there from the start.
  set row_south [ord::microns_to_dbu $::row_south]
  set row_north [ord::microns_to_dbu $::row_north]
  set pin_y $y
  if {$y > $row_south && $y < $row_north} {
    if {$y - $row_south < $row_north - $y} {
      set y [expr {$row_south - [ord::microns_to_dbu 1.5]}]
    } else {
      set y [expr {$row_north + [ord::microns_to_dbu 1.5]}]
    }
  }
  set pin_wire [expr {1.0 * [microns [expr {$y - $pin_y}]]}]
  set target [dict get $targets slow]
  set scale [expr {[dict get $targets slow] / max(1.0, [dict get $targets fast])}]

  set ranked {}
  foreach net $::tree_order {
    if {[dict get $::tree_parity $net] % 2 || ![dict get $::tree_reaches $net] || $net in $skip} {
      continue
    }
    set driver [$net getFirstOutput]
    set arrival 0.0
    if {$driver ne "NULL"} {
      set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    }
    set nearest inf
    foreach load [$net getITerms] {
      if {[$load getInst] eq $tap || ![$load isInputSignal]} {
        continue
      }
      lassign [$load getAvgXY] ok load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set place [list $load_x $load_y]
      }
    }
    if {$nearest == inf} {
      continue
    }
    set far [expr {20 + 0.5 * [microns $nearest]}]
    set near [expr {25 + 0.1 * [microns $nearest] + $pin_wire}]
    lappend ranked [list [expr {abs($arrival + $far - $target)}] $net $place] \
      [list [expr {abs($arrival + $near - $target)}] $net [list $x $y]]
  }

  set best {}
  set best_error inf
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
    lassign $entry guess net place
    $tap setLocation {*}$place
    [$tap findITerm A] connect $net
    estimate_parasitics -placement
    set slow_error [expr {[clock_arrival $probe slow] - $target}]
    set fast_error [expr {[clock_arrival $probe fast] - [dict get $targets fast]}]
    # Slew over 80 ps at SS counts as error. A clock gate's setup time grows with its clock
    # slew: in trial R13 211 ps of slew at the hit capture gate of table 1 cost 95 ps.
    set slew [pin_slew $probe slow]
    set error [expr {max(abs($slow_error), $scale * abs($fast_error)) + max(0.0, $slew - 80.0)}]
    if {$error < $best_error} {
      set best_error $error
      set best [list $net $place $slow_error $fast_error]
    }
    [$tap findITerm A] disconnect
  }
  if {![llength $best]} {
    error "no tree net to feed [$inst getName]"
  }
  lassign $best net place slow_error fast_error
  $tap setLocation {*}$place
  [$tap findITerm A] connect $net
  puts [format "tree tap: %s on %s, %+.1f ps at SS and %+.1f ps at FF from the target" \
    [$inst getName] [$net getName] $slow_error $fast_error]
  return [list $slow_error $fast_error]
}

# partition row, whose band holds no standard cell
set ::row_south inf
set ::row_north -inf
foreach inst [instances_of adf_table] {
  set ::row_south [expr {min($::row_south, [microns [[$inst getBBox] yMin]])}]
  set ::row_north [expr {max($::row_north, [microns [[$inst getBBox] yMax]])}]
}

# register tree roots, the port net's loads before any tap
set ::register_roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend ::register_roots $iterm
  }
}

# partitions
# Each partition pin is clocked ahead of the mean of the top's registers by the mean arrival
# of the partition's own registers after its pin, so that both levels share one mean
# arrival, as flat timing counts it. Run C3 took the middle of the view's clock tree range
# instead, and the partitions' registers came 57 ps late at SS. The arrival after the pin is
# taken at 40 ps of slew for the choice of tap, and at the slew that the tap gives below.
set targets {}
foreach corner {slow fast} {
  dict set targets $corner \
    [expr {[mean_arrival [register_clock_pins] $corner] - [table_arrival $corner 40.0]}]
}
set index 0
foreach inst [instances_of adf_table] {
  hang_on_tree $inst {clk} $targets "table_clock_$index"
  incr index
}

# The port net runs to every tap, and only its wire buffers bring the partition pins to
# their real arrival, so the lateness is judged after them.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 120
estimate_parasitics -placement

# register tree delay
# The partition pins can be clocked no earlier than the clock port allows, which is later
# than their target when the partitions take longer to reach their registers than the top.
# Buffers in front of the roots of the top's tree then hold back every register of the top
# by the partitions' mean lateness at SS. Roots that share a net share a chain.
proc delay_register_tree {delay} {
  set block [ord::get_db_block]
  set groups {}
  foreach iterm $::register_roots {
    dict lappend groups [$iterm getNet] $iterm
  }
  puts "register tree roots: [join [lmap iterm $::register_roots {[$iterm getInst] getName}] {, }]"
  set reference_iterm [lindex $::register_roots 0]
  set reference [get_pins [[$reference_iterm getInst] getName]/[[$reference_iterm getMTerm] getName]]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set start [dict create slow [clock_arrival $reference slow] fast [clock_arrival $reference fast]]
  set chains {}
  dict for {net loads} $groups {
    lappend chains [list $net $loads]
  }
  set added {slow 0.0 fast 0.0}
  for {set count 1} {$count <= 16} {incr count} {
    set grown {}
    foreach chain $chains {
      lassign $chain net loads
      lassign [[lindex $loads 0] getAvgXY] ok x y
      # a net named as its driver breaks the SPEF node names (STA-1652)
      set name "register_delay_[llength $grown]_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      $buffer setLocation [expr {$x - $count * [$master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      foreach load $loads {
        $load disconnect
        $load connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      lappend grown [list $output $loads]
    }
    set chains $grown
    estimate_parasitics -placement
    foreach corner {slow fast} {
      dict set added $corner [expr {[clock_arrival $reference $corner] - [dict get $start $corner]}]
    }
    if {[dict get $added slow] >= $delay - [dict get $added slow] / $count / 2} {
      break
    }
  }
  puts [format "register tree held back by %d buffers on %d nets, %.1f ps at SS and %.1f ps at FF" \
    [expr {min($count, 16)}] [llength $chains] [dict get $added slow] [dict get $added fast]]
}

set late [partition_lateness]
if {[dict get $late slow] > 5.0} {
  delay_register_tree [dict get $late slow]
  trace_tree
  partition_lateness
}

# format srams
# The SRAM inputs need 50 ps of hold at every corner, so each SRAM is clocked 70 ps ahead of
# the registers that drive its inputs. One BUFx8 for both clock pins of an SRAM 36 um inside
# the partition row gave them 150 ps of slew at SS, so each pin gets a BUFx16f of its own.
foreach inst [instances_of fakeregfile_128x64] {
  set drivers [format_drivers [get_cells [$inst getName]]]
  set targets {}
  foreach corner {slow fast} {
    dict set targets $corner [expr {[mean_arrival $drivers $corner] - 70.0}]
  }
  regexp {^u_hit(\d+)} [$inst getName] -> index
  foreach pin {rclk wclk} {
    hang_on_tree $inst [list $pin] $targets "format_clock_${index}_$pin" 24 BUFx16f_ASAP7_75t_R
  }
}
estimate_parasitics -placement

# long clock wires
# One wire buffer of the tree builder drives loads 150 um apart, with 400 ps of slew at SS.
# Wires over 120 um get buffers before the leaves are judged.
repair_clock_nets -max_wire_length 120
estimate_parasitics -placement

# leaves off the mean
# The port budgets hold only for registers within 5% of the period of the mean arrival. A
# leaf of the tree whose port registers arrive over 25 ps from the mean at SS or FF is fed
# again, through a new buffer, from a net chosen as for the macros, by as much as those
# registers are off on average. Each new buffer loads the tree a little and moves the mean,
# so up to three passes run. The new buffers are BUFx16f: in trial R13 a BUFx8 gave the hit
# capture gate of table 1 116 ps of clock slew at SS, and with it 77 ps of gating setup.
set index 0
for {set pass 0} {$pass < 3} {incr pass} {
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_arrival [register_clock_pins] $corner]
  }
  set late {}
  foreach pin [port_register_pins] {
    set offsets {}
    foreach corner {slow fast} {
      dict set offsets $corner [expr {[clock_arrival $pin $corner] - [dict get $means $corner]}]
    }
    if {abs([dict get $offsets slow]) > 25.0 || abs([dict get $offsets fast]) > 25.0} {
      dict lappend late [[sta::sta_to_db_pin $pin] getNet] $offsets
    }
  }
  if {![dict size $late]} {
    break
  }
  set moved {}
  dict for {net pins} $late {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      puts "leaf [$net getName] is driven by [$driver getName], left as it is"
      continue
    }

    # A leaf behind a clock gate moves with its gate, since a leaf fed from the tree above
    # the gate would no longer be gated.
    set pin A
    set input [[$driver findITerm A] getNet]
    while {![dict exists $::tree_parity $input]} {
      set upstream [[$input getFirstOutput] getInst]
      if {[string match ICG* [[$upstream getMaster] getName]]} {
        set driver $upstream
        set pin CLK
        break
      }
      if {[string match leaf_clock_*_buffer [$upstream getName]]} {
        break
      }
      set driver $upstream
      set input [[$driver findITerm A] getNet]
    }

    # a leaf or gate moved in an earlier pass moves again by its own new buffer
    set feed [[[$driver findITerm $pin] getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match leaf_clock_*_buffer [[$feed getInst] getName]]} {
      set driver [$feed getInst]
      set pin A
    }
    if {$driver in $moved} {
      continue
    }
    lappend moved $driver
    set targets {}
    foreach corner {slow fast} {
      set sum 0.0
      foreach offsets $pins {
        set sum [expr {$sum + [dict get $offsets $corner]}]
      }
      dict set targets $corner [expr {[clock_arrival [get_pins [$driver getName]/$pin] $corner] \
        - $sum / [llength $pins]}]
    }
    hang_on_tree $driver [list $pin] $targets "leaf_clock_$index" 8 BUFx16f_ASAP7_75t_R
    incr index
  }
  estimate_parasitics -placement
}

# The timer keeps a stale clock network after these edits and may call a moved register
# unclocked. Reading the SDC again rebuilds it and takes the reference register of the port
# delays from the final tree.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# repair
report_stage $build/cts_before_repair.txt "clock tree before repair"
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage $build/cts_report.txt "clock tree"
if {[catch {check_constraints} message]} {
  write_db $::env(RESULTS_DIR)/4_1_cts-failed.odb
  error $message
}
