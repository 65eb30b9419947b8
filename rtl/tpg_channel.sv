// Depth channel

module tpg_channel
  import tpg_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        scan_mode,

  // sample from the west-edge register
  input  logic [CODE_W-1:0]           code,
  input  logic [CAPID_W-1:0]          capid,

  // frame control from the east edge
  input  logic                        start,
  input  logic                        bank,
  input  logic                        window_valid,
  input  logic [1:0]                  pileup_class,

  // calibration
  input  logic [3:0][9:0]             pedestal,
  input  logic [9:0]                  gain,
  input  logic [4:0]                  nominal_phase,
  input  logic [AMP_W-2:0]            amp_floor,

  // coefficient access
  input  logic                        coef_request,
  input  logic                        coef_write,
  input  logic [6:0]                  coef_word,
  input  logic [COEF_DATA_W-1:0]      coef_data,
  input  logic                        coef_high,
  output logic                        coef_done,
  output logic [31:0]                 coef_read_data,

  // results
  output logic [SAMPLE_W-1:0]         previous_charge,
  output logic [AMP_W-1:0]            result_amp,
  output logic [TIME_W-1:0]           result_time
);

  logic [11:1]                 stage;
  logic                        read_word_clk;
  logic                        coef_clear;
  logic                        result_clk;
  logic [3:0][SAMPLE_W-1:0]    history;
  logic                        ram_enable;
  logic                        ram_write;
  logic [COEF_ADDR_W-1:0]      ram_address;
  logic [COEF_DATA_W-1:0]      ram_read_data;
  logic                        valid;
  logic signed [AMP_W-1:0]     amplitude;
  logic signed [AMP_W:0]       amplitude_time;
  logic [4:0]                  corrected_phase;
  logic signed [5:0]           phase_step;
  logic                        owner;
  logic                        first_keep_next;
  logic                        first_keep;
  logic                        second_keep;
  logic signed [5:0]           first_step;
  logic signed [5:0]           second_step;
  logic signed [TIME_W-1:0]    time_next;

  // Count the edges after a frame start. stage[k] is high in the cycle after
  // edge t + k, where edge t captured the frame start at the east edge.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[10:1], start};
    end
  end

  // Calibrate the samples
  tpg_linearize u_linearize (
    .clk_core  (clk_core),
    .scan_en   (scan_en),
    .code      (code),
    .capid     (capid),
    .pedestal  (pedestal),
    .gain      (gain),
    .move      (start),
    .subtract  (stage[1]),
    .shift     (stage[2]),
    .history   (history)
  );

  assign previous_charge = history[1];

  // Schedule the coefficient memory
  tpg_sram_schedule u_schedule (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .first_read      (start),
    .bank            (bank),
    .pileup_class    (pileup_class),
    .nominal_phase   (nominal_phase),
    .context_shift   (stage[2]),
    .second_read     (stage[5]),
    .window_valid    (valid),
    .corrected_phase (corrected_phase),
    .coef_request    (coef_request),
    .coef_write      (coef_write),
    .coef_word       (coef_word),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .ram_address     (ram_address),
    .coef_done       (coef_done)
  );

  tpg_coef_ram u_coef_ram (
    .clk        (clk_core),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (coef_data),
    .read_data  (ram_read_data)
  );

  // Register the half that a configuration read asked for, here beside the
  // memory, so that the long wires to the configuration block start at a flop.
  // It is zero in every other cycle, so the tower joins the channels by OR.
  // The group is clocked only to load the word and to clear it again.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      coef_clear <= 1'b0;
    end else begin
      coef_clear <= coef_done;
    end
  end

  tpg_clock_gate u_read_word_gate (
    .clk         (clk_core),
    .enable      (coef_done | coef_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_data <= '0;
    end else if (coef_done) begin
      coef_read_data <= coef_high ? ram_read_data[63:32] : ram_read_data[31:0];
    end else begin
      coef_read_data <= '0;
    end
  end

  // Fit both iterations on one set of multipliers. The check waits for the
  // reset, because a random start state may hold both stages, and rests
  // while scan_mode is high, because scan loads any state.
  assert property (@(posedge clk_core) disable iff (!rst_n || scan_mode) !(stage[3] && stage[8]));

  tpg_fit u_fit (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .history        (history),
    .word           (ram_read_data),
    .first          (stage[3]),
    .second         (stage[8]),
    .first_result   (stage[4]),
    .first_load     (stage[5]),
    .first_keep     (first_keep_next),
    .second_load    (stage[9]),
    .second_keep    (second_keep),
    .amplitude      (amplitude),
    .amplitude_time (amplitude_time)
  );

  tpg_phase_select u_phase_select (
    .amplitude       (amplitude),
    .amplitude_time  (amplitude_time),
    .amp_floor       (amp_floor),
    .nominal_phase   (nominal_phase),
    .corrected_phase (corrected_phase),
    .phase_step      (phase_step),
    .owner           (owner)
  );

  // Carry the window's validity, owner flag and phase step to iteration 2.
  // Frames last three or four cycles, so one copy at t + 8 holds them until
  // the result at t + 11, before the next window overwrites the first set.
  assign first_keep_next = valid & owner;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      valid       <= 1'b0;
      first_keep  <= 1'b0;
      second_keep <= 1'b0;
      first_step  <= '0;
      second_step <= '0;
    end else begin
      if (stage[4]) begin
        valid <= window_valid;
      end
      if (stage[5]) begin
        first_keep <= first_keep_next;
        first_step <= phase_step;
      end
      if (stage[7]) begin
        second_keep <= first_keep;
        second_step <= first_step;
      end
    end
  end

  // Add the phase term and send the result for one cycle. The result is
  // clocked only to load it and to clear it the cycle after.
  assign time_next = TIME_W'(amplitude_time + amplitude * second_step);

  tpg_clock_gate u_result_gate (
    .clk         (clk_core),
    .enable      (stage[10] | stage[11] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_amp  <= '0;
      result_time <= '0;
    end else begin
      result_amp  <= (stage[10] && second_keep) ? amplitude : '0;
      result_time <= (stage[10] && second_keep) ? time_next : '0;
    end
  end

endmodule
