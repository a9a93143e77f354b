package adf_pkg;

  // sizes
  localparam int TABLES = 4;
  localparam int BANKS = 4;
  localparam int EXTRACTORS = 8;
  localparam int DESC_BITS = 7;

  // scan chains, set from the flop count of the first synthesis
  localparam int TOP_CHAINS = 10;
  localparam int TABLE_CHAINS = 7;
  localparam int SCAN_CHAINS = TOP_CHAINS + TABLES * TABLE_CHAINS;

endpackage
