// Trigger primitive generator package

// Depth channels per tower, 3 unless the design files set another count
`ifndef TPG_DEPTHS
`define TPG_DEPTHS 3
`endif

package tpg_pkg;

  // depth channels per tower
  localparam int DEPTHS = `TPG_DEPTHS;
  localparam int TOWERS = 4;
  localparam int CHANNELS = TOWERS * DEPTHS;

  // front-end sample
  localparam int CODE_W = 8;
  localparam int CAPID_W = 2;

  // calibrated sample and fit results
  localparam int SAMPLE_W = 14;
  localparam int AMP_W = 18;
  localparam int TIME_W = 22;

  // tower sums
  localparam int ENERGY_W = 20;
  localparam int TIMESUM_W = 24;

  // coefficient memory
  localparam int COEF_ADDR_W = 8;
  localparam int COEF_DATA_W = 64;

  // history memory
  localparam int HIST_ADDR_W = 9;
  localparam int HIST_DATA_W = 32;

  // raw-data bus
  localparam int RAW_W = 192;

  // partition configuration address
  localparam int CFG_ADDR_W = 13;

  // scan chains
  localparam int TOWER_CHAINS = 8;
  localparam int TOP_CHAINS = 10;

endpackage
