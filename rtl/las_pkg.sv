package las_pkg;

  // staging entries per partition, accepted range 4 to 7; 7 comes nearest
  // the planned partition size in trial synthesis
  localparam int STAGING_DEPTH = 7;

  // scan chains, each at most 250 flops
  localparam int PART_CHAINS = 12;
  localparam int TOP_CHAINS = 20;
  localparam int SCAN_CHAINS = TOP_CHAINS + 4 * PART_CHAINS;

  localparam int PAGES = 8;
  localparam int HANDLES = 64;
  localparam int WAVES = 8;
  localparam int BANKS = 8;

endpackage
