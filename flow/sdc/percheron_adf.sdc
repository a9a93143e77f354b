set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func bist shift flow}} {
  error "SIGNOFF_MODE is $mode, not func, bist, shift or flow"
}
set shift [expr {$mode eq "shift"}]

proc ports_matching {direction pattern} {
  set found [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $found]} {
    error "no $direction port matches $pattern"
  }
  return $found
}

# clock
create_clock -name clk -period [expr {$shift ? 10000 : 943}] [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the format SRAM has only a typical view, so it gets twice the derate of the cells
set sram_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {![llength $sram_cells]} {
  error "no lib cell matches fakeregfile_128x64"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# scan enable
# The flow mode leaves scan_en free, so that the flow times the capture and the shift paths
# together at the full rate. Held constant, the enable net would get no repair buffers, and
# the links of the chains stitched after placement no hold repair.
if {$mode ne "flow"} {
  # scan_en is low in functional and BIST operation and high throughout shift. Holding it
  # keeps the shift paths out of the full-rate modes and the capture paths out of shift.
  set_case_analysis $shift [ports_matching input scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset
set_input_delay {*}$outside -max [expr {$shift ? 5000 : 470}] [ports_matching input rst_n]
set_input_delay {*}$outside -min 0 [ports_matching input rst_n]

# hits
set_input_delay {*}$outside -max [expr {$shift ? 5000 : 613}] [ports_matching input hit_*]
set_input_delay {*}$outside -min 0 [ports_matching input hit_*]
set_output_delay {*}$outside -max [expr {$shift ? 5000 : 613}] [ports_matching output hit_error]
set_output_delay {*}$outside -min 0 [ports_matching output hit_error]

# operands
set_output_delay {*}$outside -max [expr {$shift ? 5000 : 380}] [ports_matching output op_*]
set_output_delay {*}$outside -min 0 [ports_matching output op_*]

# configuration flits
set_input_delay {*}$outside -max [expr {$shift ? 5000 : 470}] [ports_matching input cfg_*]
set_input_delay {*}$outside -min 0 [ports_matching input cfg_*]
set_output_delay {*}$outside -max [expr {$shift ? 5000 : 470}] [ports_matching output cfg_*]
set_output_delay {*}$outside -min 0 [ports_matching output cfg_*]

# scan
# In the flow mode scan_en reaches every scan flop at the full rate. It changes only between
# shift and capture, so there it gets the whole cycle rather than the 470 ps budget of the
# data ports, and the flow still buffers its net.
set_input_delay {*}$outside -max [expr {$shift ? 5000 : 470}] [ports_matching input scan_in*]
set_input_delay {*}$outside -max [expr {$shift ? 5000 : $mode eq "flow" ? 0 : 470}] \
  [ports_matching input scan_en]
set_input_delay {*}$outside -min 0 [ports_matching input scan_*]
set_output_delay {*}$outside -max [expr {$shift ? 5000 : 470}] [ports_matching output scan_*]
set_output_delay {*}$outside -min 0 [ports_matching output scan_*]
