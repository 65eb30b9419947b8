// Four-state reset check

module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tpg_pkg::*;

  localparam real CORE_PERIOD_NS = 8.316;
  localparam real AHB_PERIOD_NS = 20.0;
  localparam real AHB_OFFSET_NS = 7.1;
  localparam real CORE_RESET_NS = 80.0;
  localparam real RO_RESET_NS = 50.0;
  localparam real AHB_RESET_NS = 80.0;
  localparam int RELEASE_EDGES = 2;
  localparam int WINDOW_CYCLES = 200;
  localparam int PROGRESS_CYCLES = 50;

  // Ports
  logic                         clk_core = 0;
  logic                         clk_ro = 1;
  logic                         clk_ahb = 0;
  logic                         rst_core_n = 0;
  logic                         rst_ro_n = 0;
  logic                         rst_ahb_n = 0;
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
  logic                         ahb_hready;
  logic                         ahb_hreadyout;
  logic                         ahb_hresp;
  logic [31:0]                  ahb_hrdata;
  logic                         scan_en = 0;
  logic                         scan_mode = 0;
  logic [TOP_CHAINS-1:0]        scan_in = '0;
  logic [TOP_CHAINS-1:0]        scan_out;

  // The slave is alone on its bus, so its own ready closes the loop.
  assign ahb_hready = ahb_hreadyout;

`ifdef TPG_DERIVATIVE
  hcal_tpg_d4 dut (.*);
`else
  hcal_tpg dut (.*);
