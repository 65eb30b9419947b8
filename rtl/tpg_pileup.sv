// Tower pileup class

module tpg_pileup
  import tpg_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             scan_en,
  input  logic [DEPTHS-1:0][SAMPLE_W-1:0]  charge,
  input  logic                             charge_valid,
  input  logic                             charge_load,
  input  logic [15:0]                      threshold1,
  input  logic [15:0]                      threshold2,
  input  logic [15:0]                      threshold3,
  output logic [1:0]                       pileup_class
);

  localparam int SUM_W = (DEPTHS > 4) ? SAMPLE_W + 3 : SAMPLE_W + 2;

  logic                    total_clk;
  logic signed [SUM_W-1:0] total_next;
  logic signed [SUM_W-1:0] total;
  logic signed [SUM_W-1:0] masked;

  // Sum the tower's charge
  always_comb begin
    total_next = '0;
    for (int depth = 0; depth < DEPTHS; depth++) begin
      total_next = total_next + SUM_W'(signed'(charge[depth]));
    end
  end

  // Load the sum the cycle after the history shifts, the only cycle in which
  // the charge changes
  tpg_clock_gate u_total_gate (
    .clk         (clk_core),
    .enable      (charge_load),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= total_next;
  end

  // Compare with the thresholds
  assign masked = charge_valid ? total : '0;

  always_ff @(posedge clk_core) begin
    pileup_class <= 2'(masked > signed'(threshold1))
                  + 2'(masked > signed'(threshold2))
                  + 2'(masked > signed'(threshold3));
  end

endmodule
