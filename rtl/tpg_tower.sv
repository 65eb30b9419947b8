// Tower partition

// The derivative's design files name its partition apart
`ifdef TPG_DERIVATIVE
module tpg_tower_d4
`else
module tpg_tower
`endif
  import tpg_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_n,

  // samples from the west edge
  input  logic [CODE_W*DEPTHS-1:0]     smp_code,
  input  logic [CAPID_W*DEPTHS-1:0]    smp_capid,

  // frame control from the top
  input  logic                         frame_start,
  input  logic                         frame_sample,
  input  logic                         frame_bank,

  // configuration requests from the top
  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_W-1:0]        cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_ack,
  output logic                         cfg_error,
  output logic [31:0]                  cfg_rdata,

  // fit results to the top
  output logic                         fit_valid,
  output logic [AMP_W*DEPTHS-1:0]      fit_amp,
  output logic [TIME_W*DEPTHS-1:0]     fit_time,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOWER_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOWER_CHAINS-1:0]      scan_out
);

  logic [CODE_W*DEPTHS-1:0]                  code;
  logic [CAPID_W*DEPTHS-1:0]                 capid;
  logic                                      start;
  logic                                      bank;
  logic                                      charge_valid;
  logic                                      charge_load;
  logic                                      window_valid;
  logic                                      fit_load;
  logic                                      sample_clk;
  logic                                      fit_clk;
  logic [1:0]                                pileup_class;
  logic [15:0]                               pileup_threshold1;
  logic [15:0]                               pileup_threshold2;
  logic [15:0]                               pileup_threshold3;
  logic [AMP_W-2:0]                          amp_floor;
  logic [DEPTHS-1:0][3:0][9:0]               pedestal;
  logic [DEPTHS-1:0][9:0]                    gain;
  logic [DEPTHS-1:0][4:0]                    nominal_phase;
  logic [DEPTHS-1:0]                         coef_request;
  logic                                      coef_write;
  logic [6:0]                                coef_word;
  logic [DEPTHS-1:0][COEF_DATA_W-1:0]        coef_data;
  logic                                      coef_high;
  logic [DEPTHS-1:0]                         coef_done;
  logic [DEPTHS-1:0][31:0]                   coef_read_data;
  logic [DEPTHS-1:0][SAMPLE_W-1:0]           previous_charge;
  logic [DEPTHS-1:0][AMP_W-1:0]              result_amp;
  logic [DEPTHS-1:0][TIME_W-1:0]             result_time;

  // Capture the samples at the west edge, in frame-start cycles only
  tpg_clock_gate u_sample_gate (
    .clk         (clk_core),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    code  <= smp_code;
    capid <= smp_capid;
  end

  // Frame control at the east edge
  tpg_frame_control u_frame_control (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .frame_bank   (frame_bank),
    .frame_sample (frame_sample),
    .start        (start),
    .bank         (bank),
    .charge_valid (charge_valid),
    .charge_load  (charge_load),
    .window_valid (window_valid),
    .fit_load     (fit_load),
    .fit_valid    (fit_valid)
  );

  // Pileup class from the tower's charge
  tpg_pileup u_pileup (
    .clk_core     (clk_core),
    .scan_en      (scan_en),
    .charge       (previous_charge),
    .charge_valid (charge_valid),
    .charge_load  (charge_load),
    .threshold1   (pileup_threshold1),
    .threshold2   (pileup_threshold2),
    .threshold3   (pileup_threshold3),
    .pileup_class (pileup_class)
  );

  // Configuration registers
  tpg_tower_config u_config (
    .clk_core          (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_error         (cfg_error),
    .cfg_rdata         (cfg_rdata),
    .pileup_threshold1 (pileup_threshold1),
    .pileup_threshold2 (pileup_threshold2),
    .pileup_threshold3 (pileup_threshold3),
    .amp_floor         (amp_floor),
    .pedestal          (pedestal),
    .gain              (gain),
    .nominal_phase     (nominal_phase),
    .coef_request      (coef_request),
    .coef_write        (coef_write),
    .coef_word         (coef_word),
    .coef_data         (coef_data),
    .coef_high         (coef_high),
    .coef_done         (coef_done),
    .coef_read_data    (coef_read_data)
  );

  // Depth channels, channel 0 at the west end
  for (genvar depth = 0; depth < DEPTHS; depth++) begin : g_channel
    tpg_channel u_channel (
      .clk_core        (clk_core),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .scan_mode       (scan_mode),
      .code            (code[CODE_W*depth +: CODE_W]),
      .capid           (capid[CAPID_W*depth +: CAPID_W]),
      .start           (start),
      .bank            (bank),
      .window_valid    (window_valid),
      .pileup_class    (pileup_class),
      .pedestal        (pedestal[depth]),
      .gain            (gain[depth]),
      .nominal_phase   (nominal_phase[depth]),
      .amp_floor       (amp_floor),
      .coef_request    (coef_request[depth]),
      .coef_write      (coef_write),
      .coef_word       (coef_word),
      .coef_data       (coef_data[depth]),
      .coef_high       (coef_high),
      .coef_done       (coef_done[depth]),
      .coef_read_data  (coef_read_data[depth]),
      .previous_charge (previous_charge[depth]),
      .result_amp      (result_amp[depth]),
      .result_time     (result_time[depth])
    );
  end

  // Send the fit results from the east edge. They are clocked only to load a
  // result and to clear it, and stay open in reset to clear without a reset edge.
  tpg_clock_gate u_fit_gate (
    .clk         (clk_core),
    .enable      (fit_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_amp  <= '0;
      fit_time <= '0;
    end else begin
      fit_amp  <= result_amp;
      fit_time <= result_time;
    end
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
