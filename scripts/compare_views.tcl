set side $::env(VIEWS_SIDE)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set period 943

proc fail {text} {
  puts "VIEWS FAIL $::corner $::side: $text"
  exit 1
}

set groups {
  {hit inputs} input {hit_valid* hit_action* hit_line* hit_offset*}
  hit_error output {hit_error*}
  op output {op_data* op_valid*}
  {cfg inputs} input {cfg_in_valid cfg_in_head cfg_in_data* cfg_out_ready}
  {cfg outputs} output {cfg_in_ready cfg_out_valid cfg_out_head cfg_out_data*}
  {scan inputs} input {scan_en scan_in*}
  {scan outputs} output {scan_out*}
  rst_n input {rst_n}
}

# design of each side
if {$side eq "view"} {
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_liberty $nldm/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty $views/percheron_adf_$corner.lib
  read_verilog $::env(VIEWS_WRAPPER)
  link_design views_wrapper
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set_case_analysis 0 [get_ports scan_en]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
} elseif {$side eq "flat"} {
  set table_netlist $views/adf_table.v
  set top_netlist $views/percheron_adf.v
  set table_spef $views/adf_table_$corner.spef
  set top_spef $views/percheron_adf_$corner.spef
  foreach file [list $table_netlist $top_netlist $table_spef $top_spef] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  set spef_copies $work

  # The top SDC up to its port budgets gives the clock, derates, the scan enable, drivers
  # and loads of flat timing. Its port delays refer to a register and can't be replaced
  # later, so the copy stops before them.
  set top_sdc [file normalize [file join [file dirname [info script]] ../flow/sdc/percheron_adf.sdc]]
  set file [open $top_sdc]
  set lines [split [read $file] \n]
  close $file
  set cut [lsearch -all -regexp $lines {^\s*source\s+\S*/sdc\.tcl\s*$}]
  if {[llength $cut] != 1} {
    fail "expected one source of the sign-off's sdc.tcl in $top_sdc, found [llength $cut]"
  }
  set sdc $work/percheron_adf_no_budgets_$corner.sdc
  set file [open $sdc w]
  puts $file [join [lrange $lines 0 [lindex $cut 0]-1] \n]
  close $file
  set ::env(SIGNOFF_MODE) func
  source [file join [file dirname [info script]] flat_read.tcl]
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
} else {
  fail "VIEWS_SIDE is $side, not view or flat"
}

# port delays from the clock at the port
set clock_port [get_ports clk]
set data_inputs [lsearch -all -inline -not -exact [all_inputs] $clock_port]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# worst bit of each group, as an arc at the port
proc measure {label} {
  foreach {group direction patterns} $::groups {
    set ports {}
    foreach pattern $patterns {
      set found [get_ports -quiet -filter "direction == $direction" $pattern]
      if {[llength $found] == 0} {
        fail "no $direction port matches $pattern"
      }
      lappend ports {*}$found
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      set timed {}
      foreach port $ports {
        set ends [find_timing_paths $option $port -path_delay $delay]
        if {[llength $ends] == 0} {
          continue
        }
        set slack [get_property [lindex $ends 0] slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          fail "[get_full_name $port] has slack $slack"
        }
        lappend timed [get_full_name $port]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set name [get_full_name $port]
        }
      }
      if {$worst eq ""} {
        puts "VIEWS FIGURE $label|$group|$check|none|0||"
        continue
      }
      if {$direction eq "input"} {
        set arc [expr {$check eq "setup" ? $::period - $worst : -$worst}]
        set kind $check
      } else {
        set arc [expr {$check eq "setup" ? $::period - $worst : $worst}]
        set kind [expr {$check eq "setup" ? "max" : "min"}]
      }
      puts [format "VIEWS FIGURE %s|%s|%s|%.2f|%d|%s|%s" $label $group $kind $arc [llength $timed] \
        $name [join [lsort $timed]]]
    }
  }
}

# clock arrivals at the registers of both levels, from the clock edge at the source
proc registers {label} {
  foreach kind {flop sram gate} {
    set early($kind) ""
    set late($kind) ""
  }
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match fakeregfile* $cell]} {
      set kind sram
    } elseif {[string match ICG* $cell]} {
      set kind gate
    } elseif {[string match *DFF* $cell] || [string match SDF* $cell]} {
      set kind flop
    } else {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e6} {
      fail "[get_full_name $pin] has no clock arrival"
    }
    if {$early($kind) eq "" || $min < [lindex $early($kind) 0]} {
      set early($kind) [list [expr {$min}] [get_full_name $pin]]
    }
    if {$late($kind) eq "" || $max > [lindex $late($kind) 0]} {
      set late($kind) [list [expr {$max}] [get_full_name $pin]]
    }
  }
  foreach kind {flop sram gate} {
    if {$early($kind) eq ""} {
      fail "no clock pin of a $kind is timed"
    }
    puts [format "VIEWS TREE %s|%s|min|%.2f|%s" $label $kind {*}$early($kind)]
    puts [format "VIEWS TREE %s|%s|max|%.2f|%s" $label $kind {*}$late($kind)]
  }
}

measure $side
if {$side eq "view"} {
  set pin [get_pins u_block/clk]
  puts [format "VIEWS PIN %.2f %.2f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
} else {
  registers flat
  unset_timing_derate
  measure underated
  registers underated
}
puts "VIEWS DONE $corner $side"
