// History memory, 512 x 32

module tpg_hist_ram (
  input  logic        scan_mode,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic [31:0] unused_write_port;

  // Write on port 0, read on port 1. Port 0 reads instead in scan mode.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (!write_enable),
    .web0   (scan_mode),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_write_port),
    .clk1   (read_clk),
    .csb1   (!read_enable),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // Capture at the next rising edge: the macro drives its data after the
  // falling edge, which gives the same cycle as the IHP macro.
  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
