// Tower configuration

module tpg_tower_config
  import tpg_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // requests from the top
  input  logic                                  cfg_req,
  input  logic                                  cfg_write,
  input  logic [CFG_ADDR_W-1:0]                 cfg_addr,
  input  logic [31:0]                           cfg_wdata,
  output logic                                  cfg_ack,
  output logic                                  cfg_error,
  output logic [31:0]                           cfg_rdata,

  // tower registers
  output logic [15:0]                           pileup_threshold1,
  output logic [15:0]                           pileup_threshold2,
  output logic [15:0]                           pileup_threshold3,
  output logic [AMP_W-2:0]                      amp_floor,

  // channel registers
  output logic [DEPTHS-1:0][3:0][9:0]           pedestal,
  output logic [DEPTHS-1:0][9:0]                gain,
  output logic [DEPTHS-1:0][4:0]                nominal_phase,

  // coefficient memories
  output logic [DEPTHS-1:0]                     coef_request,
  output logic                                  coef_write,
  output logic [6:0]                            coef_word,
  output logic [DEPTHS-1:0][COEF_DATA_W-1:0]    coef_data,
  output logic                                  coef_high,
  input  logic [DEPTHS-1:0]                     coef_done,
  input  logic [DEPTHS-1:0][31:0]               coef_read_data
);

  logic                     request;
  logic                     write;
  logic [CFG_ADDR_W-1:0]    address;
  logic [31:0]              write_data;
  logic                     aligned;
  logic                     tower_hit;
  logic [3:0]               channel_field;
  logic [2:0]               item;
  logic                     channel_hit;
  logic [1:0]               coef_channel;
  logic                     coef_hit;
  logic                     high;
  logic                     memory_access;
  logic                     mapped;
  logic                     register_write;
  logic [31:0]              register_value;
  logic [31:0]              memory_word;
  logic                     memory_done;
  logic                     answer_clk;

  // Capture the request at the east edge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  tpg_config_register #(
    .WIDTH (1 + CFG_ADDR_W + 32)
  ) u_request (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (cfg_req),
    .data      ({cfg_write, cfg_addr, cfg_wdata}),
    .value     ({write, address, write_data})
  );

  // Decode the address
  assign aligned       = address[1:0] == 2'd0;
  assign tower_hit     = aligned && address[12:4] == '0;
  assign channel_field = address[11:8];
  assign item          = address[4:2];
  assign channel_hit   = aligned && !address[12] && channel_field != 4'd0 && channel_field <= 4'(DEPTHS)
                         && address[7:5] == 3'd0 && item <= 3'd5;
  assign coef_channel  = address[11:10];
  assign coef_hit      = aligned && address[12] && {1'b0, coef_channel} < 3'(DEPTHS);
  assign high          = address[2];
  assign mapped        = tower_hit || channel_hit || coef_hit;

  // A coefficient read and a COEF_HI write go through the memory slot
  assign memory_access  = coef_hit && (!write || high);
  assign register_write = request && write;

  // Tower registers
  tpg_config_register #(
    .WIDTH (16),
    .RESET (16'h7fff)
  ) u_threshold1 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (register_write && tower_hit && address[3:2] == 2'd0),
    .data      (write_data[15:0]),
    .value     (pileup_threshold1)
  );

  tpg_config_register #(
    .WIDTH (16),
    .RESET (16'h7fff)
  ) u_threshold2 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (register_write && tower_hit && address[3:2] == 2'd1),
    .data      (write_data[15:0]),
    .value     (pileup_threshold2)
  );

  tpg_config_register #(
    .WIDTH (16),
    .RESET (16'h7fff)
  ) u_threshold3 (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (register_write && tower_hit && address[3:2] == 2'd2),
    .data      (write_data[15:0]),
    .value     (pileup_threshold3)
  );

  tpg_config_register #(
    .WIDTH (AMP_W - 1),
    .RESET ((AMP_W - 1)'(64))
  ) u_amp_floor (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (register_write && tower_hit && address[3:2] == 2'd3),
    .data      (write_data[AMP_W-2:0]),
    .value     (amp_floor)
  );

  // Channel registers and coefficient staging
  for (genvar depth = 0; depth < DEPTHS; depth++) begin : g_channel
    logic selected;
    logic staging_write;

    assign selected      = register_write && channel_hit && channel_field == 4'(depth + 1);
    assign staging_write = register_write && coef_hit && !high && coef_channel == 2'(depth);

    for (genvar capacitor = 0; capacitor < 4; capacitor++) begin : g_pedestal
      tpg_config_register #(
        .WIDTH (10)
      ) u_pedestal (
        .clk       (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .write     (selected && item == 3'(capacitor)),
        .data      (write_data[9:0]),
        .value     (pedestal[depth][capacitor])
      );
    end

    tpg_config_register #(
      .WIDTH (10),
      .RESET (10'd512)
    ) u_gain (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (selected && item == 3'd4),
      .data      (write_data[9:0]),
      .value     (gain[depth])
    );

    tpg_config_register #(
      .WIDTH (5),
      .RESET (5'd16)
    ) u_nominal_phase (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (selected && item == 3'd5),
      .data      (write_data[4:0]),
      .value     (nominal_phase[depth])
    );

    tpg_config_register #(
      .WIDTH (32)
    ) u_staging (
      .clk       (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .write     (staging_write),
      .data      (write_data),
      .value     (coef_data[depth][31:0])
    );

    // The high half is written straight from the held request
    assign coef_data[depth][63:32] = write_data;
    assign coef_request[depth]     = request && memory_access && coef_channel == 2'(depth);
  end

  assign coef_write = write;
  assign coef_word  = address[9:3];
  assign coef_high  = high;

  // Read the registers
  always_comb begin
    register_value = '0;
    if (tower_hit) begin
      case (address[3:2])
        2'd0:    register_value = 32'(pileup_threshold1);
        2'd1:    register_value = 32'(pileup_threshold2);
        2'd2:    register_value = 32'(pileup_threshold3);
        default: register_value = 32'(amp_floor);
      endcase
    end
    for (int depth = 0; depth < DEPTHS; depth++) begin
      if (channel_hit && channel_field == 4'(depth + 1)) begin
        case (item)
          3'd4:    register_value = 32'(gain[depth]);
          3'd5:    register_value = 32'(nominal_phase[depth]);
          default: register_value = 32'(pedestal[depth][item[1:0]]);
        endcase
      end
    end
  end

  // Join the channels' read words, which are zero but after a done strobe
  always_comb begin
    memory_word = '0;
    for (int depth = 0; depth < DEPTHS; depth++) begin
      memory_word = memory_word | coef_read_data[depth];
    end
  end

  // Delay the done strobe to match the registered read words
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      memory_done <= 1'b0;
    end else begin
      memory_done <= |coef_done;
    end
  end

  // Answer the request. The read word is clocked only to load the answer
  // and to clear it after the acknowledge, and stays open in reset.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack   <= (request && !memory_access) || memory_done;
      cfg_error <= request && !mapped;
    end
  end

  tpg_clock_gate u_answer_gate (
    .clk         (clk_core),
    .enable      (request | memory_done | cfg_ack | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      if (request && !write && !memory_access) begin
        cfg_rdata <= register_value;
      end else if (memory_done && !write) begin
        cfg_rdata <= memory_word;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
