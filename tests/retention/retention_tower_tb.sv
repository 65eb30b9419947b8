// SRAM retention through scan, partition

module retention_tower_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tpg_pkg::*;
  import retention_pkg::*;

  localparam real CORE_PERIOD_NS = 8.316;
  localparam real SCAN_PERIOD_NS = 40.0;

  // rst_n is the top's synchronized core reset, so it is held for the
  // minimum length of rst_core_n (interface description, Resets)
  localparam real RESET_NS = 80.0;
  localparam int PATTERNS = 8;
  localparam int CAPTURES = 4;
  localparam int FLUSH_BITS = 64;
  localparam int SETTLE_CYCLES = 20;
  localparam int ACK_LIMIT = 40;
  localparam int SHOWN_WORDS = 3;
  localparam int BANK_WORDS = 128;

  logic                       clk_core = 0;
  logic                       rst_n = 1;
  logic [CODE_W*DEPTHS-1:0]   smp_code = '0;
  logic [CAPID_W*DEPTHS-1:0]  smp_capid = '0;
  logic                       frame_start = 0;
  logic                       frame_bank = 0;
  logic                       frame_sample = 0;
  logic                       cfg_req = 0;
  logic                       cfg_write = 0;
  logic [CFG_ADDR_W-1:0]      cfg_addr = '0;
  logic [31:0]                cfg_wdata = '0;
  logic                       cfg_ack;
  logic                       cfg_error;
  logic [31:0]                cfg_rdata;
  logic                       fit_valid;
  logic [AMP_W*DEPTHS-1:0]    fit_amp;
  logic [TIME_W*DEPTHS-1:0]   fit_time;
  logic                       scan_en = 0;
  logic                       scan_mode = 0;
  logic [CHAINS-1:0]          scan_in = '0;
  logic [CHAINS-1:0]          scan_out;

  `RETENTION_DUT dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .smp_code     (smp_code),
    .smp_capid    (smp_capid),
    .frame_start  (frame_start),
    .frame_bank   (frame_bank),
    .frame_sample (frame_sample),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .fit_valid    (fit_valid),
    .fit_amp      (fit_amp),
    .fit_time     (fit_time),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  retention_probe probe ();

  function automatic void note(string message);
    $display("[%12.1f ns] retention %s: %s", $realtime, TOP, message);
  endfunction

  // Functional clock, parked low for scan
  bit clock_on = 0;
  bit clock_parked = 1;

  initial forever begin
    if (!clock_on) begin
      clock_parked = 1;
      wait (clock_on);
      clock_parked = 0;
    end
    #(CORE_PERIOD_NS / 2.0) clk_core = 1;
    #(CORE_PERIOD_NS / 2.0) clk_core = 0;
  end

  task automatic start_clock();
    clock_on = 1;
    wait (!clock_parked);
  endtask

  task automatic stop_clock();
    clock_on = 0;
    wait (clock_parked);
  endtask

  logic [63:0] written [MEMORIES][];
  int          memory_of_channel [DEPTHS];
  int          cfg_faults;
  int          passed;
  int          failed;

  // Run one configuration access, with the request held until cfg_ack
  task automatic configure(bit write, int address, logic [31:0] data);
    int waited;
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = CFG_ADDR_W'(address);
    cfg_wdata = data;
    @(negedge clk_core);
    cfg_req = 0;
    for (waited = 0; cfg_ack !== 1'b1 && waited < ACK_LIMIT; waited++)
      @(negedge clk_core);
    if (cfg_ack !== 1'b1 || cfg_error !== 1'b0) begin
      cfg_faults++;
      if (cfg_faults <= SHOWN_WORDS)
        note($sformatf("access to 0x%04h ended with ack %b, error %b after %0d cycles", address, cfg_ack,
                       cfg_error, waited));
    end
    @(negedge clk_core);
  endtask

  // Write a coefficient word into the shadow bank
  task automatic write_coefficient(int depth, int word, logic [63:0] value);
    int address;
    address = 16'h1000 + 16'h400 * depth + 8 * word;
    configure(1, address, value[31:0]);
    configure(1, address + 4, value[63:32]);
  endtask

  // Move the shadow bank. A channel writes the bank opposite to that of its
  // last frame start.
  task automatic frame_on_bank(bit bank);
    frame_bank = bank;
    frame_start = 1;
    @(negedge clk_core);
    frame_start = 0;
    repeat (14) @(negedge clk_core);
  endtask

  // Pulse the scan clock
  task automatic scan_pulse();
    #(SCAN_PERIOD_NS / 2.0) clk_core = 1;
    #(SCAN_PERIOD_NS / 2.0) clk_core = 0;
  endtask

  task automatic shift_random(int count);
    for (int shift = 0; shift < count; shift++) begin
      scan_in = CHAINS'({$urandom, $urandom});
      scan_pulse();
    end
  endtask

  // Flush random bits through every chain. A chain that did not shift
  // fails here, so a scan that never reached the flops cannot pass.
  task automatic flush_chains();
    bit flush [CHAINS][FLUSH_BITS];
    int mismatches [CHAINS];
    int wrong;
    foreach (flush[chain, index])
      flush[chain][index] = 1'($urandom);
    for (int shift = 0; shift < LONGEST + FLUSH_BITS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = shift - LENGTHS[chain];
        if (index >= 0 && index < FLUSH_BITS && scan_out[chain] !== (flush[chain][index] ^ INVERTED[chain]))
          mismatches[chain]++;
        scan_in[chain] = shift < FLUSH_BITS ? flush[chain][shift] : 1'b0;
      end
      scan_pulse();
    end
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        wrong++;
        note($sformatf("chain %0d (%0d flops): %0d of %0d flush bits wrong at scan_out", chain, LENGTHS[chain],
                       mismatches[chain], FLUSH_BITS));
      end
    end
    note($sformatf("flush of %0d bits through %0d chains, %0d chains wrong", FLUSH_BITS, CHAINS, wrong));
  endtask

  // Count the changed words of each SRAM
  function automatic int compare_memories(string when, bit tally);
    int changed_total;
    changed_total = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      int changed;
      int shown;
      changed = 0;
      shown = 0;
      for (int word = 0; word < MEMORY_WORDS[memory]; word++) begin
        logic [63:0] found;
        found = probe.read_word(memory, word);
        if (found !== written[memory][word]) begin
          changed++;
          if (tally && shown++ < SHOWN_WORDS)
            note($sformatf("  %s word %0d: wrote %h, reads %h", MEMORY_NAMES[memory], word, written[memory][word],
                           found));
        end
      end
      if (tally) begin
        note($sformatf("%s: %0d of %0d words changed", MEMORY_NAMES[memory], changed, MEMORY_WORDS[memory]));
        if (changed == 0)
          passed++;
        else
          failed++;
      end
      changed_total += changed;
    end
    if (!tally)
      note($sformatf("%s: %0d words differ from what was written", when, changed_total));
    return changed_total;
  endfunction

  initial begin
    int differ;
    $timeformat(-9, 1, " ns", 12);
    note($sformatf("%0d chains of up to %0d flops, %0d SRAMs", CHAINS, LONGEST, MEMORIES));

    // Map the channels to their SRAMs
    memory_of_channel = '{default: -1};
    for (int memory = 0; memory < MEMORIES; memory++) begin
      int channel;
      channel = MEMORY_CHANNEL[memory];
      if (channel < 0 || channel >= DEPTHS || memory_of_channel[channel] >= 0) begin
        note($sformatf("%s is no coefficient SRAM of its own channel (channel %0d)", MEMORY_NAMES[memory],
                       channel));
        failed++;
      end else begin
        memory_of_channel[channel] = memory;
      end
    end
    foreach (memory_of_channel[channel])
      if (memory_of_channel[channel] < 0) begin
        note($sformatf("channel %0d has no coefficient SRAM", channel));
        failed++;
      end
    if (failed > 0) begin
      $display("retention %s: %0d passed, %0d failed", TOP, passed, failed);
      $error("retention %s: the SRAMs do not match the channels", TOP);
      $finish;
    end

    // Reset the partition
    start_clock();
    #(1.0);
    rst_n = 0;
    #(RESET_NS);
    @(negedge clk_core);
    rst_n = 1;
    repeat (4) @(negedge clk_core);

    // Write every word through the configuration port. After the reset bank 1
    // is the shadow bank, and a frame start on bank 1 makes it bank 0.
    foreach (written[memory])
      written[memory] = new[MEMORY_WORDS[memory]];
    for (int bank = 1; bank >= 0; bank--) begin
      note($sformatf("writing the %0d words of bank %0d of %0d SRAMs through the configuration port", BANK_WORDS,
                     bank, DEPTHS));
      if (bank == 0)
        frame_on_bank(1);
      for (int word = 0; word < BANK_WORDS; word++)
        for (int depth = 0; depth < DEPTHS; depth++) begin
          logic [63:0] value;
          value = {$urandom, $urandom};
          written[memory_of_channel[depth]][bank * BANK_WORDS + word] = value;
          write_coefficient(depth, word, value);
        end
    end
    repeat (4) @(negedge clk_core);
    differ = compare_memories("after the load", 0);
    if (differ == 0 && cfg_faults == 0) begin
      passed++;
    end else begin
      failed++;
      note($sformatf("load failed: %0d words not as written, %0d configuration faults", differ, cfg_faults));
    end

    // Run the scan patterns
    stop_clock();
    scan_mode = 1;
    scan_en = 1;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      note($sformatf("pattern %0d: shifting %0d random bits at 25 MHz, then %0d capture cycles", pattern, LONGEST,
                     CAPTURES));
      shift_random(LONGEST);
      scan_en = 0;
      repeat (CAPTURES) scan_pulse();
      scan_en = 1;
    end
    note("unloading the last pattern and flushing the chains");
    flush_chains();
    void'(compare_memories("at the end of scan", 0));

    // Leave scan by the exit procedure
    note($sformatf("leaving scan: rst_n low, scan_mode and scan_en low, rst_n held %0.0f ns", RESET_NS));
    rst_n = 0;

    // Lower both controls with the clock stopped
    #(SCAN_PERIOD_NS / 4.0);
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // Release the reset, then start the clock
    #(RESET_NS);
    rst_n = 1;
    #(SCAN_PERIOD_NS / 4.0);
    start_clock();
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    note($sformatf("%0d cycles after the exit, comparing every word", SETTLE_CYCLES));
    void'(compare_memories("after the exit", 1));

    $display("retention %s: %0d passed, %0d failed", TOP, passed, failed);
    if (failed > 0)
      $error("retention %s: %0d failures", TOP, failed);
    $finish;
  end

endmodule
