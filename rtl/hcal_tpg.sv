// Trigger primitive generator top

// The derivative's design files name its top and partitions apart
`ifdef TPG_DERIVATIVE
module hcal_tpg_d4
`else
module hcal_tpg
`endif
  import tpg_pkg::*;
(
  // clocks and resets
  input  logic                         clk_core,
  input  logic                         clk_ro,
  input  logic                         clk_ahb,
  input  logic                         rst_core_n,
  input  logic                         rst_ro_n,
  input  logic                         rst_ahb_n,

  // front-end samples
  input  logic [CODE_W*CHANNELS-1:0]   smp_code,
  input  logic [CAPID_W*CHANNELS-1:0]  smp_capid,
  input  logic                         smp_valid,

  // neighbour's raw-data bus
  input  logic [RAW_W-1:0]             raw_in,
  output logic [RAW_W-1:0]             raw_out,

  // trigger primitives
  output logic [63:0]                  prim_data,
  output logic                         prim_valid,

  // history readout
  input  logic                         ro_l1a,
  output logic [31:0]                  ro_data,
  output logic                         ro_valid,
  output logic                         ro_first,

  // configuration
  input  logic                         ahb_hsel,
  input  logic [15:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,

  // scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [TOP_CHAINS-1:0]        scan_in,
  output logic [TOP_CHAINS-1:0]        scan_out
);

  // resets
  logic                                   core_reset_n;
  logic                                   core_released_n;
  logic [1:0]                             unused_released_n;
  logic                                   ro_reset_n;
  logic                                   ahb_reset_n;

  // frame control
  logic                                   frame_start;
  logic                                   frame_bank;
  logic                                   frame_sample;
  logic                                   history_frame;
  logic                                   locked;
  logic                                   running;
  logic                                   offphase_seen;
  logic                                   relocked;
  logic [15:0]                            offphase_count;
  logic [3:0]                             relock_count;
  logic                                   clear_offphase_count;
  logic                                   clear_offphase_seen;
  logic                                   clear_relocked;
  logic                                   swap_request;
  logic                                   swap_done;

  // partitions
  logic [TOWERS-1:0]                      cfg_req;
  logic                                   cfg_write;
  logic [CFG_ADDR_W-1:0]                  cfg_addr;
  logic [31:0]                            cfg_wdata;
  logic [TOWERS-1:0]                      cfg_ack;
  logic [TOWERS-1:0]                      cfg_error;
  logic [TOWERS-1:0][31:0]                cfg_rdata;
  logic [TOWERS-1:0]                      fit_valid;
  logic [TOWERS-1:0][AMP_W*DEPTHS-1:0]    fit_amp;
  logic [TOWERS-1:0][TIME_W*DEPTHS-1:0]   fit_time;
  logic [TOWERS:0][TOWER_CHAINS-1:0]      tower_scan;
  logic [TOP_CHAINS-1:0]                  unused_scan;

  // tower results
  logic [TOWERS-1:0]                      result_valid;
  logic [TOWERS-1:0]                      result_positive;
  logic [TOWERS-1:0][9:0]                 result_energy;
  logic [TOWERS-1:0]                      result_energy_high;
  logic [TOWERS-1:0][24:0]                result_product;
  logic [TOWERS-1:0][4:0]                 result_shift;

  // configuration
  logic                                   request;
  logic [15:2]                            held_address;
  logic                                   held_write;
  logic [31:0]                            held_wdata;
  logic                                   acknowledge;
  logic [31:0]                            response_data;
  logic                                   response_error;
  logic [ENERGY_W-1:0]                    flag_energy;
  logic [4:0]                             flag_time;
  logic [8:0]                             ro_offset;
  logic [5:0]                             ro_window;

  // history
  logic                                   history_write;
  logic [HIST_ADDR_W-1:0]                 history_pointer;
  logic [HIST_ADDR_W:0]                   history_count;
  logic                                   history_read;
  logic [HIST_ADDR_W-1:0]                 history_read_address;
  logic [HIST_DATA_W-1:0]                 history_low;
  logic [HIST_DATA_W-1:0]                 history_high;
  logic [15:0]                            dropped_accepts;
  logic [15:0]                            dropped_windows;

  // Reset synchronizers. The core-in-reset flags of the other domains take
  // the core synchronizer's flop, so that no scan mux lies on that crossing.
  tpg_reset_sync u_reset_core (
    .clk            (clk_core),
    .reset_in_n     (rst_core_n),
    .scan_mode      (scan_mode),
    .reset_out_n    (core_reset_n),
    .synchronized_n (core_released_n)
  );

  tpg_reset_sync u_reset_ro (
    .clk            (clk_ro),
    .reset_in_n     (rst_ro_n),
    .scan_mode      (scan_mode),
    .reset_out_n    (ro_reset_n),
    .synchronized_n (unused_released_n[0])
  );

  tpg_reset_sync u_reset_ahb (
    .clk            (clk_ahb),
    .reset_in_n     (rst_ahb_n),
    .scan_mode      (scan_mode),
    .reset_out_n    (ahb_reset_n),
    .synchronized_n (unused_released_n[1])
  );

  // Count the frame
  tpg_frame u_frame (
    .clk                  (clk_core),
    .rst_n                (core_reset_n),
    .smp_valid            (smp_valid),
    .frame_start          (frame_start),
    .frame_bank           (frame_bank),
    .frame_sample         (frame_sample),
    .history_frame        (history_frame),
    .relock_count         (relock_count),
    .clear_offphase_count (clear_offphase_count),
    .clear_offphase_seen  (clear_offphase_seen),
    .clear_relocked       (clear_relocked),
    .swap_request         (swap_request),
    .swap_done            (swap_done),
    .locked               (locked),
    .running              (running),
    .offphase_seen        (offphase_seen),
    .relocked             (relocked),
    .offphase_count       (offphase_count)
  );

  // Partitions, south to north. Core chain k runs through chain k of every
  // partition; the end of the chains is stitched through the top registers
  // at scan insertion.
  assign tower_scan[0] = scan_in[TOWER_CHAINS-1:0];

`ifdef TPG_DERIVATIVE
  tpg_tower_d4 u_tower0 (
`else
  tpg_tower u_tower0 (
`endif
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .smp_code     (smp_code[CODE_W*DEPTHS*0 +: CODE_W*DEPTHS]),
    .smp_capid    (smp_capid[CAPID_W*DEPTHS*0 +: CAPID_W*DEPTHS]),
    .frame_start  (frame_start),
    .frame_sample (frame_sample),
    .frame_bank   (frame_bank),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_error    (cfg_error[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .fit_valid    (fit_valid[0]),
    .fit_amp      (fit_amp[0]),
    .fit_time     (fit_time[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (tower_scan[0]),
    .scan_out     (tower_scan[1])
  );

`ifdef TPG_DERIVATIVE
  tpg_tower_d4 u_tower1 (
`else
  tpg_tower u_tower1 (
`endif
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .smp_code     (smp_code[CODE_W*DEPTHS*1 +: CODE_W*DEPTHS]),
    .smp_capid    (smp_capid[CAPID_W*DEPTHS*1 +: CAPID_W*DEPTHS]),
    .frame_start  (frame_start),
    .frame_sample (frame_sample),
    .frame_bank   (frame_bank),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_error    (cfg_error[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .fit_valid    (fit_valid[1]),
    .fit_amp      (fit_amp[1]),
    .fit_time     (fit_time[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (tower_scan[1]),
    .scan_out     (tower_scan[2])
  );

`ifdef TPG_DERIVATIVE
  tpg_tower_d4 u_tower2 (
`else
  tpg_tower u_tower2 (
`endif
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .smp_code     (smp_code[CODE_W*DEPTHS*2 +: CODE_W*DEPTHS]),
    .smp_capid    (smp_capid[CAPID_W*DEPTHS*2 +: CAPID_W*DEPTHS]),
    .frame_start  (frame_start),
    .frame_sample (frame_sample),
    .frame_bank   (frame_bank),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_error    (cfg_error[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .fit_valid    (fit_valid[2]),
    .fit_amp      (fit_amp[2]),
    .fit_time     (fit_time[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (tower_scan[2]),
    .scan_out     (tower_scan[3])
  );

`ifdef TPG_DERIVATIVE
  tpg_tower_d4 u_tower3 (
`else
  tpg_tower u_tower3 (
`endif
    .clk_core     (clk_core),
    .rst_n        (core_reset_n),
    .smp_code     (smp_code[CODE_W*DEPTHS*3 +: CODE_W*DEPTHS]),
    .smp_capid    (smp_capid[CAPID_W*DEPTHS*3 +: CAPID_W*DEPTHS]),
    .frame_start  (frame_start),
    .frame_sample (frame_sample),
    .frame_bank   (frame_bank),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_error    (cfg_error[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .fit_valid    (fit_valid[3]),
    .fit_amp      (fit_amp[3]),
    .fit_time     (fit_time[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (tower_scan[3]),
    .scan_out     (tower_scan[4])
  );

  // Sum each tower
  tpg_tower_result u_result0 (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fit_valid          (fit_valid[0]),
    .fit_amp            (fit_amp[0]),
    .fit_time           (fit_time[0]),
    .flag_energy        (flag_energy),
    .result_valid       (result_valid[0]),
    .result_positive    (result_positive[0]),
    .result_energy      (result_energy[0]),
    .result_energy_high (result_energy_high[0]),
    .result_product     (result_product[0]),
    .result_shift       (result_shift[0])
  );

  tpg_tower_result u_result1 (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fit_valid          (fit_valid[1]),
    .fit_amp            (fit_amp[1]),
    .fit_time           (fit_time[1]),
    .flag_energy        (flag_energy),
    .result_valid       (result_valid[1]),
    .result_positive    (result_positive[1]),
    .result_energy      (result_energy[1]),
    .result_energy_high (result_energy_high[1]),
    .result_product     (result_product[1]),
    .result_shift       (result_shift[1])
  );

  tpg_tower_result u_result2 (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fit_valid          (fit_valid[2]),
    .fit_amp            (fit_amp[2]),
    .fit_time           (fit_time[2]),
    .flag_energy        (flag_energy),
    .result_valid       (result_valid[2]),
    .result_positive    (result_positive[2]),
    .result_energy      (result_energy[2]),
    .result_energy_high (result_energy_high[2]),
    .result_product     (result_product[2]),
    .result_shift       (result_shift[2])
  );

  tpg_tower_result u_result3 (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .fit_valid          (fit_valid[3]),
    .fit_amp            (fit_amp[3]),
    .fit_time           (fit_time[3]),
    .flag_energy        (flag_energy),
    .result_valid       (result_valid[3]),
    .result_positive    (result_positive[3]),
    .result_energy      (result_energy[3]),
    .result_energy_high (result_energy_high[3]),
    .result_product     (result_product[3]),
    .result_shift       (result_shift[3])
  );

  // Format the primitive word
  tpg_primitive u_primitive (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .result_valid       (result_valid),
    .result_positive    (result_positive),
    .result_energy      (result_energy),
    .result_energy_high (result_energy_high),
    .result_product     (result_product),
    .result_shift       (result_shift),
    .flag_time          (flag_time),
    .prim_data          (prim_data),
    .prim_valid         (prim_valid)
  );

  // Write the history
  tpg_history u_history (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .history_frame (history_frame),
    .write_enable  (history_write),
    .write_pointer (history_pointer),
    .written_count (history_count)
  );

  tpg_hist_ram u_history_low (
    .scan_mode     (scan_mode),
    .write_clk     (clk_core),
    .write_enable  (history_write),
    .write_address (history_pointer),
    .write_data    (prim_data[31:0]),
    .read_clk      (clk_ro),
    .read_enable   (history_read),
    .read_address  (history_read_address),
    .read_data     (history_low)
  );

  tpg_hist_ram u_history_high (
    .scan_mode     (scan_mode),
    .write_clk     (clk_core),
    .write_enable  (history_write),
    .write_address (history_pointer),
    .write_data    (prim_data[63:32]),
    .read_clk      (clk_ro),
    .read_enable   (history_read),
    .read_address  (history_read_address),
    .read_data     (history_high)
  );

  // Read out the history
  tpg_readout u_readout (
    .clk             (clk_ro),
    .rst_n           (ro_reset_n),
    .core_reset_n    (core_released_n),
    .core_pointer    (history_pointer),
    .core_count      (history_count),
    .core_offset     (ro_offset),
    .core_window     (ro_window),
    .ro_l1a          (ro_l1a),
    .read_enable     (history_read),
    .read_address    (history_read_address),
    .read_data_low   (history_low),
    .read_data_high  (history_high),
    .ro_data         (ro_data),
    .ro_valid        (ro_valid),
    .ro_first        (ro_first),
    .dropped_accepts (dropped_accepts),
    .dropped_windows (dropped_windows)
  );

  // Pass the raw-data bus
  tpg_raw_bus u_raw_bus (
    .clk     (clk_ro),
    .raw_in  (raw_in),
    .raw_out (raw_out)
  );

  // Serve the configuration bus
  tpg_ahb_slave u_ahb_slave (
    .clk            (clk_ahb),
    .rst_n          (ahb_reset_n),
    .scan_en        (scan_en),
    .core_reset_n   (core_released_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  tpg_config_core u_config_core (
    .clk                     (clk_core),
    .rst_n                   (core_reset_n),
    .scan_en                 (scan_en),
    .request                 (request),
    .held_address            (held_address),
    .held_write              (held_write),
    .held_wdata              (held_wdata),
    .acknowledge             (acknowledge),
    .response_data           (response_data),
    .response_error          (response_error),
    .running                 (running),
    .locked                  (locked),
    .offphase_seen           (offphase_seen),
    .relocked                (relocked),
    .offphase_count          (offphase_count),
    .frame_bank              (frame_bank),
    .relock_count            (relock_count),
    .clear_offphase_count    (clear_offphase_count),
    .clear_offphase_seen     (clear_offphase_seen),
    .clear_relocked          (clear_relocked),
    .swap_request            (swap_request),
    .swap_done               (swap_done),
    .history_pointer         (history_pointer),
    .history_count           (history_count),
    .readout_dropped_accepts (dropped_accepts),
    .readout_dropped_windows (dropped_windows),
    .flag_energy             (flag_energy),
    .flag_time               (flag_time),
    .ro_offset               (ro_offset),
    .ro_window               (ro_window),
    .cfg_req                 (cfg_req),
    .cfg_write               (cfg_write),
    .cfg_addr                (cfg_addr),
    .cfg_wdata               (cfg_wdata),
    .cfg_ack                 (cfg_ack),
    .cfg_error               (cfg_error),
    .cfg_rdata               (cfg_rdata)
  );

  // Leave the scan outputs to scan insertion
  assign scan_out = '0;
  assign unused_scan = {scan_in[TOP_CHAINS-1:TOWER_CHAINS], tower_scan[TOWERS]};

endmodule
