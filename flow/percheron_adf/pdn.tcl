source $::env(FLOW_LIB_DIR)/pdn.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/top.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops check_power_grid and the
# drop analysis with PSM-0021. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# m5 offset
# The M5 straps run the full height of the channels. The first offset on the 48 nm pitch that
# keeps every strap pair 0.1 um clear of the spans in front of the format SRAM pins is taken.
# pdngen centres the first strap of a pair on the offset.
# The slivers between the core edges and the halos of the outer partitions are kept clear
# too, since pdngen finds no way to join the M8 straps above a pair there to M9 (PDN-0179).
set core [[ord::get_db_block] getCoreArea]
set core_west [microns [$core xMin]]
set strap_pitch 5.4
set strap_width 0.12
set strap_span [expr {2 * $strap_width + 0.072}]
set gaps [lmap inst [instances_of fakeregfile_128x64] {pin_gap $inst}]
set row_west inf
set row_east -inf
foreach inst [instances_of adf_table] {
  set row_west [expr {min($row_west, [microns [[$inst getBBox] xMin]])}]
  set row_east [expr {max($row_east, [microns [[$inst getBBox] xMax]])}]
}
lappend gaps [list $core_west [expr {$row_west - 1.0}]] \
  [list [expr {$row_east + 1.0}] [microns [$core xMax]]]
set m5_offset ""
for {set step 0} {$step * 0.048 < $strap_pitch} {incr step} {
  set offset [expr {0.3 + $step * 0.048}]
  set first [expr {$core_west + $offset - $strap_width / 2}]
  set clear 1
  foreach gap $gaps {
    lassign $gap from to
    set index [expr {max(0, ceil(($from - 0.1 - $strap_span - $first) / $strap_pitch))}]
    if {$first + $index * $strap_pitch < $to + 0.1} {
      set clear 0
    }
  }
  if {$clear} {
    set m5_offset [format %.3f $offset]
    break
  }
}
if {$m5_offset eq ""} {
  error "no M5 strap offset keeps the format SRAM pins clear"
}
puts "m5 straps at offset $m5_offset um"

# core grid
# Rails and M5 straps feed the cells of the strips and channels. The M8 and M9 mesh spans
# the whole die and carries the supply pins on M9. There are no M6 straps, because pdngen
# finds no way to join M6 to the M8 straps that run parallel to it (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 \
  -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
connect_layers core M1 M2
connect_layers core M2 M5
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
connect_layers core M8 M9

# partition supply
# The partitions bring VDD and VSS up to M6 pins, and via stacks join them to the M9 straps
# above. On the 0.288 um pins pdngen cuts V6 as 0.288 um bars, which need 0.34 um along the
# pin, and V8 needs 0.114 um across it.
define_pdn_grid -name table -voltage_domains CORE -macro -cells adf_table \
  -orient {R0 R180 MX MY} -halo {1 1 1 1}
add_pdn_connect -grid table -layers {M6 M9} -cut_pitch {0.34 0.114}

# format sram supply
# The SRAM supply pins are M4 bars across the macro, crossed by the core M5 straps.
define_pdn_grid -name format -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 R180 MX MY} -halo {1 1 1 1}
connect_layers format M4 M5
