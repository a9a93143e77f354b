source $::env(FLOW_LIB_DIR)/floorplan.tcl

# sram clock pins
# The tree builder would put the banks on a macro branch that it balances against nothing.
# Their clock pins come off the net here, and clock.tcl hangs them on an early tap.
foreach inst [instances_of fakeram_256x128] {
  [$inst findITerm clk] disconnect
}
