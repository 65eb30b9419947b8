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

  // Hold the write enable low in scan mode
  assign macro_write = write & ~scan_mode;

  // Two 32-bit halves on the read-write port. The macro gives its data after
  // the falling edge, so the capture at the next rising edge matches IHP.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~macro_write),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data[31:0]),
    .dout0  (macro_data[31:0]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'b0),
    .dout1  ()
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~macro_write),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data[63:32]),
    .dout0  (macro_data[63:32]),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'b0),
    .dout1  ()
  );

  // Capture the read data only at the edge after an access, the one edge at
  // which the macro's output is a word that the channel reads.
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
