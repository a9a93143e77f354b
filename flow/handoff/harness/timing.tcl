set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HARNESS_CORNER)
set work $::env(HARNESS_WORK)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "HARNESS FAIL $::corner $text"
}

read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
read_liberty $::env(HANDOFF_DIR)/percheron_adf_$corner.lib
read_db $work/harness.odb
read_spef $work/harness.spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach driver {u_north/QN u_west/QN u_block/op_valid[0] u_block/cfg_out_valid} {
  if {[string first " $driver" $annotation] >= 0} {
    fault "parasitics: the net driven by $driver is not annotated"
  }
}

set paths {
  u_north/CLK u_block/hit_valid[0]
  u_west/CLK u_block/cfg_in_data[35]
  u_block/clk u_south/D
  u_block/clk u_east/D
}
set registers [get_pins {u_north/CLK u_west/CLK u_south/CLK u_east/CLK}]

proc slacks {arrangement} {
  set worst {}
  foreach {from to} $::paths {
    foreach delay {max min} check {setup hold} {
      set path [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $delay]
      if {[llength $path] != 1} {
        fault "$arrangement $check: no path from $from to $to"
        continue
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        fault "$arrangement $check: slack '$slack' from $from to $to"
        continue
      }
      puts [format "harness: %s %s %s %s to %s slack %.1f ps" $::corner $arrangement $check $from $to \
        $slack]
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
      if {$slack < 0} {
        dict lappend ::misses $arrangement "$check [format %.1f $slack] ps from $from to $to"
      }
    }
  }
  return $worst
}
set misses {}

create_clock -name clk -period 943 [get_ports clk]

# ideal clock
# With an ideal clock the tool takes the block's max_clock_tree_path out of every arc, as if the
# block's own registers were clocked on the ideal edge. These figures are printed for reference.
slacks ideal

# propagated clock with set latencies
# The harness builds no clock tree, and its one unbuffered clock wire runs about 600 um around the
# block, so every clock pin takes a set latency and a 20 ps transition in place of that wire.
set_propagated_clock [all_clocks]
set clock_pins [get_pins {u_block/clk u_north/CLK u_west/CLK u_south/CLK u_east/CLK}]
set_clock_latency 0 $clock_pins
set_assigned_transition 20 $clock_pins
set unbalanced [slacks unbalanced]
report_checks -from [get_pins u_west/CLK] -to [get_pins u_block/cfg_in_data[35]] -path_delay min \
  -fields {slew cap} -digits 1

# registers clocked at the block's mean clock arrival, as the chip's tree must be balanced
set latency $::env(HARNESS_LATENCY_$corner)
set_clock_latency $latency $registers
set balanced [slacks balanced]
report_checks -from [get_pins u_west/CLK] -to [get_pins u_block/cfg_in_data[35]] -path_delay min \
  -fields {slew cap} -digits 1
report_checks -from [get_pins u_block/clk] -to [get_pins u_east/D] -path_delay max \
  -fields {slew cap} -digits 1

foreach arrangement {unbalanced balanced} {
  set worst [set $arrangement]
  if {[dict size $worst] != 2} {
    fault "$arrangement: setup or hold figures missing"
    continue
  }
  puts [format "harness: %s %s worst setup %.1f ps, worst hold %.1f ps" $corner $arrangement \
    [dict get $worst setup] [dict get $worst hold]]
}
if {[dict exists $misses unbalanced]} {
  foreach miss [dict get $misses unbalanced] {
    puts "harness: $corner without balancing, $miss"
  }
}
if {[dict exists $misses balanced]} {
  foreach miss [dict get $misses balanced] {
    fault "balanced $miss"
  }
}

if {[llength $faults] > 0} {
  puts "HARNESS FAIL $corner timing [llength $faults] faults"
  exit 1
}
puts [format "HARNESS PASS %s timing: 8 checks at the mean clock arrival (%.1f ps), worst setup %.1f ps,\
  worst hold %.1f ps" $corner $latency [dict get $balanced setup] [dict get $balanced hold]]
