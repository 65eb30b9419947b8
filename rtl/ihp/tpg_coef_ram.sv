// Coefficient memory, 256 x 64

module tpg_coef_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        macro_write;
  logic        accessed;
  logic        capture_clk;

  // Hold the write enable low in scan mode. A_REN stays on the ungated
  // write, so a write cycle in scan mode neither writes nor reads.
  assign macro_write = write & ~scan_mode;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (macro_write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (64'b0),
    .A_BIST_BM   (64'b0)
  );

  // Capture the read data only at the edge after an access. The macro
  // holds its output in between, so the register holds the same word.
  always_ff @(posedge clk) begin
    accessed <= enable;
  end

  tpg_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accessed),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
