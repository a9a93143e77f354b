source $::env(FLOW_LIB_DIR)/floorplan.tcl

# macro clock pins
# The tree builder puts the format SRAMs, the partitions and the clock gates on one macro
# branch and balances it coarsely against the register branch, which clocked the gated
# registers about 100 ps ahead of the others. The SRAM and partition clock pins leave the
# net here, so that the tree serves the registers and clock gates alone, and clock.tcl hangs
# each macro on a tap of that tree at the arrival it needs.
foreach inst [instances_of fakeregfile_128x64] {
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
foreach inst [instances_of adf_table] {
  [$inst findITerm clk] disconnect
}
