package adf_sram_fault_pkg;

  // stuck-at-1 fault for the BIST fault runs; the SRAM models read these
  // and compare fault_scope with their own hierarchical name
  string fault_scope = "";
  int fault_address = -1;
  int fault_bit = 0;

endpackage
