// History readout

module tpg_readout
  import tpg_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // synchronized core reset, core domain
  input  logic                   core_reset_n,

  // core registers, sampled as timed synchronous paths
  input  logic [HIST_ADDR_W-1:0] core_pointer,
  input  logic [HIST_ADDR_W:0]   core_count,
  input  logic [8:0]             core_offset,
  input  logic [5:0]             core_window,

  // trigger accept
  input  logic                   ro_l1a,

  // history read port
  output logic                   read_enable,
  output logic [HIST_ADDR_W-1:0] read_address,
  input  logic [HIST_DATA_W-1:0] read_data_low,
  input  logic [HIST_DATA_W-1:0] read_data_high,

  // readout stream
  output logic [31:0]            ro_data,
  output logic                   ro_valid,
  output logic                   ro_first,

  // dropped counts for the register map
  output logic [15:0]            dropped_accepts,
  output logic [15:0]            dropped_windows
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [HIST_ADDR_W-1:0] WAIT_LIMIT = 9'd504;

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    READ
  } state_t;

  state_t                   state;
  logic                     accept;
  logic                     core_ready;
  logic [HIST_ADDR_W-1:0]   pointer;
  logic [HIST_ADDR_W:0]     count;
  logic [8:0]               offset;
  logic [5:0]               window;
  logic [HIST_ADDR_W-1:0]   newest;
  logic [HIST_ADDR_W-1:0]   queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_stale;
  logic [2:0]               queue_write;
  logic [2:0]               queue_read;
  logic [3:0]               queue_used;
  logic                     queue_full;
  logic                     push;
  logic                     pop;
  logic [HIST_ADDR_W-1:0]   window_accept;
  logic [HIST_ADDR_W-1:0]   window_newest;
  logic [8:0]               window_offset;
  logic                     window_stale;
  logic [5:0]               window_last;
  logic [HIST_ADDR_W-1:0]   wait_words;
  logic [HIST_ADDR_W:0]     age;
  logic [HIST_ADDR_W+1:0]   span;
  logic                     window_pass;
  logic                     window_fail;
  logic [5:0]               reads_left;
  logic                     word_issue;
  logic                     first_read;
  logic                     header_next;
  logic [2:0]               read_pipe;
  logic [31:0]              header;
  logic [3:0]               accepts_lost;
  logic [7:0]               accepts_since;
  logic [7:0]               windows_since;
  logic [16:0]              accepts_total;
  logic [16:0]              windows_total;
  logic [8:0]               accepts_recent;
  logic [8:0]               windows_recent;

  // Synchronize the core-in-reset flag
  tpg_sync u_core_ready (
    .clk      (clk),
    .reset_n  (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_ready)
  );

  // Sample the core values, register to register
  always_ff @(posedge clk) begin
    pointer <= core_pointer;
    count <= core_count;
    offset <= core_offset;
    window <= core_window;
  end

  assign newest = pointer - 1'b1;

  // Register the accept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= ro_l1a;
    end
  end

  // Queue the accepts
  assign queue_full = queue_used[3];
  assign push = accept && core_ready && !queue_full;
  assign pop = (state == CHECK) && core_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= newest;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else if (!core_ready) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_used <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_used <= queue_used + 4'(push) - 4'(pop);
    end
  end

  // Mark an accept that has waited 504 words or more. No window of it can
  // pass, and the wait computed modulo 512 would alias once it reached 512.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push && (queue_write == 3'(entry))) begin
        queue_stale[entry] <= 1'b0;
      end else if (HIST_ADDR_W'(newest - queue[entry]) >= WAIT_LIMIT) begin
        queue_stale[entry] <= 1'b1;
      end
    end
  end

  // Check the window against the write pointer
  assign wait_words = newest - window_accept;
  assign age = {1'b0, wait_words} + {1'b0, window_offset};
  assign span = {1'b0, age} + {5'd0, window_last};
  assign window_pass = !window_stale && (age >= 10'd2) && (span <= 11'd503) && (span < {1'b0, count});
  assign window_fail = (state == CHECK) && core_ready && !window_pass;

  // Take the window's values at its start
  always_ff @(posedge clk) begin
    if ((state == IDLE) && (queue_used != '0)) begin
      window_accept <= queue[queue_read];
      window_newest <= queue[queue_read] - offset;
      window_offset <= offset;
      window_stale <= queue_stale[queue_read];
      window_last <= window;
    end
  end

  // Read each word in two consecutive cycles, so that the read flop holds it
  // for both beats on either kit, and leave one cycle after the last read so
  // that the next header does not meet the last beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_enable <= 1'b0;
      read_address <= '0;
      reads_left <= '0;
      word_issue <= 1'b0;
      first_read <= 1'b0;
    end else if (!core_ready) begin
      state <= IDLE;
      read_enable <= 1'b0;
      word_issue <= 1'b0;
      first_read <= 1'b0;
    end else begin
      first_read <= 1'b0;
      case (state)
        IDLE: begin
          read_enable <= 1'b0;
          if (queue_used != '0) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (window_pass) begin
            state <= READ;
            read_enable <= 1'b1;
            read_address <= window_newest - HIST_ADDR_W'(window_last);
            reads_left <= window_last;
            word_issue <= 1'b1;
            first_read <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (word_issue) begin
            word_issue <= 1'b0;
            if (reads_left == '0) begin
              state <= IDLE;
            end
          end else begin
            word_issue <= 1'b1;
            read_address <= read_address + 1'b1;
            reads_left <= reads_left - 1'b1;
          end
        end
      endcase
    end
  end

  // Send the header, then the low and high halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_next <= 1'b0;
      read_pipe <= '0;
    end else if (!core_ready) begin
      header_next <= 1'b0;
      read_pipe <= '0;
    end else begin
      header_next <= first_read;
      read_pipe <= {read_pipe[1:0], word_issue};
    end
  end

  assign header = {1'b0, windows_since, accepts_since, window_last, window_accept};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ro_data <= '0;
      ro_valid <= 1'b0;
      ro_first <= 1'b0;
    end else if (!core_ready) begin
      ro_data <= '0;
      ro_valid <= 1'b0;
      ro_first <= 1'b0;
    end else begin
      ro_first <= header_next;
      ro_valid <= header_next || read_pipe[1] || read_pipe[2];
      if (header_next) begin
        ro_data <= header;
      end else if (read_pipe[1]) begin
        ro_data <= read_data_low;
      end else if (read_pipe[2]) begin
        ro_data <= read_data_high;
      end else begin
        ro_data <= '0;
      end
    end
  end

  // Count refused, emptied and failed requests
  assign accepts_lost = core_ready ? 4'(accept && queue_full) : (queue_used + 4'(accept));
  assign accepts_total = {1'b0, dropped_accepts} + 17'(accepts_lost);
  assign windows_total = {1'b0, dropped_windows} + 17'(window_fail);
  assign accepts_recent = (header_next ? 9'd0 : {1'b0, accepts_since}) + 9'(accepts_lost);
  assign windows_recent = (header_next ? 9'd0 : {1'b0, windows_since}) + 9'(window_fail);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_accepts <= '0;
      dropped_windows <= '0;
      accepts_since <= '0;
      windows_since <= '0;
    end else begin
      dropped_accepts <= accepts_total[16] ? 16'hFFFF : accepts_total[15:0];
      dropped_windows <= windows_total[16] ? 16'hFFFF : windows_total[15:0];
      accepts_since <= accepts_recent[8] ? 8'hFF : accepts_recent[7:0];
      windows_since <= windows_recent[8] ? 8'hFF : windows_recent[7:0];
    end
  end

endmodule
