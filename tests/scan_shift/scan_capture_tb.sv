// Scan capture through every chain

module scan_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_pkg::*;
  import scan_capture_pkg::*;

  localparam real PERIOD_NS = 40.0;
  localparam real SAMPLE_NS = 1.0;
  localparam int SHOWN_MISMATCHES = 5;

  // Register classes at the capture edge
  localparam int CLOSED = 0;
  localparam int OPEN = 1;
  localparam int UNGATED = 2;
  localparam int UNKNOWN = 3;
  localparam string CLASS_NAMES [4] = '{"closed gate", "open gate", "ungated", "gate unknown"};
  localparam string CLASS_COLUMN [4] = '{"closed gate ", "open gate   ", "ungated     ", "gate unknown"};

  logic              clock = 0;
  logic              reset_n = 1;
  logic              scan_en = 1;
  logic              scan_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut dut (.*);
  scan_capture_probe probe ();

  always #(PERIOD_NS / 2.0) clock = ~clock;

  function automatic void note(string message);
    $display("[%10.1f ns] %s", $realtime, message);
  endfunction

  bit   pattern [CHAINS][LONGEST];
  logic expected [FLOPS];
  int   register_class [FLOPS];
  int   chain_start [CHAINS];
  int   registers [4];
  int   compared [4];
  int   mismatches [4];
  int   unknown_next [4];
  int   load_mismatches;
  int   shown;

  // A gate is closed where its own enable or that of a gate above it is low
  function automatic int gate_class(int gate);
    int result = OPEN;
    for (int level = gate; level >= 0; level = GATE_PARENT[level]) begin
      if (probe.gate_enable[level] === 1'b0)
        return CLOSED;
      if (probe.gate_enable[level] !== 1'b1)
        result = UNKNOWN;
    end
    return result;
  endfunction

  initial begin
    int gates_closed;
    int gates_tested;
    int passed;
    int failed;

    foreach (pattern[chain, index])
      pattern[chain][index] = 1'($urandom);
    for (int index = FLOPS - 1; index >= 0; index--)
      chain_start[FLOP_CHAIN[index]] = index;
    note($sformatf("%s: %0d chains, %0d scan registers, %0d clock gates", TOP, CHAINS, FLOPS, GATES));

    // Give every register a known value, then fill the SRAMs, so that the
    // words that the load reads are known. A word written while the
    // registers were still unknown would stay unknown.
    note($sformatf("shifting in %0d random bits at 25 MHz, then filling the SRAMs", LONGEST));
    shift_in(1'b1);
    probe.fill_memories();

    // Load a random pattern with scan_mode and scan_en high
    note($sformatf("shifting in %0d random bits of the pattern", LONGEST));
    shift_in(1'b0);
    scan_in = '0;
    probe.sample_loaded();
    for (int index = 0; index < FLOPS; index++) begin
      logic loaded;
      loaded = pattern[FLOP_CHAIN[index]][LONGEST - 1 - FLOP_PLACE[index]] ^ FLOP_IN_INVERTED[index];
      if (probe.flop_q[index] !== loaded) begin
        load_mismatches++;
        if (load_mismatches <= SHOWN_MISMATCHES)
          note($sformatf("%s holds %b after the load, the pattern gave %b", FLOP_NAMES[index],
                         probe.flop_q[index], loaded));
      end
    end
    note($sformatf("loaded, %0d registers differ from the pattern", load_mismatches));

    // One capture edge with scan_en low, reading the gates' enables and the
    // registers' data just before it
    scan_en = 0;
    #(PERIOD_NS / 2.0 - SAMPLE_NS);
    probe.sample_capture();
    gates_closed = 0;
    gates_tested = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      gates_closed += probe.gate_enable[gate] === 1'b0;
      gates_tested += probe.gate_test[gate] !== 1'b0;
    end
    note($sformatf("capture edge: %0d of %0d gates have their enable low, %0d their test enable not low",
                   gates_closed, GATES, gates_tested));
    for (int index = 0; index < FLOPS; index++) begin
      register_class[index] = FLOP_GATE[index] < 0 ? UNGATED : gate_class(FLOP_GATE[index]);
      expected[index] = register_class[index] == CLOSED ? probe.flop_q[index] : probe.flop_d[index];
      registers[register_class[index]]++;
    end
    @(negedge clock);
    scan_en = 1;

    // Shift out, comparing each register as it reaches scan_out
    note($sformatf("shifting out %0d bits", LONGEST));
    for (int shift = 0; shift < LONGEST; shift++) begin
      if (shift > 0)
        @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        if (shift < LENGTHS[chain])
          compare(chain_start[chain] + LENGTHS[chain] - 1 - shift, chain, shift);
    end
    note("shift done");

    // Tally by class
    $display("  class         registers  compared       unknown  mismatches");
    for (int kind = 0; kind < 4; kind++)
      $display("  %s  %9d  %8d  %12d  %10d", CLASS_COLUMN[kind], registers[kind], compared[kind],
               unknown_next[kind], mismatches[kind]);
    passed = compared.sum() - mismatches.sum();
    failed = mismatches.sum() + unknown_next.sum() + load_mismatches + registers[UNKNOWN];
    if (registers[CLOSED] == 0) begin
      note("no register sat behind a closed gate, so the capture says nothing about the test enables");
      failed++;
    end
    if (unknown_next.sum() > 0)
      note($sformatf("%0d registers had an unknown next state, so they were not compared", unknown_next.sum()));
    if (registers[UNKNOWN] > 0)
      note($sformatf("%0d registers sat behind a gate whose enable was unknown", registers[UNKNOWN]));
    if (load_mismatches > 0)
      note($sformatf("%0d registers were not loaded with the pattern", load_mismatches));
    $display("scan_capture: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan_capture: %0d failures", failed);
    $finish;
  end

  // Shift the pattern, or random bits, into every chain, ending at a falling edge
  task automatic shift_in(bit draw);
    for (int shift = 0; shift < LONGEST; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = draw ? 1'($urandom) : pattern[chain][shift];
    end
    @(negedge clock);
  endtask

  // Compare one register's bit at scan_out. A register whose expected bit is
  // unknown cannot be compared, and counts as failed.
  function automatic void compare(int index, int chain, int shift);
    int kind = register_class[index];
    logic bit_out;
    if (expected[index] !== 1'b0 && expected[index] !== 1'b1) begin
      unknown_next[kind]++;
      if (unknown_next.sum() <= SHOWN_MISMATCHES)
        note($sformatf("%s (%s): expected bit %b, not compared", FLOP_NAMES[index], CLASS_NAMES[kind],
                       expected[index]));
      return;
    end
    bit_out = expected[index] ^ FLOP_OUT_INVERTED[index];
    compared[kind]++;
    if (scan_out[chain] === bit_out)
      return;
    mismatches[kind]++;
    shown++;
    if (shown <= SHOWN_MISMATCHES)
      note($sformatf("%s (%s, chain %0d, shift %0d): scan_out is %b, expected %b (held %b, next %b)",
                     FLOP_NAMES[index], CLASS_NAMES[kind], chain, shift, scan_out[chain], bit_out,
                     probe.flop_q[index], probe.flop_d[index]));
  endfunction

endmodule
