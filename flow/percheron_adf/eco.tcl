source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/checks.tcl
source $::env(FLOW_LIB_DIR)/eco.tcl
source [file join [file dirname [info script]] stage_report.tcl]

# The routed database is repaired against the flow mode of the SDC, the superset of func, bist
# and shift at the full rate, with the clock tree as built and the wires as extracted, which are read before the SDC.
load_design 6_final.odb 6_final.sdc
eco_read_extraction $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] route_setup.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# port registers ahead of the mean
# The tree is balanced on estimated wires, and a few small leaves that span a strip came out
# of extraction up to 75 ps ahead of the mean arrival (run R9), beyond the 5% of the period
# that the port budgets allow. Each port register more than 30 ps ahead at SS gets buffers in
# front of its clock pin, at most four, until it is within 30 ps. The new nets are timed
# without their wires until the round is extracted.
set ::port_clock_index 0
proc align_port_clocks {} {
  set mean [mean_arrival [register_clock_pins] slow]
  foreach pin [port_register_pins] {
    set name [get_full_name $pin]
    set offset [expr {[clock_arrival $pin slow] - $mean}]
    set count 0
    while {$offset < -30.0 && $count < 4} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
        -location [list [microns $x] [microns $y]] -buffer_name port_clock_${::port_clock_index}_buffer \
        -net_name port_clock_$::port_clock_index
      incr ::port_clock_index
      incr count
      set offset [expr {[clock_arrival $pin slow] - $mean}]
    }
    if {$count} {
      puts [format "port clock: %s behind %d buffers, %+.1f ps from the mean at SS" $name $count $offset]
    }
  }
}

eco_close align_port_clocks

check_macros
check_supplies
check_constraints
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
