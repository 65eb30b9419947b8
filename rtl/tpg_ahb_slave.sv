// AHB-Lite configuration slave

module tpg_ahb_slave
  import tpg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // synchronized core reset, core domain
  input  logic        core_reset_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // request to the core, with held address and data
  output logic        request,
  output logic [15:2] held_address,
  output logic        held_write,
  output logic [31:0] held_wdata,

  // acknowledge from the core, with held response
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTITY = {24'h545047, 8'(DEPTHS)};

  typedef enum logic [1:0] {
    READY,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   core_ready;
  logic   acknowledge_sync;
  logic   transfer;
  logic   word_access;
  logic   top_mapped;
  logic   tower_mapped;
  logic   mapped;
  logic   identity;
  logic   address_load;
  logic   data_load;
  logic   address_clock;
  logic   data_clock;
  logic   unused_sequential;

  // Synchronize the core-in-reset flag
  tpg_sync u_core_ready (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_ready)
  );

  // Keep the acknowledge synchronizer out of the slave reset, so that after
  // a reset the slave still sees an acknowledge that the core holds.
  tpg_sync u_acknowledge (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Decode the address phase
  assign unused_sequential = ahb_htrans[0];
  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign top_mapped = (ahb_haddr[15:6] == '0) && (ahb_haddr[5:2] <= 4'd11);
  assign tower_mapped = (ahb_haddr[15:13] >= 3'd1) && (ahb_haddr[15:13] <= 3'(TOWERS));
  assign mapped = word_access && (top_mapped || tower_mapped);
  assign identity = (ahb_haddr[15:2] == '0);

  // Hold the address and data, without reset. Load nothing during a reset,
  // because the core may still take the values of a request that the reset
  // withdrew.
  assign address_load = rst_n && (state == READY) && transfer && mapped && !identity && core_ready;
  assign data_load = (state == START) && core_ready && !acknowledge_sync;

  tpg_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  tpg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge address_clock) begin
    held_address <= ahb_haddr[15:2];
    held_write <= ahb_hwrite;
  end

  always_ff @(posedge data_clock) begin
    held_wdata <= ahb_hwdata;
  end

  // Run the transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= READY;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      case (state)
        READY: begin
          ahb_hrdata <= '0;
          if (!transfer) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end else if (mapped && identity) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= ahb_hwrite ? '0 : IDENTITY;
          end else if (mapped && core_ready) begin
            state <= START;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end
        START: begin
          if (!core_ready) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_sync) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_ready) begin
            state <= ERROR;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            if (response_error) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= READY;
              ahb_hreadyout <= 1'b1;
              ahb_hrdata <= held_write ? '0 : response_data;
            end
          end
        end
        ERROR: begin
          state <= READY;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

endmodule
