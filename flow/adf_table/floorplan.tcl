source $::env(FLOW_LIB_DIR)/checks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]

# sram stack
# the SRAM pins are all on its west edge, so the west column is mirrored to face the channel
set srams [instances_of fakeram_256x128]
set sram [[lindex $srams 0] getMaster]
set width [microns [$sram getWidth]]
set height [microns [$sram getHeight]]
set west [microns [$core xMin]]
set east [expr {[microns [$core xMax]] - $width}]
set lower [microns [$core yMin]]
set upper [expr {[microns [$core yMax]] - $height}]
set slots [list \
  [list $west $upper MY down] \
  [list $east $upper R0 down] \
  [list $west $lower R180 up] \
  [list $east $lower MX up]]

foreach inst $srams slot $slots {
  place_macro_on_tracks $inst {*}$slot
}

# keep-outs
foreach inst $srams {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([microns [$box xMin]] - $halo, [microns [$core xMin]])}] \
    [expr {max([microns [$box yMin]] - $halo, [microns [$core yMin]])}] \
    [expr {min([microns [$box xMax]] + $halo, [microns [$core xMax]])}] \
    [expr {min([microns [$box yMax]] + $halo, [microns [$core yMax]])}]]
}

check_macros

# pins
set left [expr {[microns [$die xMin]] + 1.0}]
set right [expr {[microns [$die xMax]] - 1.0}]
set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
place_edge_pins [ports_by_prefix {cfg_ lk_ fmt_}] north M5 $left [expr {$centre - 0.5}]
place_edge_pins {clk rst_n} north M5 [expr {$centre - 0.5}] [expr {$centre + 0.5}]
place_edge_pins [ports_by_prefix {bist_ scan_}] north M5 [expr {$centre + 0.5}] $right
place_edge_pins [ports_by_prefix {slice_}] south M5 $left $right

check_pins
check_constraints
