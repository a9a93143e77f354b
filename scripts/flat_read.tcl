# Needs corner, table_netlist, top_netlist, table_spef, top_spef, spef_copies, sdc and a proc fail.

# libraries
# The SEQ libraries come from scripts/clock_gate_views.sh, whose clock gates pass their
# rising edge when scan_en holds them open, so that shift times the registers behind them.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    set lib $nldm/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date
    if {$part eq "SEQ"} {
      set lib $::env(CLOCK_GATE_VIEWS)/[file tail $lib]
      if {![file exists $lib]} {
        fail "$lib is missing"
      }
    }
    read_liberty $lib
  }
}
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeregfile_128x64.lib

# netlists, the partition as a module of the top
read_verilog $table_netlist
read_verilog $top_netlist
link_design percheron_adf

# A flat layout writes its SPEF with the divider | when its names hold a slash, and
# read_spef -path then finds none of them. Such a file is read from a copy with the
# divider / and every slash escaped.
proc readable {spef level} {
  set stream [open $spef]
  set text [read $stream]
  close $stream
  if {![regexp {\n\*DIVIDER \|} $text]} {
    return $spef
  }
  set start [string first "\n*NAME_MAP" $text]
  if {$start < 0} {
    set start [string first "\n*PORTS" $text]
  }
  set copy [file join $::spef_copies ${level}_$::corner.spef]
  set stream [open $copy w]
  puts -nonewline $stream [string map {"*DIVIDER |" "*DIVIDER /"} [string range $text 0 $start-1]]
  puts -nonewline $stream [string map {/ \\/ | /} [string range $text $start end]]
  close $stream
  return $copy
}

read_spef [readable $top_spef percheron_adf]
set table_spef [readable $table_spef adf_table]
foreach table {0 1 2 3} {
  read_spef -path u_table$table $table_spef
}

# constraints of the top
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# The partition SDC derates the action SRAMs, which have only a typical view, and the top
# SDC does not reach them, so the flat session derates them here.
set action_rams [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 $action_rams
set_timing_derate -late -cell_delay 1.10 $action_rams

# annotation
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
puts [lindex [split $annotation "\n"] 0]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation gave no count"
}
# The tree builder's dummy loads (clkload*) drive no net, so the extraction has nothing for
# them. An unannotated driver counts only when its net has a load.
set missing {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} {
    if {$partial > 0} {
      fail "$partial drivers are partially annotated"
    }
    continue
  }
  if {[llength [get_pins -quiet $name]] == 0} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] == 0} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0} {
    continue
  }
  lappend missing $name
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers of loaded nets have no parasitics, [join [lrange $missing 0 2] {, }] among them"
}
