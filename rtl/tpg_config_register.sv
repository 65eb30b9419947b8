// Configuration register

module tpg_config_register #(
  parameter int               WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;
  logic open;

  // Keep the gate open during reset. A simulator that sees no falling edge
  // on rst_n at time zero then still clears the group on the clock.
  assign open = write | ~rst_n;

  tpg_clock_gate u_gate (
    .clk         (clk),
    .enable      (open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET;
    end else begin
      value <= data;
    end
  end

endmodule
