source $::env(PLATFORM_DIR)/setRC.tcl

# the platform takes 51 ohm/um for clock wires, and the tree is routed on M5 at 19
set_wire_rc -clock -layer M5
