// Uddevalla-NCS package
package ncs_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int SLICES = 4;
  localparam int HYPOTHESES = 336;
  localparam int HYP_PER_PASS = SLICES * LANES;
  localparam int PASSES = (HYPOTHESES + HYP_PER_PASS - 1) / HYP_PER_PASS;
  localparam int PASS_BEATS = 32;
  localparam int CRS_BASE = 8 * PASSES;
  localparam int GROUPS = 168;

  // Sample grid and capture windows
  localparam int GRID = 38400;
  localparam int HALF_FRAME = 19200;
  localparam int WINDOW = 1024;

  // Scan chains per level
  localparam int SLICE_CHAINS = 4;
  localparam int FEED_CHAINS = 6;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + FEED_CHAINS + TOP_CHAINS;

  // Register ring
  localparam logic [5:0] RING_ID = 6'h15;
  localparam logic [7:0] BLOCK_ID = 8'h4E;

  // Widths
  localparam int SCORE_W = 24;
  localparam int ACC_W = 20;
  localparam int LAG_W = 10;
  localparam int POS_W = 16;

endpackage
