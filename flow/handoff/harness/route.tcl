set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(HARNESS_WORK)
set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "HARNESS FAIL $text"
}

# libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(HARNESS_LEF)
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $::env(HANDOFF_DIR)/percheron_adf_SS.lib
read_verilog $::env(HARNESS_NETLIST)
link_design percheron_adf_harness

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match open_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

# floorplan
# The block's origin sits 34.56 um in from the die corner, four times 8.64 um, the least common
# multiple of the row height and every track pitch up to M9, so its pins land on the harness's tracks.
set margin 34.56
set master [[ord::get_db] findMaster percheron_adf]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# odb names the DEF status FIXED as FIRM
place_inst -name u_block -origin "$margin $margin" -orientation R0 -status FIRM

proc pin_centre {name} {
  set box [[[[ord::get_db_block] findInst u_block] findITerm $name] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clock port above the block's clock pin
lassign [pin_centre clk] x y
place_pin -pin_name clk -layer M5 -location "$x $die_height" -pin_size {0.024 0.24} \
  -force_to_die_boundary

# one register outside each edge, 4 um from its pin
set gap 4.0
lassign [pin_centre hit_valid\[0\]] x y
place_inst -name u_north -location "$x [expr {$margin + $height + $gap}]" -status PLACED
lassign [pin_centre op_valid\[0\]] x y
place_inst -name u_south -location "$x [expr {$margin - $gap - 0.27}]" -status PLACED
lassign [pin_centre cfg_in_data\[35\]] x y
place_inst -name u_west -location "[expr {$margin - $gap - 1.08}] $y" -status PLACED
lassign [pin_centre cfg_out_valid] x y
place_inst -name u_east -location "[expr {$margin + $width + $gap}] $y" -status PLACED
detailed_placement
if {[catch {check_placement -verbose} message]} {
  fault "placement: $message"
}

foreach name {u_north u_south u_west u_east} {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "harness: %s at (%.3f, %.3f) %s" $name [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}

# routing
# M8 and M9 stay unused, because the chip may route on nothing from M1 to M8 over the block and
# the abstract obstructs M8 only under its power straps.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Congestion is allowed here and failed below, so that the detailed router still runs and names a
# pin that it cannot reach.
if {[catch {global_route -guide_file $work/route.guide -congestion_report_file $work/congestion.rpt \
  -allow_congestion -verbose} message]} {
  fault "global route: $message"
  exit 1
}
if {[file exists $work/congestion.rpt] && [file size $work/congestion.rpt] > 0} {
  fault "global route: congestion, see congestion.rpt"
}

if {[catch {detailed_route -output_drc $work/route_drc.rpt -verbose 1} message]} {
  fault "detailed route: $message"
  exit 1
}

# results
proc violations {name} {
  if {![file exists $name]} {
    fault "routing: no report [file tail $name]"
    return -1
  }
  set file [open $name]
  set text [read $file]
  close $file
  set count [regexp -all -line {^violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    fault "routing: [file tail $name] is not empty but names no violation"
  }
  return $count
}
set router_count [detailed_route_num_drvs]
set report_count [violations $work/route_drc.rpt]
drt::check_drc -output_file $work/check_drc.rpt
set check_count [violations $work/check_drc.rpt]
puts "harness: violations $router_count (router), $report_count (route_drc.rpt), $check_count (check_drc)"
if {$router_count != 0 || $report_count != 0 || $check_count != 0} {
  fault "routing: $router_count violations from the router, $report_count in route_drc.rpt,\
    $check_count from check_drc"
}

if {![design_is_routed -verbose]} {
  fault "routing: a net is not routed"
}

foreach net [$block getNets] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    fault "routing: net [$net getName] with $pins pins has no wire"
  }
}
report_wire_length -net * -detailed_route -verbose

# A database written after extract_parasitics reads back with spacing and minimum area faults
# that the routed database does not have, so it is written first.
write_db $work/harness.odb
write_def $work/harness.def

# parasitics for the timing sessions
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/harness.spef

if {[llength $faults] > 0} {
  puts "HARNESS FAIL route [llength $faults] faults"
  exit 1
}
puts "HARNESS PASS route: [llength [$block getNets]] nets routed on M2 to M7 with no violation"