`endif

  // Generate clk_core and clk_ro from one source, rising together every third core cycle
  initial begin
    int tick;
    tick = 0;
    forever begin
      #(CORE_PERIOD_NS / 4.0);
      tick = (tick + 1) % 12;
      if (tick % 2 == 0)
        clk_core = ~clk_core;
      if (tick % 3 == 0)
        clk_ro = ~clk_ro;
    end
  end

  initial begin
    #(AHB_OFFSET_NS);
    forever #(AHB_PERIOD_NS / 2.0) clk_ahb = ~clk_ahb;
  end

  function automatic void note(string message);
    $display("[%10.3f ns] %s", $realtime, message);
  endfunction

  // Release each reset after its minimum length
  initial begin
    note("all resets asserted, clocks running");
    fork
      begin
        #(RO_RESET_NS);
        rst_ro_n = 1;
        note("rst_ro_n released");
      end
      begin
        #(CORE_RESET_NS);
        rst_core_n = 1;
        note("rst_core_n released");
      end
      begin
        #(AHB_RESET_NS);
        rst_ahb_n = 1;
        note("rst_ahb_n released");
      end
    join
  end

  // Mark each domain out of reset two of its own edges after its pin rises
  bit core_out = 0;
  bit ro_out = 0;
  bit ahb_out = 0;
  bit window_over = 0;

  initial begin
    wait (rst_core_n);
    repeat (RELEASE_EDGES) @(posedge clk_core);
    core_out = 1;
    note("core domain out of reset");
  end

  initial begin
    wait (rst_ro_n);
    repeat (RELEASE_EDGES) @(posedge clk_ro);
    ro_out = 1;
    note("readout domain out of reset");
  end

  initial begin
    wait (rst_ahb_n);
    repeat (RELEASE_EDGES) @(posedge clk_ahb);
    ahb_out = 1;
    note("configuration domain out of reset");
  end

  // Tally samples and faults of each output
  string control_names[$] = '{"prim_valid", "ro_valid", "ro_first", "ahb_hreadyout", "ahb_hresp", "scan_out"};
  string data_names[$] = '{"prim_data", "ro_data", "ahb_hrdata"};
  int samples[string];
  int faults[string];
  realtime first_fault[string];

  function automatic void tally(string name, bit fault, logic [63:0] value);
    samples[name]++;
    if (!fault)
      return;
    faults[name]++;
    if (faults[name] == 1) begin
      first_fault[name] = $realtime;
      note($sformatf("%s is %0h", name, value));
    end
  endfunction

  function automatic void check_control(string name, logic [63:0] value);
    tally(name, $isunknown(value), value);
  endfunction

  // Data must be a known zero while its valid is low
  function automatic void check_idle(string name, logic valid, logic [63:0] value);
    if (valid === 1'b0)
      tally(name, value !== '0, value);
  endfunction

  // Sample each domain's outputs mid-cycle
  always @(negedge clk_core)
    if (core_out && !window_over) begin
      check_control("prim_valid", prim_valid);
      check_control("scan_out", scan_out);
      check_idle("prim_data", prim_valid, prim_data);
    end

  always @(negedge clk_ro)
    if (ro_out && !window_over) begin
      check_control("ro_valid", ro_valid);
      check_control("ro_first", ro_first);
      check_idle("ro_data", ro_valid, ro_data);
    end

  // Follow the bus: a read's data phase starts at an edge with hready high
  // and ends at the next edge with hready high.
  logic read_phase = 0;

  always @(posedge clk_ahb)
    if (ahb_hready === 1'b1)
      read_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;

  always @(negedge clk_ahb)
    if (ahb_out && !window_over) begin
      check_control("ahb_hreadyout", ahb_hreadyout);
      check_control("ahb_hresp", ahb_hresp);
      check_idle("ahb_hrdata", read_phase && ahb_hreadyout === 1'b1, ahb_hrdata);
    end

  // Draw random bits for the widest input
  function automatic logic [255:0] random_bits();
    logic [255:0] bits;
    for (int i = 0; i < 256; i += 32)
      bits[i +: 32] = $urandom;
    return bits;
  endfunction

  // Send a crossing in one core cycle of every three, with random samples
  int core_cycles = 0;

  always @(negedge clk_core)
    if (core_out) begin
      core_cycles++;
      smp_valid <= (core_cycles % 3 == 1);
      smp_code <= random_bits();
      smp_capid <= random_bits();
    end

  always @(negedge clk_ro)
    raw_in <= random_bits();

  // Read a register; the address phase starts while the bus is ready
  int reads_done = 0;

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    @(negedge clk_ahb);
    while (ahb_hready !== 1'b1)
      @(negedge clk_ahb);
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 0;
    ahb_hsize <= 3'b010;
    @(negedge clk_ahb);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    while (ahb_hreadyout !== 1'b1)
      @(negedge clk_ahb);
    data = ahb_hrdata;
    error = ahb_hresp;
    reads_done++;
    note($sformatf("read 0x%04h: %h%s", address, data, error === 1'b1 ? ", ERROR" : ""));
  endtask

  // Read ID, STATUS and the first tower's PILEUP_T1
  localparam logic [15:0] READ_ADDRESSES [3] = '{16'h0000, 16'h000C, 16'h2000};

  initial begin
    logic [31:0] data;
    logic error;
    wait (ahb_out);
    repeat (3) @(negedge clk_ahb);
    foreach (READ_ADDRESSES[i])
      ahb_read(READ_ADDRESSES[i], data, error);
  end

  // Take one accept once the history holds some words
  initial begin
    wait (core_out && ro_out);
    wait (core_cycles == WINDOW_CYCLES / 2);
    @(negedge clk_ro);
    ro_l1a <= 1;
    @(negedge clk_ro);
    ro_l1a <= 0;
    note("accept sent");
  end

  // Count the readout beats and show each header
  int beats = 0;

  always @(negedge clk_ro)
    if (ro_valid === 1'b1) begin
      beats++;
      if (ro_first === 1'b1)
        note($sformatf("readout header %h", ro_data));
    end

  // Report progress, then the tally of each output
  initial begin
    int passed;
    int failed;
    wait (core_out);
    for (int cycle = PROGRESS_CYCLES; cycle <= WINDOW_CYCLES; cycle += PROGRESS_CYCLES) begin
      int seen;
      seen = 0;
      wait (core_cycles == cycle);
      foreach (faults[name])
        seen += faults[name];
      note($sformatf("core cycle %0d of %0d, %0d faults so far", cycle, WINDOW_CYCLES, seen));
    end
    window_over = 1;
    note($sformatf("window over, %0d readout beats, %0d of %0d reads done", beats, reads_done,
                   $size(READ_ADDRESSES)));
    passed = 0;
    failed = 0;

    $display("control outputs, never X or Z after reset:");
    foreach (control_names[i])
      report(control_names[i], passed, failed);
    $display("data outputs, a known zero while their valid is low:");
    foreach (data_names[i])
      report(data_names[i], passed, failed);

    $display("four_state: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("four_state: %0d of %0d outputs failed", failed, passed + failed);
    $finish;
  end

  function automatic void report(string name, inout int passed, inout int failed);
    int count = samples.exists(name) ? samples[name] : 0;
    int bad = faults.exists(name) ? faults[name] : 0;
    string verdict = (count > 0 && bad == 0) ? "pass" : "FAIL";
    if (bad > 0)
      $display("  %-14s %5d samples  %5d faults  first at %0.3f ns  %s", name, count, bad, first_fault[name], verdict);
    else
      $display("  %-14s %5d samples  %5d faults  %s", name, count, bad, verdict);
    if (verdict == "pass")
      passed++;
    else
      failed++;
  endfunction

  // Stop a run that hangs
  initial begin
    #20us;
    $error("four_state: timed out");
    $finish;
  end

endmodule
