// Channel linearization and calibration

module tpg_linearize
  import tpg_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        scan_en,
  input  logic [CODE_W-1:0]           code,
  input  logic [CAPID_W-1:0]          capid,
  input  logic [3:0][9:0]             pedestal,
  input  logic [9:0]                  gain,
  input  logic                        move,
  input  logic                        subtract,
  input  logic                        shift,
  output logic [3:0][SAMPLE_W-1:0]    history
);

  logic                move_clk;
  logic                subtract_clk;
  logic                shift_clk;
  logic [CODE_W-1:0]   code_moved;
  logic [CAPID_W-1:0]  capid_moved;
  logic [2:0]          exponent;
  logic [4:0]          mantissa;
  logic [11:0]         linear;
  logic signed [12:0]  above_pedestal_next;
  logic signed [12:0]  above_pedestal;
  logic signed [23:0]  scaled;

  // Clock each stage in the one cycle of the frame that carries a sample
  tpg_clock_gate u_move_gate (
    .clk         (clk_core),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  tpg_clock_gate u_subtract_gate (
    .clk         (clk_core),
    .enable      (subtract),
    .test_enable (scan_en),
    .gated_clk   (subtract_clk)
  );

  tpg_clock_gate u_shift_gate (
    .clk         (clk_core),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  // Move the sample to the channel
  always_ff @(posedge move_clk) begin
    code_moved  <= code;
    capid_moved <= capid;
  end

  // Linearize and subtract the pedestal
  assign exponent = code_moved[7:5];
  assign mantissa = code_moved[4:0];

  always_comb begin
    if (exponent == 3'd0) begin
      linear = {7'd0, mantissa};
    end else begin
      linear = {6'd0, 1'b1, mantissa} << (exponent - 3'd1);
    end
  end

  assign above_pedestal_next = signed'({1'b0, linear}) - signed'({3'd0, pedestal[capid_moved]});

  always_ff @(posedge subtract_clk) begin
    above_pedestal <= above_pedestal_next;
  end

  // Apply the gain, unity at 512
  assign scaled = above_pedestal * signed'({1'b0, gain});

  // Shift the calibrated sample into the history, newest first
  always_ff @(posedge shift_clk) begin
    history <= {history[2:0], SAMPLE_W'(scaled >>> 9)};
  end

endmodule
