// Tower frame control

module tpg_frame_control (
  input  logic clk_core,
  input  logic rst_n,
  input  logic frame_start,
  input  logic frame_bank,
  input  logic frame_sample,
  output logic start,
  output logic bank,
  output logic charge_valid,
  output logic charge_load,
  output logic window_valid,
  output logic fit_load,
  output logic fit_valid
);

  logic        sample;
  logic [3:1]  stage;
  logic [1:0]  crossing_valid;
  logic [11:5] window_delay;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      start          <= 1'b0;
      bank           <= 1'b0;
      sample         <= 1'b0;
      stage          <= '0;
      crossing_valid <= '0;
      window_valid   <= 1'b0;
      window_delay   <= '0;
      fit_valid      <= 1'b0;
    end else begin
      // capture at the east edge
      start  <= frame_start;
      bank   <= frame_bank;
      sample <= frame_sample;

      // count the edges after a frame start
      stage <= {stage[2:1], start};

      // crossing validity, taken at E3 of each crossing
      if (stage[3]) begin
        crossing_valid <= {crossing_valid[0], sample};
      end

      // window validity at E4 of its last crossing, carried to the output
      window_valid <= stage[3] & sample & crossing_valid[0] & crossing_valid[1];
      window_delay <= {window_delay[10:5], window_valid};
      fit_valid    <= window_delay[11];
    end
  end

  // The pileup sum lags the sample history by one edge, as the validity
  // history lags it, so the second entries of both name one crossing.
  assign charge_valid = crossing_valid[1];

  // Load the pileup sum once the history has shifted, and the fit results
  // in the cycle of a result and the cycle after, which clears them
  assign charge_load = stage[3];
  assign fit_load    = window_delay[11] | fit_valid;

endmodule
