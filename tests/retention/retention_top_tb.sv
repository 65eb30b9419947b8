// SRAM retention through scan, top

module retention_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tpg_pkg::*;
  import tpg_model_pkg::*;
  import retention_pkg::*;

  localparam real CORE_PERIOD_NS = 8.316;
  localparam real AHB_PERIOD_NS = 20.0;
  localparam real SCAN_PERIOD_NS = 40.0;

  // Minimum reset lengths (interface description, Resets)
  localparam real CORE_RESET_NS = 80.0;
  localparam real RO_RESET_NS = 50.0;
  localparam real AHB_RESET_NS = 80.0;

  localparam int PATTERNS = 8;
  localparam int CAPTURES = 4;
  localparam int FLUSH_BITS = 64;
  localparam int SETTLE_CYCLES = 20;
  localparam int FILL_WINDOWS = HISTORY_WORDS + 16;
  localparam int STREAM_WINDOWS = 64;
  localparam int STREAM_LIMIT = 3 * (FILL_WINDOWS + 60);
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int SHOWN = 3;

  // Ports
  logic                         clk_core = 0;
  logic                         clk_ro = 0;
  logic                         clk_ahb = 0;
  logic                         rst_core_n = 1;
  logic                         rst_ro_n = 1;
  logic                         rst_ahb_n = 1;
  logic [CODE_W*CHANNELS-1:0]   smp_code = '0;
  logic [CAPID_W*CHANNELS-1:0]  smp_capid = '0;
  logic                         smp_valid = 0;
  logic [RAW_W-1:0]             raw_in = '0;
  logic [RAW_W-1:0]             raw_out;
  logic [63:0]                  prim_data;
  logic                         prim_valid;
  logic                         ro_l1a = 0;
  logic [31:0]                  ro_data;
  logic                         ro_valid;
  logic                         ro_first;
  logic                         ahb_hsel = 0;
  logic [15:0]                  ahb_haddr = '0;
  logic [1:0]                   ahb_htrans = '0;
  logic                         ahb_hwrite = 0;
  logic [2:0]                   ahb_hsize = 3'b010;
  logic [31:0]                  ahb_hwdata = '0;
  logic                         ahb_hreadyout;
  logic                         ahb_hresp;
  logic [31:0]                  ahb_hrdata;
  logic                         scan_en = 0;
  logic                         scan_mode = 0;
  logic [CHAINS-1:0]            scan_in = '0;
  logic [CHAINS-1:0]            scan_out;

  `RETENTION_DUT dut (
    .clk_core      (clk_core),
    .clk_ro        (clk_ro),
    .clk_ahb       (clk_ahb),
    .rst_core_n    (rst_core_n),
    .rst_ro_n      (rst_ro_n),
    .rst_ahb_n     (rst_ahb_n),
    .smp_code      (smp_code),
    .smp_capid     (smp_capid),
    .smp_valid     (smp_valid),
    .raw_in        (raw_in),
    .raw_out       (raw_out),
    .prim_data     (prim_data),
    .prim_valid    (prim_valid),
    .ro_l1a        (ro_l1a),
    .ro_data       (ro_data),
    .ro_valid      (ro_valid),
    .ro_first      (ro_first),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  retention_probe probe ();

  function automatic void note(string message);
    $display("[%12.1f ns] retention %s: %s", $realtime, TOP, message);
  endfunction

  // Functional clocks, parked low for scan. clk_core and clk_ro come from
  // one source and rise together every third core cycle, and they park at
  // tick 9 of the twelve quarter periods, where both are low.
  bit clocks_on = 0;
  bit core_parked = 1;
  bit ahb_parked = 1;

  initial begin
    int tick;
    tick = 9;
    forever begin
      if (tick == 9 && !clocks_on) begin
        core_parked = 1;
        wait (clocks_on);
        core_parked = 0;
      end
      #(CORE_PERIOD_NS / 4.0);
      tick = (tick + 1) % 12;
      if (tick % 2 == 0)
        clk_core = ~clk_core;
      if (tick % 3 == 0)
        clk_ro = ~clk_ro;
    end
  end

  initial forever begin
    if (!clocks_on) begin
      ahb_parked = 1;
      wait (clocks_on);
      ahb_parked = 0;
    end
    #(AHB_PERIOD_NS / 2.0) clk_ahb = 1;
    #(AHB_PERIOD_NS / 2.0) clk_ahb = 0;
  end

  task automatic start_clocks();
    clocks_on = 1;
    wait (!core_parked && !ahb_parked);
  endtask

  task automatic stop_clocks();
    clocks_on = 0;
    wait (core_parked && ahb_parked);
  endtask

  // Reference model, stepped at every falling core edge outside scan
  typedef struct {
    int frame;
    longint start_edge;
  } due_t;

  tpg_settings      settings;
  tpg_frame_tracker tracker;
  tpg_hypothesis    model;
  due_t             due[$];
  longint           core_edge = 0;
  int               core_sync = 0;
  bit               core_was_active = 0;
  bit               in_scan = 0;
  bit               checking = 0;
  bit               strobing = 0;
  int               strobe_phase = 0;
  int               compared;
  int               mismatches;
  int               unexpected;
  int               missing;
  int               passed;
  int               failed;

  // Count core edges and follow the core reset as the testbench does
  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_sync <= 0;
    else if (core_sync < 3)
      core_sync <= core_sync + 1;

  // Reset the model's registers and pipeline. Its coefficient words stay,
  // as the SRAM words must.
  always @(negedge rst_core_n) begin
    settings.reset_registers();
    model.clear(0);
    due.delete();
    core_was_active = 0;
  end

  // Draw a sample code
  function automatic logic [7:0] sample_code();
    if ($urandom_range(99) < 20)
      return 8'($urandom_range(63));
    return {3'($urandom_range(6, 2)), 5'($urandom)};
  endfunction

  // Expect the window that a frame slot completes
  function automatic void enter_slot(slot_t slot);
    crossing_t crossing;
    window_t window;
    due_t entry;
    if (slot.sampled)
      crossing = enter_crossing(settings, slot.valid, slot.frame, slot.start_edge, smp_code, smp_capid);
    else
      crossing = empty_crossing(slot.frame, slot.start_edge);
    window = model.push(settings, crossing);
    if (window.frame < 0 || !window.valid)
      return;
    entry.frame = window.frame;
    entry.start_edge = window.start_edge;
    due.push_back(entry);
  endfunction

  // Compare the window due at this edge
  function automatic void check_primitive(longint at_edge);
    while (due.size() > 0 && due[0].start_edge + LATENCY < at_edge) begin
      missing++;
      void'(due.pop_front());
    end
    if (due.size() > 0 && due[0].start_edge + LATENCY == at_edge) begin
      word_t expected;
      expected = model.results[due[0].frame].word;
      compared++;
      if (prim_valid !== 1'b1 || prim_data !== expected) begin
        mismatches++;
        if (mismatches <= SHOWN)
          note($sformatf("primitive at core edge %0d: expected %016h, got %016h with prim_valid %b", at_edge,
                         expected, prim_data, prim_valid));
      end
      model.results.delete(due[0].frame);
      void'(due.pop_front());
    end else if (prim_valid !== 1'b0) begin
      unexpected++;
      if (unexpected <= SHOWN)
        note($sformatf("prim_valid %b at core edge %0d, where no window is due", prim_valid, at_edge));
    end
  endfunction

  // Step the model and compare the primitive port
  always @(negedge clk_core) begin
    bit active;
    bit strobe;
    if (!in_scan) begin
      active = rst_core_n && core_sync == 3;
      if (checking)
        check_primitive(core_edge);
      if (active) begin
        if (!core_was_active)
          tracker.reset(core_edge);
        tracker.step(core_edge, smp_valid);
        while (tracker.entered.size() > 0)
          enter_slot(tracker.entered.pop_front());
      end
      core_was_active = active;

      // Drive the strobe and samples of the next edge
      strobe = strobing && (core_edge + 1 - strobe_phase) % 3 == 0;
      smp_valid <= strobe;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        smp_code[8*channel +: 8] <= sample_code();
        smp_capid[2*channel +: 2] <= 2'($urandom);
      end
    end
  end

  // Run one AHB-Lite transfer
  int ahb_transfers;
  int ahb_faults;

  task automatic ahb_access(bit write, int address, logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge clk_ahb);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'(address);
    ahb_hwrite = write;
    @(negedge clk_ahb);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = write ? data : '0;
    for (waited = 0; ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT; waited++)
      @(negedge clk_ahb);
    read_data = ahb_hrdata;
    ahb_transfers++;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      ahb_faults++;
      if (ahb_faults <= SHOWN)
        note($sformatf("%s of 0x%04h ended with hreadyout %b, hresp %b after %0d waits", write ? "write" : "read",
                       address, ahb_hreadyout, ahb_hresp, waited));
    end
    ahb_hwdata = '0;
  endtask

  task automatic write_register(int address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_access(1, address, data, ignored);
  endtask

  function automatic int tower_base(int tower);
    return 16'h2000 * (tower + 1);
  endfunction

  function automatic int channel_address(int channel, int offset);
    return tower_base(channel / DEPTHS) + 16'h100 * (channel % DEPTHS + 1) + offset;
  endfunction

  // Write a coefficient word into the shadow bank
  task automatic write_coefficient(int channel, int word, word_t value);
    int address;
    address = tower_base(channel / DEPTHS) + 16'h1000 + 16'h400 * (channel % DEPTHS) + 8 * word;
    write_register(address, value[31:0]);
    write_register(address + 4, value[63:32]);
  endtask

  // Draw the calibration once, so that the restore writes the same values
  int pileup_value [TOWERS][3];
  int floor_value [TOWERS];
  int pedestal_value [CHANNELS][4];
  int gain_value [CHANNELS];
  int phase_value [CHANNELS];
  int flag_energy_value;
  int flag_time_value;

  function automatic void draw_calibration();
    foreach (pileup_value[tower]) begin
      pileup_value[tower][0] = $urandom_range(3000, 500);
      pileup_value[tower][1] = pileup_value[tower][0] + $urandom_range(4000, 1000);
      pileup_value[tower][2] = pileup_value[tower][1] + $urandom_range(6000, 1000);
      floor_value[tower] = $urandom_range(200, 32);
    end
    foreach (gain_value[channel]) begin
      for (int capacitor = 0; capacitor < 4; capacitor++)
        pedestal_value[channel][capacitor] = $urandom_range(40);
      gain_value[channel] = $urandom_range(700, 300);
      phase_value[channel] = $urandom_range(30, 1);
    end
    flag_energy_value = $urandom_range(5000, 500);
    flag_time_value = $urandom_range(15);
  endfunction

  // Write the calibration into the block and the model
  task automatic write_calibration();
    for (int tower = 0; tower < TOWERS; tower++) begin
      for (int index = 0; index < 3; index++) begin
        write_register(tower_base(tower) + 4 * index, pileup_value[tower][index]);
        settings.pileup[tower][index] = pileup_value[tower][index];
      end
      write_register(tower_base(tower) + 16'hc, floor_value[tower]);
      settings.amp_floor[tower] = floor_value[tower];
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int capacitor = 0; capacitor < 4; capacitor++) begin
        write_register(channel_address(channel, 4 * capacitor), pedestal_value[channel][capacitor]);
        settings.pedestal[channel][capacitor] = pedestal_value[channel][capacitor];
      end
      write_register(channel_address(channel, 16'h10), gain_value[channel]);
      settings.gain[channel] = gain_value[channel];
      write_register(channel_address(channel, 16'h14), phase_value[channel]);
      settings.nominal_phase[channel] = phase_value[channel];
    end
    write_register(16'h0014, flag_energy_value);
    settings.flag_energy = flag_energy_value;
    write_register(16'h0018, flag_time_value);
    settings.flag_time = flag_time_value;
  endtask

  // Swap the banks with no crossing in flight
  task automatic swap_banks();
    logic [31:0] bank;
    write_register(16'h0004, 32'h1);
    ahb_access(0, 16'h0004, '0, bank);
    model.bank_before = bank[0];
    model.swap_frame = 32'h7fff_ffff;
    note($sformatf("BANK written, bank %0d is live", bank[0]));
  endtask

  // Draw a coefficient word in the range of the testbench's templates
  function automatic word_t coefficient_word(int channel);
    int sign;
    int a0;
    int a1;
    int a2;
    int c;
    sign = channel % 2 == 0 ? 1 : -1;
    a0 = $urandom_range(52, 8);
    a1 = $urandom_range(52, 8);
    a2 = $urandom_range(52, 8);
    c = $urandom_range(80, 8);
    return make_word(a0, a1, a2, sign * a0 / 2, sign * a1 / 2, sign * a2 / 2, c, sign * c / 8);
  endfunction

  // Compare the stream of regular strobes until enough windows are seen
  task automatic run_stream(int windows, bit drain);
    int cycles;
    compared = 0;
    mismatches = 0;
    unexpected = 0;
    missing = 0;
    checking = 1;
    strobe_phase = int'((core_edge + 2) % 3);
    strobing = 1;
    for (cycles = 0; compared < windows && cycles < STREAM_LIMIT; cycles++)
      @(negedge clk_core);
    if (drain) begin
      strobing = 0;
      repeat (3 * 14) @(negedge clk_core);
      checking = 0;
    end
  endtask

  function automatic bit judge_stream(string when, int windows);
    bit good;
    good = compared >= windows && mismatches == 0 && unexpected == 0 && missing == 0;
    note($sformatf("stream %s: %0d windows compared, %0d differ, %0d missing, %0d unexpected primitives", when,
                   compared, mismatches, missing, unexpected));
    return good;
  endfunction

  // Expect the model's coefficients and the history as it stood before scan
  logic [31:0] history_before [MEMORIES][];
  int          memory_of_channel [CHANNELS];

  function automatic logic [63:0] expected_word(int memory, int word);
    if (MEMORY_CHANNEL[memory] >= 0)
      return settings.coef[MEMORY_CHANNEL[memory]][word / WORDS_PER_BANK][word % WORDS_PER_BANK];
    return 64'(history_before[memory][word]);
  endfunction

  function automatic int compare_memories(bit coefficients_only, bit tally);
    int changed_total;
    changed_total = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      int changed;
      int shown;
      if (coefficients_only && MEMORY_CHANNEL[memory] < 0)
        continue;
      changed = 0;
      shown = 0;
      for (int word = 0; word < MEMORY_WORDS[memory]; word++) begin
        logic [63:0] found;
        found = probe.read_word(memory, word);
        if (found !== expected_word(memory, word)) begin
          changed++;
          if (tally && shown++ < SHOWN)
            note($sformatf("  %s word %0d: wrote %h, reads %h", MEMORY_NAMES[memory], word,
                           expected_word(memory, word), found));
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
    return changed_total;
  endfunction

  // Pulse the scan clocks
  task automatic scan_pulse(bit core_and_readout, bit ahb);
    #(SCAN_PERIOD_NS / 2.0);
    if (core_and_readout) begin
      clk_core = 1;
      clk_ro = 1;
    end
    if (ahb)
      clk_ahb = 1;
    #(SCAN_PERIOD_NS / 2.0);
    clk_core = 0;
    clk_ro = 0;
    clk_ahb = 0;
  endtask

  // Flush random bits through every chain. A chain that did not shift
  // fails here, so a scan that never reached the flops cannot pass.
  task automatic flush_chains();
    bit flush [CHAINS][FLUSH_BITS];
    int wrong [CHAINS];
    int broken;
    foreach (flush[chain, index])
      flush[chain][index] = 1'($urandom);
    for (int shift = 0; shift < LONGEST + FLUSH_BITS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = shift - LENGTHS[chain];
        if (index >= 0 && index < FLUSH_BITS && scan_out[chain] !== (flush[chain][index] ^ INVERTED[chain]))
          wrong[chain]++;
        scan_in[chain] = shift < FLUSH_BITS ? flush[chain][shift] : 1'b0;
      end
      scan_pulse(1, 1);
    end
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0) begin
        passed++;
      end else begin
        failed++;
        broken++;
        note($sformatf("chain %0d (%0d flops): %0d of %0d flush bits wrong at scan_out", chain, LENGTHS[chain],
                       wrong[chain], FLUSH_BITS));
      end
    end
    note($sformatf("flush of %0d bits through %0d chains, %0d chains wrong", FLUSH_BITS, CHAINS, broken));
  endtask

  // Release each reset after its minimum length
  task automatic release_resets();
    fork
      #(CORE_RESET_NS) rst_core_n = 1;
      #(RO_RESET_NS) rst_ro_n = 1;
      #(AHB_RESET_NS) rst_ahb_n = 1;
    join
  endtask

  task automatic wait_out_of_reset();
    while (!(rst_core_n && core_sync == 3))
      @(negedge clk_core);
    repeat (8) @(negedge clk_ahb);
  endtask

  initial begin
    int differ;
    int history_unknown;
    int halves [2];
    logic [31:0] history;
    $timeformat(-9, 1, " ns", 12);
    build_tables();
    settings = new();
    tracker = new();
    model = new();
    note($sformatf("%0d chains of up to %0d flops, %0d SRAMs, %0d channels", CHAINS, LONGEST, MEMORIES, CHANNELS));

    // Map the channels and history halves to their SRAMs
    memory_of_channel = '{default: -1};
    halves = '{0, 0};
    for (int memory = 0; memory < MEMORIES; memory++) begin
      int channel;
      channel = MEMORY_CHANNEL[memory];
      if (channel < 0 && MEMORY_HALF[memory] >= 0) begin
        halves[MEMORY_HALF[memory]]++;
      end else if (channel < 0 || channel >= CHANNELS || memory_of_channel[channel] >= 0) begin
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
    if (halves[0] != 1 || halves[1] != 1) begin
      note($sformatf("%0d low and %0d high history SRAMs, one of each expected", halves[0], halves[1]));
      failed++;
    end
    if (failed > 0) begin
      $display("retention %s: %0d passed, %0d failed", TOP, passed, failed);
      $error("retention %s: the SRAMs do not match the channels", TOP);
      $finish;
    end

    // Power up
    draw_calibration();
    start_clocks();
    #(1.0);
    rst_core_n = 0;
    rst_ro_n = 0;
    rst_ahb_n = 0;
    release_resets();
    wait_out_of_reset();
    note("out of reset");

    // Write every coefficient word through AHB. After the reset bank 1 is
    // the shadow bank, and after the swap bank 0, while bank 1 is live.
    for (int bank = 1; bank >= 0; bank--) begin
      note($sformatf("writing the %0d words of bank %0d of %0d channels through AHB", WORDS_PER_BANK, bank,
                     CHANNELS));
      for (int word = 0; word < WORDS_PER_BANK; word++)
        for (int channel = 0; channel < CHANNELS; channel++) begin
          word_t value;
          value = coefficient_word(channel);
          write_coefficient(channel, word, value);
          settings.coef[channel][bank][word] = value;
          settings.known[channel][bank][word] = 1;
        end
      if (bank == 1)
        swap_banks();
    end
    write_calibration();
    differ = compare_memories(1, 0);
    note($sformatf("after the load: %0d coefficient words differ from what was written, %0d faults in %0d AHB transfers",
                   differ, ahb_faults, ahb_transfers));
    if (differ == 0 && ahb_faults == 0 && model.bank_before == 1) begin
      passed++;
    end else begin
      failed++;
      note("the coefficient load failed");
    end

    // Fill the history through crossings
    note($sformatf("filling the history with at least %0d windows", FILL_WINDOWS));
    run_stream(FILL_WINDOWS, 0);
    ahb_access(0, 16'h002c, '0, history);
    if (judge_stream("before scan", FILL_WINDOWS))
      passed++;
    else
      failed++;

    // Freeze the block and keep the history
    stop_clocks();
    in_scan = 1;
    checking = 0;
    strobing = 0;
    smp_valid = 0;
    history_unknown = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      history_before[memory] = new[MEMORY_WORDS[memory]];
      if (MEMORY_CHANNEL[memory] < 0)
        for (int word = 0; word < MEMORY_WORDS[memory]; word++) begin
          history_before[memory][word] = probe.read_word(memory, word);
          history_unknown += $isunknown(history_before[memory][word]);
        end
    end
    note($sformatf("HISTORY reads %08h: %0d words written; %0d history words unknown", history, history[25:16],
                   history_unknown));
    if (history[25:16] == HISTORY_WORDS && history_unknown == 0) begin
      passed++;
    end else begin
      failed++;
      note("the history was not filled");
    end

    // Run the scan patterns. A capture pulses clk_core and clk_ro, then
    // clk_ahb in a cycle of its own.
    scan_mode = 1;
    scan_en = 1;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      note($sformatf("pattern %0d: shifting %0d random bits at 25 MHz, then %0d capture cycles", pattern, LONGEST,
                     CAPTURES));
      for (int shift = 0; shift < LONGEST; shift++) begin
        scan_in = CHAINS'({$urandom, $urandom});
        scan_pulse(1, 1);
      end
      scan_en = 0;
      repeat (CAPTURES) begin
        scan_pulse(1, 0);
        scan_pulse(0, 1);
      end
      scan_en = 1;
    end
    note("unloading the last pattern and flushing the chains");
    flush_chains();
    note($sformatf("at the end of scan: %0d words differ from what was written", compare_memories(0, 0)));

    // Leave scan by the exit procedure
    note("leaving scan: resets low, scan_mode and scan_en low, each reset held for its minimum length");
    rst_core_n = 0;
    rst_ro_n = 0;
    rst_ahb_n = 0;

    // Lower both controls with the clocks stopped
    #(SCAN_PERIOD_NS / 4.0);
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;

    // Release the resets, then start the clocks
    release_resets();
    #(SCAN_PERIOD_NS / 4.0);
    in_scan = 0;
    start_clocks();
    wait_out_of_reset();
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    note($sformatf("%0d core cycles after the exit, comparing every word", SETTLE_CYCLES));
    void'(compare_memories(0, 1));

    // Restore the calibration and the live bank
    note("writing the calibration again and swapping to the bank that was live");
    ahb_faults = 0;
    write_calibration();
    swap_banks();
    run_stream(STREAM_WINDOWS, 1);
    if (judge_stream("after scan", STREAM_WINDOWS) && ahb_faults == 0 && model.bank_before == 1) begin
      passed++;
    end else begin
      failed++;
      note($sformatf("the stream after scan failed, with %0d AHB faults in the restore", ahb_faults));
    end

    $display("retention %s: %0d passed, %0d failed", TOP, passed, failed);
    if (failed > 0)
      $error("retention %s: %0d failures", TOP, failed);
    $finish;
  end

endmodule
