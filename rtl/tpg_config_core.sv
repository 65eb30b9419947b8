// Configuration, core side

module tpg_config_core
  import tpg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // request from the AHB slave, with held address and data
  input  logic                         request,
  input  logic [15:2]                  held_address,
  input  logic                         held_write,
  input  logic [31:0]                  held_wdata,

  // acknowledge to the AHB slave, with held response
  output logic                         acknowledge,
  output logic [31:0]                  response_data,
  output logic                         response_error,

  // frame control and status
  input  logic                         running,
  input  logic                         locked,
  input  logic                         offphase_seen,
  input  logic                         relocked,
  input  logic [15:0]                  offphase_count,
  input  logic                         frame_bank,
  output logic [3:0]                   relock_count,
  output logic                         clear_offphase_count,
  output logic                         clear_offphase_seen,
  output logic                         clear_relocked,
  output logic                         swap_request,
  input  logic                         swap_done,

  // history and readout status
  input  logic [HIST_ADDR_W-1:0]       history_pointer,
  input  logic [HIST_ADDR_W:0]         history_count,
  input  logic [15:0]                  readout_dropped_accepts,
  input  logic [15:0]                  readout_dropped_windows,

  // top registers
  output logic [ENERGY_W-1:0]          flag_energy,
  output logic [4:0]                   flag_time,
  output logic [8:0]                   ro_offset,
  output logic [5:0]                   ro_window,

  // partition configuration ports
  output logic [TOWERS-1:0]            cfg_req,
  output logic                         cfg_write,
  output logic [CFG_ADDR_W-1:0]        cfg_addr,
  output logic [31:0]                  cfg_wdata,
  input  logic [TOWERS-1:0]            cfg_ack,
  input  logic [TOWERS-1:0]            cfg_error,
  input  logic [TOWERS-1:0][31:0]      cfg_rdata
);

  // top register word addresses
  localparam logic [3:0] BANK = 4'd1;
  localparam logic [3:0] RELOCK_COUNT = 4'd2;
  localparam logic [3:0] STATUS = 4'd3;
  localparam logic [3:0] OFFPHASE_COUNT = 4'd4;
  localparam logic [3:0] FLAG_ENERGY = 4'd5;
  localparam logic [3:0] FLAG_TIME = 4'd6;
  localparam logic [3:0] RO_OFFSET = 4'd7;
  localparam logic [3:0] RO_WINDOW = 4'd8;
  localparam logic [3:0] RO_DROPPED_ACCEPTS = 4'd9;
  localparam logic [3:0] RO_DROPPED_WINDOWS = 4'd10;
  localparam logic [3:0] HISTORY = 4'd11;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TOWER,
    SWAP,
    ACKNOWLEDGE
  } state_t;

  state_t                 state;
  logic                   request_sync;
  logic                   accept;
  logic                   withdrawn;
  logic                   respond;
  logic [15:2]            access_address;
  logic                   access_write;
  logic [31:0]            access_wdata;
  logic                   access_clock;
  logic                   top_access;
  logic                   top_write;
  logic [3:0]             top_register;
  logic [1:0]             tower;
  logic [31:0]            top_read;
  logic                   finish;
  logic                   response_clock;
  logic [31:0]            response_next;
  logic                   error_next;
  logic [15:0]            dropped_accepts;
  logic [15:0]            dropped_windows;
  logic                   relock_load;
  logic                   flag_energy_load;
  logic                   flag_time_load;
  logic                   ro_offset_load;
  logic                   ro_window_load;
  logic                   relock_clock;
  logic                   flag_energy_clock;
  logic                   flag_time_clock;
  logic                   ro_offset_clock;
  logic                   ro_window_clock;

  // Synchronize the request
  tpg_sync u_request (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Hold new requests during the lock sequence
  assign accept = (state == IDLE) && request_sync && !running;

  // Take the held address and data
  tpg_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_address <= held_address;
    access_write <= held_write;
    access_wdata <= held_wdata;
  end

  // Decode the access
  assign top_access = (access_address[15:13] == 3'd0);
  assign top_register = access_address[5:2];
  assign top_write = (state == DECODE) && top_access && access_write;
  assign tower = 2'(access_address[15:13] - 3'd1);

  // Sample the readout counters, register to register
  always_ff @(posedge clk) begin
    dropped_accepts <= readout_dropped_accepts;
    dropped_windows <= readout_dropped_windows;
  end

  // Read a top register
  always_comb begin
    case (top_register)
      BANK:               top_read = {31'd0, frame_bank};
      RELOCK_COUNT:       top_read = {28'd0, relock_count};
      STATUS:             top_read = {28'd0, running, relocked, offphase_seen, locked};
      OFFPHASE_COUNT:     top_read = {16'd0, offphase_count};
      FLAG_ENERGY:        top_read = {12'd0, flag_energy};
      FLAG_TIME:          top_read = {27'd0, flag_time};
      RO_OFFSET:          top_read = {23'd0, ro_offset};
      RO_WINDOW:          top_read = {26'd0, ro_window};
      RO_DROPPED_ACCEPTS: top_read = {16'd0, dropped_accepts};
      RO_DROPPED_WINDOWS: top_read = {16'd0, dropped_windows};
      HISTORY:            top_read = {6'd0, history_count, 7'd0, history_pointer};
      default:            top_read = '0;
    endcase
  end

  // Pulse the write side effects
  assign swap_request = top_write && (top_register == BANK) && access_wdata[0];
  assign clear_offphase_seen = top_write && (top_register == STATUS) && access_wdata[1];
  assign clear_relocked = top_write && (top_register == STATUS) && access_wdata[2];
  assign clear_offphase_count = top_write && (top_register == OFFPHASE_COUNT);

  // Keep the register gates open during reset, so that a simulation that
  // starts in reset, with no reset edge, still loads the reset values.
  assign relock_load = (top_write && (top_register == RELOCK_COUNT)) || !rst_n;
  assign flag_energy_load = (top_write && (top_register == FLAG_ENERGY)) || !rst_n;
  assign flag_time_load = (top_write && (top_register == FLAG_TIME)) || !rst_n;
  assign ro_offset_load = (top_write && (top_register == RO_OFFSET)) || !rst_n;
  assign ro_window_load = (top_write && (top_register == RO_WINDOW)) || !rst_n;

  tpg_clock_gate u_relock_gate (
    .clk         (clk),
    .enable      (relock_load),
    .test_enable (scan_en),
    .gated_clk   (relock_clock)
  );

  tpg_clock_gate u_flag_energy_gate (
    .clk         (clk),
    .enable      (flag_energy_load),
    .test_enable (scan_en),
    .gated_clk   (flag_energy_clock)
  );

  tpg_clock_gate u_flag_time_gate (
    .clk         (clk),
    .enable      (flag_time_load),
    .test_enable (scan_en),
    .gated_clk   (flag_time_clock)
  );

  tpg_clock_gate u_ro_offset_gate (
    .clk         (clk),
    .enable      (ro_offset_load),
    .test_enable (scan_en),
    .gated_clk   (ro_offset_clock)
  );

  tpg_clock_gate u_ro_window_gate (
    .clk         (clk),
    .enable      (ro_window_load),
    .test_enable (scan_en),
    .gated_clk   (ro_window_clock)
  );

  always_ff @(posedge relock_clock or negedge rst_n) begin
    if (!rst_n) begin
      relock_count <= 4'd4;
    end else begin
      relock_count <= access_wdata[3:0];
    end
  end

  always_ff @(posedge flag_energy_clock or negedge rst_n) begin
    if (!rst_n) begin
      flag_energy <= 20'hFFFFF;
    end else begin
      flag_energy <= access_wdata[19:0];
    end
  end

  always_ff @(posedge flag_time_clock or negedge rst_n) begin
    if (!rst_n) begin
      flag_time <= 5'h0F;
    end else begin
      flag_time <= access_wdata[4:0];
    end
  end

  always_ff @(posedge ro_offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      ro_offset <= 9'd4;
    end else begin
      ro_offset <= access_wdata[8:0];
    end
  end

  always_ff @(posedge ro_window_clock or negedge rst_n) begin
    if (!rst_n) begin
      ro_window <= 6'd3;
    end else begin
      ro_window <= access_wdata[5:0];
    end
  end

  // Drive the partition ports
  assign cfg_write = access_write;
  assign cfg_addr = {access_address[12:2], 2'b00};
  assign cfg_wdata = access_wdata;

  // Complete the access
  assign finish = ((state == DECODE) && top_access && !swap_request) || ((state == TOWER) && cfg_ack[tower]) || ((state == SWAP) && swap_done);
  assign response_next = (state == TOWER) ? cfg_rdata[tower] : (access_write ? '0 : top_read);
  assign error_next = (state == TOWER) && cfg_error[tower];

  // Hold the response for the AHB slave

  tpg_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= response_next;
    response_error <= error_next;
  end

  // Acknowledge only a request that is still up: one that fell meanwhile
  // came from a slave reset, and the slave no longer waits for it.
  assign respond = request_sync && !withdrawn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      cfg_req <= '0;
    end else begin
      cfg_req <= '0;
      if (accept) begin
        withdrawn <= 1'b0;
      end else if (!request_sync) begin
        withdrawn <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!top_access) begin
            state <= TOWER;
            cfg_req[tower] <= 1'b1;
          end else if (swap_request) begin
            state <= SWAP;
          end else begin
            state <= respond ? ACKNOWLEDGE : IDLE;
            acknowledge <= respond;
          end
        end
        TOWER, SWAP: begin
          if (finish) begin
            state <= respond ? ACKNOWLEDGE : IDLE;
            acknowledge <= respond;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
