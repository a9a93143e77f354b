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

# the SRAM has only a typical view, so it gets twice the derate of the cells
set sram_cells [get_lib_cells -quiet */fakeram_256x128]
if {![llength $sram_cells]} {
  error "no lib cell matches fakeram_256x128"
}
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# scan enable
# The flow mode leaves scan_en free, so that repair buffers its net and repairs hold on the
# capture and the shift paths alike.
if {$mode ne "flow"} {
  # scan_en is low in functional and BIST operation and high throughout shift. Holding it
  # keeps the shift paths out of the full-rate modes and the capture paths out of shift.
  set_case_analysis $shift [ports_matching input scan_en]
}

# drivers and loads
# the abstract views are written with SDC_WITHOUT_DRIVERS set, since write_timing_model
# folds the clock driver into every arc
if {![info exists ::env(SDC_WITHOUT_DRIVERS)] || !$::env(SDC_WITHOUT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set input_max [expr {$shift ? 5000 : 600}]
# the flow mode takes the least of every mode's budgets, so it repairs shift hold as well
set input_min [expr {$shift || $mode eq "flow" ? 0 : 20}]
set output_max [expr {$shift ? 5000 : 600}]
set output_min 0

# reset
set_input_delay {*}$outside -max $input_max [ports_matching input rst_n]
set_input_delay {*}$outside -min $input_min [ports_matching input rst_n]

# lookup
set_input_delay {*}$outside -max $input_max [ports_matching input lk_*]
set_input_delay {*}$outside -min $input_min [ports_matching input lk_*]

# format controls
set_input_delay {*}$outside -max $input_max [ports_matching input fmt_*]
set_input_delay {*}$outside -min $input_min [ports_matching input fmt_*]

# configuration slots
set_input_delay {*}$outside -max $input_max [ports_matching input cfg_*]
set_input_delay {*}$outside -min $input_min [ports_matching input cfg_*]
set_output_delay {*}$outside -max $output_max [ports_matching output cfg_*]
set_output_delay {*}$outside -min $output_min [ports_matching output cfg_*]

# bist
set_input_delay {*}$outside -max $input_max [ports_matching input bist_*]
set_input_delay {*}$outside -min $input_min [ports_matching input bist_*]
set_output_delay {*}$outside -max $output_max [ports_matching output bist_*]
set_output_delay {*}$outside -min $output_min [ports_matching output bist_*]

# scan
set_input_delay {*}$outside -max $input_max [ports_matching input scan_*]
set_input_delay {*}$outside -min $input_min [ports_matching input scan_*]
set_output_delay {*}$outside -max $output_max [ports_matching output scan_*]
set_output_delay {*}$outside -min $output_min [ports_matching output scan_*]
if {$mode eq "flow"} {
  # Every sign-off mode holds scan_en, so its only setup paths are the flow mode's own. They
  # end at clock gates that take their clock well before the registers, and repair would
  # chase them to no purpose.
  set_false_path -setup -from [ports_matching input scan_en]
}

# slice
set_output_delay {*}$outside -max $output_max [ports_matching output slice_*]
set_output_delay {*}$outside -min $output_min [ports_matching output slice_*]
