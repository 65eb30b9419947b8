// Four-cycle frame lemma

module frame_lemma (
  input logic       clk,
  input logic       smp_valid,
  input logic [3:0] relock_count,
  input logic       clear_offphase_count,
  input logic       clear_offphase_seen,
  input logic       clear_relocked,
  input logic       swap_request
);

  logic rst_n = 0;
  logic frame_start;
  logic frame_bank;
  logic frame_sample;
  logic history_frame;
  logic swap_done;
  logic locked;
  logic running;
  logic offphase_seen;
  logic relocked;
  logic [15:0] offphase_count;

  always @(posedge clk) rst_n <= 1;

  tpg_frame dut (.clk(clk), .rst_n(rst_n), .*);

  // frame starts and crossing validity of the last eight edges
  logic [7:0] starts = 0;
  logic [7:0] samples = 0;
  always @(posedge clk) begin
    starts <= {starts[6:0], frame_start};
    samples <= {samples[6:0], frame_sample};
  end

  // A frame that started seven edges ago and lasted four cycles has an
  // invalid crossing, sampled three edges after its start
  always @(posedge clk)
    if (rst_n && starts[7] && !starts[6] && !starts[5] && !starts[4] && starts[3])
      assert (!samples[4]);

endmodule
