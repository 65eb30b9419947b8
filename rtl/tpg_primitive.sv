// Primitive word formatter

module tpg_primitive
  import tpg_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // E24 tower results
  input  logic [TOWERS-1:0]        result_valid,
  input  logic [TOWERS-1:0]        result_positive,
  input  logic [TOWERS-1:0][9:0]   result_energy,
  input  logic [TOWERS-1:0]        result_energy_high,
  input  logic [TOWERS-1:0][24:0]  result_product,
  input  logic [TOWERS-1:0][4:0]   result_shift,

  // delayed-flag time threshold, signed
  input  logic [4:0]               flag_time,

  // E25 primitive word
  output logic [16*TOWERS-1:0]     prim_data,
  output logic                     prim_valid
);

  logic                        word_valid;
  logic [TOWERS-1:0][24:0]     shifted;
  logic [TOWERS-1:0][4:0]      time_field;
  logic [TOWERS-1:0]           flag;
  logic [TOWERS-1:0][15:0]     field;
  logic                        word_clk;

  assign word_valid = &result_valid;

  // Shift and clamp the time, and set the flag
  always_comb begin
    for (int tower = 0; tower < TOWERS; tower++) begin
      shifted[tower] = $signed(result_product[tower]) >>> result_shift[tower];
      if (!result_positive[tower]) begin
        time_field[tower] = 5'd0;
      end else if ($signed(shifted[tower]) > 25'sd15) begin
        time_field[tower] = 5'd15;
      end else if ($signed(shifted[tower]) < -25'sd16) begin
        time_field[tower] = 5'b10000;
      end else begin
        time_field[tower] = shifted[tower][4:0];
      end
      flag[tower] = result_energy_high[tower] && ($signed(time_field[tower]) > $signed(flag_time));
      field[tower] = {flag[tower], time_field[tower], result_energy[tower]};
    end
  end

  // Register the word (E25). The word is clocked only to load it and to
  // clear it the cycle after, and stays open in reset to clear without a
  // reset edge.
  tpg_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_valid | prim_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_data <= '0;
    end else begin
      prim_data <= word_valid ? field : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
    end else begin
      prim_valid <= word_valid;
    end
  end

endmodule
