// Channel template fit

module tpg_fit
  import tpg_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [3:0][SAMPLE_W-1:0]        history,
  input  logic [COEF_DATA_W-1:0]          word,
  input  logic                            first,
  input  logic                            second,
  input  logic                            first_result,
  input  logic                            first_load,
  input  logic                            first_keep,
  input  logic                            second_load,
  input  logic                            second_keep,
  output logic signed [AMP_W-1:0]         amplitude,
  output logic signed [AMP_W:0]           amplitude_time
);

  // A kept amplitude above zero stays below 2^16, since the tail only lowers
  // the weighted sum, which is at most 47958.
  localparam int PRODUCT_W = SAMPLE_W + 8;
  localparam int SUM_W = PRODUCT_W + 2;
  localparam int TAIL_W = 16;

  logic                         weigh_clk;
  logic                         finish_clk;
  logic                         first_kept_clk;
  logic                         second_kept_clk;
  logic signed [SAMPLE_W-1:0]   sample0;
  logic signed [SAMPLE_W-1:0]   sample1;
  logic signed [SAMPLE_W-1:0]   sample2;
  logic [TAIL_W-1:0]            first_kept;
  logic [TAIL_W-1:0]            second_kept;
  logic [TAIL_W-1:0]            base;

  logic signed [7:0]            amp_weight0;
  logic signed [7:0]            amp_weight1;
  logic signed [7:0]            amp_weight2;
  logic signed [7:0]            time_weight0;
  logic signed [7:0]            time_weight1;
  logic signed [7:0]            time_weight2;
  logic [7:0]                   amp_tail_weight;
  logic signed [7:0]            time_tail_weight;

  logic signed [PRODUCT_W-1:0]  amp_product0;
  logic signed [PRODUCT_W-1:0]  amp_product1;
  logic signed [PRODUCT_W-1:0]  amp_product2;
  logic signed [PRODUCT_W-1:0]  time_product0;
  logic signed [PRODUCT_W-1:0]  time_product1;
  logic signed [PRODUCT_W-1:0]  time_product2;
  logic signed [SUM_W-1:0]      amp_sum;
  logic signed [SUM_W-1:0]      time_sum;
  logic [TAIL_W+7:0]            amp_tail;
  logic signed [TAIL_W+8:0]     time_tail;

  logic signed [AMP_W-1:0]      amp_weighted;
  logic signed [AMP_W-1:0]      time_weighted;
  logic [TAIL_W-1:0]            amp_tail_term;
  logic signed [AMP_W:0]        time_tail_term;
  logic signed [AMP_W-1:0]      amplitude_next;
  logic signed [AMP_W:0]        time_next;

  // Clock the stages only in the cycles of the two iterations. The kept
  // amplitudes stay open in reset, so that they clear without a reset edge.
  tpg_clock_gate u_weigh_gate (
    .clk         (clk_core),
    .enable      (first | second),
    .test_enable (scan_en),
    .gated_clk   (weigh_clk)
  );

  tpg_clock_gate u_finish_gate (
    .clk         (clk_core),
    .enable      (first_result | second_load),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  tpg_clock_gate u_first_kept_gate (
    .clk         (clk_core),
    .enable      (first_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (first_kept_clk)
  );

  tpg_clock_gate u_second_kept_gate (
    .clk         (clk_core),
    .enable      (second_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (second_kept_clk)
  );

  // Select the window and the tail of the iteration
  assign sample0  = second ? history[3] : history[2];
  assign sample1  = second ? history[2] : history[1];
  assign sample2  = second ? history[1] : history[0];
  assign base     = second ? second_kept : first_kept;

  // Split the coefficient word
  assign amp_weight0      = word[7:0];
  assign amp_weight1      = word[15:8];
  assign amp_weight2      = word[23:16];
  assign time_weight0     = word[31:24];
  assign time_weight1     = word[39:32];
  assign time_weight2     = word[47:40];
  assign amp_tail_weight  = word[55:48];
  assign time_tail_weight = word[63:56];

  // Weight the samples
  assign amp_product0  = amp_weight0 * sample0;
  assign amp_product1  = amp_weight1 * sample1;
  assign amp_product2  = amp_weight2 * sample2;
  assign time_product0 = time_weight0 * sample0;
  assign time_product1 = time_weight1 * sample1;
  assign time_product2 = time_weight2 * sample2;

  assign amp_sum  = SUM_W'(amp_product0) + SUM_W'(amp_product1) + SUM_W'(amp_product2);
  assign time_sum = SUM_W'(time_product0) + SUM_W'(time_product1) + SUM_W'(time_product2);

  // Weight the tail of the previous pulse
  assign amp_tail  = amp_tail_weight * base;
  assign time_tail = time_tail_weight * signed'({1'b0, base});

  always_ff @(posedge weigh_clk) begin
    amp_weighted   <= AMP_W'(amp_sum >>> 6);
    time_weighted  <= AMP_W'(time_sum >>> 6);
    amp_tail_term  <= TAIL_W'(amp_tail >> 8);
    time_tail_term <= (AMP_W + 1)'(time_tail >>> 6);
  end

  // Remove the tail. The results always fit these widths, so the
  // subtractions are taken modulo them.
  assign amplitude_next = amp_weighted - signed'({2'b0, amp_tail_term});
  assign time_next      = (AMP_W + 1)'(time_weighted) - time_tail_term;

  always_ff @(posedge finish_clk) begin
    amplitude      <= amplitude_next;
    amplitude_time <= time_next;
  end

  // Keep the amplitudes for the next crossing's tails, clipped at zero
  always_ff @(posedge first_kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_kept <= '0;
    end else begin
      first_kept <= (first_keep && !amplitude[AMP_W-1]) ? TAIL_W'(amplitude) : '0;
    end
  end

  always_ff @(posedge second_kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      second_kept <= '0;
    end else begin
      second_kept <= (second_keep && !amplitude_next[AMP_W-1]) ? TAIL_W'(amplitude_next) : '0;
    end
  end

endmodule
