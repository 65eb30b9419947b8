// Channel coefficient memory schedule

module tpg_sram_schedule
  import tpg_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic                    first_read,
  input  logic                    bank,
  input  logic [1:0]              pileup_class,
  input  logic [4:0]              nominal_phase,
  input  logic                    context_shift,
  input  logic                    second_read,
  input  logic                    window_valid,
  input  logic [4:0]              corrected_phase,
  input  logic                    coef_request,
  input  logic                    coef_write,
  input  logic [6:0]              coef_word,
  output logic                    ram_enable,
  output logic                    ram_write,
  output logic [COEF_ADDR_W-1:0]  ram_address,
  output logic                    coef_done
);

  logic [2:0]  first_context;
  logic [2:0]  second_context;
  logic        second_access;
  logic        pending;
  logic        grant;
  logic        config_access;
  logic        config_macro;
  logic        address_clk;

  // Iteration 2 reads only for a valid window. A configuration access takes
  // any edge that neither iteration loads, which is one fixed slot of every
  // three-cycle frame, and never meets a read behind a lengthened frame.
  assign second_access = second_read & window_valid;
  assign grant         = pending & ~first_read & ~second_read;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable     <= 1'b0;
      ram_write      <= 1'b0;
      pending        <= 1'b0;
      config_access  <= 1'b0;
      config_macro   <= 1'b0;
      coef_done      <= 1'b0;
      first_context  <= '0;
      second_context <= '0;
    end else begin
      ram_enable    <= first_read | second_access | grant;
      ram_write     <= grant & coef_write;
      pending       <= (pending & ~grant) | coef_request;
      config_access <= grant;
      config_macro  <= config_access;
      coef_done     <= config_macro;

      // carry bank and class of the window to its iteration-2 address
      if (first_read) begin
        first_context <= {bank, pileup_class};
      end
      if (context_shift) begin
        second_context <= first_context;
      end
    end
  end

  // Load the address only for an access. The macro ignores it otherwise.
  tpg_clock_gate u_address_gate (
    .clk         (clk_core),
    .enable      (first_read | second_read | grant),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (first_read) begin
      ram_address <= {bank, pileup_class, nominal_phase};
    end else if (second_read) begin
      ram_address <= {second_context, corrected_phase};
    end else begin
      ram_address <= {~first_context[2], coef_word};
    end
  end

  // Check that the iteration reads and the configuration access never meet.
  // Scan loads any state, so the check rests while scan_mode is high.
  assert property (@(posedge clk_core) disable iff (!rst_n || scan_mode)
    !(first_read && second_access) && !(first_read && grant) && !(second_access && grant));

endmodule
