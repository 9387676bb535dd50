package conv_pkg;

  // pointwise columns per partition
  localparam int C = 12;

  // stripe geometry
  localparam int STRIPE_OUT = 30;
  localparam int PARTS = 8;
  localparam int MAX_GROUPS = 4;
  localparam int MAX_CIN = 32;

  // scan chains
  localparam int PART_CHAINS = 12;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_PORTS = PARTS * PART_CHAINS + TOP_CHAINS;

  // result groups the merge holds
  localparam int MERGE_GROUPS = 3;

  // spine pipeline stages between conv_dist and the partitions, each way
  localparam int SPINE_OUT = 2;
  localparam int SPINE_IN = 1;

  // widths
  localparam int ACC_W = 24;
  localparam int DW_W = 20;
  localparam int WSUM_W = 12;
  localparam int TSUM_W = 12;
  localparam int VSUM_W = 13;
  localparam int SEG_W = 33;
  localparam int ETERM_W = 22;

endpackage
