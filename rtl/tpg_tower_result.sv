// Tower sums and reciprocal

module tpg_tower_result
  import tpg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // fit results from the partition, loaded there at E18
  input  logic                     fit_valid,
  input  logic [AMP_W*DEPTHS-1:0]  fit_amp,
  input  logic [TIME_W*DEPTHS-1:0] fit_time,

  // delayed-flag energy threshold
  input  logic [ENERGY_W-1:0]      flag_energy,

  // E24 results to the formatter
  output logic                     result_valid,
  output logic                     result_positive,
  output logic [9:0]               result_energy,
  output logic                     result_energy_high,
  output logic [24:0]              result_product,
  output logic [4:0]               result_shift
);

  logic [AMP_W*DEPTHS-1:0]  amp_capture;
  logic [TIME_W*DEPTHS-1:0] time_capture;
  logic [4:0]               valid_pipe;
  logic [ENERGY_W-1:0]      amp_sum;
  logic [TIMESUM_W-1:0]     time_sum;
  logic [ENERGY_W-1:0]      energy;
  logic [TIMESUM_W-1:0]     weighted_time;
  logic                     energy_positive;
  logic [9:0]               energy_field;
  logic [2:0]               positive_pipe;
  logic [2:0]               energy_high_pipe;
  logic [2:0][9:0]          energy_pipe;
  logic [2:0][TIMESUM_W-1:0] time_pipe;
  logic [4:0]               shift;
  logic [16:0]              reciprocal;
  logic [40:0]              product;
  logic                     capture_clk;
  logic                     sum_clk;
  logic                     field_clk;
  logic                     result_clk;

  // Clock each stage only in the cycle that carries a valid window, as the
  // valid pipe marks it. The formatter reads the results of valid windows alone.
  tpg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fit_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  tpg_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_pipe[0]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  tpg_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (valid_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  tpg_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid_pipe[4]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // Capture the fit results (E19)
  always_ff @(posedge capture_clk) begin
    amp_capture <= fit_amp;
    time_capture <= fit_time;
  end

  // Sum the tower (E20)
  always_comb begin
    amp_sum = '0;
    time_sum = '0;
    for (int depth = 0; depth < DEPTHS; depth++) begin
      amp_sum = amp_sum + ENERGY_W'($signed(amp_capture[AMP_W*depth +: AMP_W]));
      time_sum = time_sum + TIMESUM_W'($signed(time_capture[TIME_W*depth +: TIME_W]));
    end
  end

  always_ff @(posedge sum_clk) begin
    energy <= amp_sum;
    weighted_time <= time_sum;
  end

  // Take the reciprocal of the energy (E21 to E23)
  tpg_reciprocal u_reciprocal (
    .clk             (clk),
    .scan_en         (scan_en),
    .load_log        (valid_pipe[1]),
    .load_index      (valid_pipe[2]),
    .load_reciprocal (valid_pipe[3]),
    .energy          (energy[17:0]),
    .shift           (shift),
    .reciprocal      (reciprocal)
  );

  // Form the energy field and compare the flag threshold (E21)
  assign energy_positive = !energy[ENERGY_W-1] && (energy != '0);
  assign energy_field = (energy[ENERGY_W-2:15] != '0) ? 10'd1023 : energy[14:5];

  always_ff @(posedge field_clk) begin
    positive_pipe[0] <= energy_positive;
    energy_high_pipe[0] <= energy_positive && (energy > flag_energy);
    energy_pipe[0] <= energy_positive ? energy_field : 10'd0;
    time_pipe[0] <= weighted_time;
  end

  // Carry the rest beside the reciprocal (E22, E23)
  for (genvar stage = 1; stage < 3; stage++) begin : g_carry
    logic carry_clk;

    tpg_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_pipe[stage+1]),
      .test_enable (scan_en),
      .gated_clk   (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      positive_pipe[stage] <= positive_pipe[stage-1];
      energy_high_pipe[stage] <= energy_high_pipe[stage-1];
      energy_pipe[stage] <= energy_pipe[stage-1];
      time_pipe[stage] <= time_pipe[stage-1];
    end
  end

  // Multiply the time sum by the reciprocal, dropping 16 bits of the shift (E24)
  assign product = $signed(time_pipe[2]) * $signed({1'b0, reciprocal});

  always_ff @(posedge result_clk) begin
    result_positive <= positive_pipe[2];
    result_energy_high <= energy_high_pipe[2];
    result_energy <= energy_pipe[2];
    result_product <= 25'(product >> 16);
    result_shift <= shift;
  end

  // Carry the window valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      result_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[3:0], fit_valid};
      result_valid <= valid_pipe[4];
    end
  end

endmodule
