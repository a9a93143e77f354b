source $::env(FLOW_LIB_DIR)/pdn.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
connect_layers core M1 M2
connect_layers core M2 M5
connect_layers core M5 M6

# sram supply
# the core M5 straps cross the SRAM's M4 supply bars and this grid adds the vias. A strap
# over only the last 40 nm of a bar gets no via (PDN-0110), which is harmless, and
# pdn_check.tcl counts the vias that each SRAM does get.
suppress_message PDN 110
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 R180 MX MY} -halo [lrepeat 2 {*}$::env(MACRO_PLACE_HALO)]
connect_layers sram M4 M5
