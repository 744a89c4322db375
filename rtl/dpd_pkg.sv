// Keflavik-DPD package
package dpd_pkg;

  // Sizing
  parameter int TAPS = 2;
  localparam int TERMS = 4;

  // Elastic buffer
  localparam int LANE_WORD_WIDTH = 33;
  localparam int LANE_DEPTH = 16;
  localparam int LANE_POINTER_WIDTH = 5;

  // Coefficient bank and shadow taps
  localparam int BANK_WORDS_USED = 2 * TERMS * TAPS;
  localparam int COEF_ADDR_WIDTH = 6;

  // Residual pair FIFO
  localparam int PAIR_FIFO_DEPTH = 8;
  localparam int HOST_LEVEL_LIMIT = 1;

  // Scan chains
  localparam int SCAN_CHAINS = 21;

endpackage
