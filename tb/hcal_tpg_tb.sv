// Primitive generator top-level testbench

module hcal_tpg_tb;

  import tpg_pkg::*;
  import tpg_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Ports
  logic                         clk_core = 0;
  logic                         clk_ro = 1;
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
  logic [2:0]                   ahb_hsize = 3'd2;
  logic [31:0]                  ahb_hwdata = '0;
  logic                         ahb_hready;
  logic                         ahb_hreadyout;
  logic                         ahb_hresp;
  logic [31:0]                  ahb_hrdata;
  logic                         scan_en = 0;
  logic                         scan_mode = 0;
  logic [TOP_CHAINS-1:0]        scan_in = '0;
  logic [TOP_CHAINS-1:0]        scan_out;

  assign ahb_hready = ahb_hreadyout;

`ifdef TPG_DERIVATIVE
  hcal_tpg_d4 dut (
`else
  hcal_tpg dut (
`endif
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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Read run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.316;
  real ro_period_ns;
  localparam real AHB_PERIOD_NS = 20.0;
  localparam real CORE_RESET_NS = 80.0;
  localparam real RO_RESET_NS = 50.0;
  localparam real AHB_RESET_NS = 80.0;

  // Count and print errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %t: %s", $realtime, message);
    else if (errors == 41)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("[%s %t] %s", test_name, $realtime, message);
  endfunction

  // Clock stop for a scan test. Each generator stops with its clocks low and resumes where it stopped, so
  // that clk_core and clk_ro keep their phase.
  bit clock_stop = 0;
  bit core_ro_stopped = 0;
  bit ahb_stopped = 0;

  // Monitors and model at rest in a scan test
  bit scan_hold = 0;

  // Generate clk_core and clk_ro from one source, rising together every third core cycle
  initial begin
    string text;
    real quarter;
    int tick;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    ro_period_ns = 1.5 * period_ns;
    quarter = period_ns / 4.0;
    tick = 0;
    forever begin
      #(quarter);
      tick = (tick + 1) % 12;
      if (tick % 2 == 0)
        clk_core = ~clk_core;
      if (tick % 3 == 0)
        clk_ro = ~clk_ro;
      if (clock_stop && !clk_core && !clk_ro) begin
        core_ro_stopped = 1;
        wait (!clock_stop);
        core_ro_stopped = 0;
      end
    end
  end

  initial begin
    #(3.3);
    forever begin
      #(AHB_PERIOD_NS / 2.0) clk_ahb = ~clk_ahb;
      if (clock_stop && !clk_ahb) begin
        ahb_stopped = 1;
        wait (!clock_stop);
        ahb_stopped = 0;
      end
    end
  end

  // Count edges and follow the reset synchronizers
  longint core_edge = 0;
  longint ro_edge = 0;
  int core_sync = 0;
  int ro_sync = 0;
  int ahb_sync = 0;

  always @(posedge clk_core)
    core_edge <= core_edge + 1;

  realtime core_edge_time = 0;

  always @(posedge clk_core)
    core_edge_time = $realtime;

  always @(posedge clk_ro)
    ro_edge <= ro_edge + 1;

  bit core_judged = 0;
  bit ro_judged = 0;
  bit ahb_judged = 0;

  // Judge a domain only after a clock edge under reset, because a synchronizer that starts at 0 sees no reset edge
  always @(posedge clk_core)
    if (!rst_core_n)
      core_judged <= 1;

  always @(posedge clk_ro)
    if (!rst_ro_n)
      ro_judged <= 1;

  always @(posedge clk_ahb)
    if (!rst_ahb_n)
      ahb_judged <= 1;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_sync <= 0;
    else if (core_sync < 3)
      core_sync <= core_sync + 1;

  always @(posedge clk_ro or negedge rst_ro_n)
    if (!rst_ro_n)
      ro_sync <= 0;
    else if (ro_sync < 3)
      ro_sync <= ro_sync + 1;

  always @(posedge clk_ahb or negedge rst_ahb_n)
    if (!rst_ahb_n)
      ahb_sync <= 0;
    else if (ahb_sync < 3)
      ahb_sync <= ahb_sync + 1;

  // Record reset times for the tolerances
  realtime core_fall_time = -1.0e9;
  realtime core_active_time = -1.0e9;
  int core_epoch = 0;

  // Hold the model state
  tpg_settings settings;
  tpg_frame_tracker tracker;
  tpg_hypothesis hyps[$];

  typedef struct {
    int frame;
    longint start_edge;
  } due_t;

  due_t due_q[$];
  due_t frame_starts[$];
  word_t history[int];
  int newest_frame = -1;
  int latency = -1;
  bit stream_print;
  bit core_was_active = 0;
  int epoch_first_frame[int];
  logic [31:0] staging[CHANNELS];
  bit staging_known[CHANNELS];

  // Count the cases reached
  int windows_checked = 0;
  int words_checked = 0;
  int stat_class[4];
  bit unknown_reported[int];
  int stat_nonpositive = 0;
  int stat_energy_saturated = 0;
  int stat_time_high = 0;
  int stat_time_low = 0;
  int stat_flag = 0;
  int stat_non_owner = 0;
  int stat_phase_up = 0;
  int stat_phase_down = 0;
  int stat_phase_clamped = 0;
  int stat_tail = 0;
  int stat_late8 = 0;
  int offsets_seen[CHANNELS][33];
  int capped_rooms_seen[CHANNELS][16];
  int deep_negative_seen[CHANNELS];
  int stat_index_edge = 0;
  bit antilog_below[256];
  bit antilog_above[256];
  longint prim_first_edge = -1;
  longint prim_last_edge = -1;
  int prim_count = 0;
  bit sustained_measure = 0;

  // Control the sample drive
  typedef struct {
    logic [CODE_W*CHANNELS-1:0] code;
    logic [CAPID_W*CHANNELS-1:0] capid;
  } samples_t;

  bit strobe_on = 0;
  int strobe_phase = 0;
  int strobe_skip = 0;
  int strobe_budget = -1;
  int strobe_pattern[$];
  longint extra_strobe[$];
  bit strobe_next_edge = 0;
  samples_t directed_q[$];
  bit hold_on = 0;
  samples_t held;

  // Draw random samples
  function automatic samples_t random_samples();
    samples_t samples;
    for (int c = 0; c < CHANNELS; c++) begin
      int draw;
      logic [7:0] code;
      draw = $urandom_range(99);
      if (draw < 20)
        code = 8'($urandom_range(63));
      else if (draw < 70)
        code = {3'($urandom_range(5, 3)), 5'($urandom)};
      else
        code = {3'($urandom_range(7, 6)), 5'($urandom)};
      samples.code[8*c +: 8] = code;
      samples.capid[2*c +: 2] = 2'($urandom);
    end
    return samples;
  endfunction

  // Drive the strobe and samples for the next core edge
  function automatic void drive_samples(longint next_edge);
    bit strobe;
    bit regular;
    samples_t samples;
    strobe = 0;
    regular = 0;
    if (strobe_on && strobe_budget != 0) begin
      int offset;
      longint grid;
      grid = next_edge - longint'((next_edge - strobe_phase) % 3);
      if ((next_edge - strobe_phase) % 3 == 0) begin
        offset = strobe_pattern.size() > 0 ? strobe_pattern[0] : 0;
        if (strobe_pattern.size() > 0)
          void'(strobe_pattern.pop_front());
        if (strobe_skip > 0) begin
          strobe_skip--;
        end else if (offset == 0) begin
          strobe = 1;
          regular = 1;
        end else if (offset > 0) begin
          extra_strobe.push_back(grid + offset);
        end
        if (strobe_budget > 0)
          strobe_budget--;
      end
    end
    while (extra_strobe.size() > 0 && extra_strobe[0] < next_edge)
      void'(extra_strobe.pop_front());
    if (extra_strobe.size() > 0 && extra_strobe[0] == next_edge) begin
      void'(extra_strobe.pop_front());
      strobe = 1;
    end
    if (strobe_next_edge) begin
      strobe_next_edge = 0;
      strobe = 1;
      regular = 1;
    end
    if (strobe && regular && directed_q.size() > 0)
      samples = directed_q.pop_front();
    else if (hold_on)
      samples = held;
    else
      samples = random_samples();
    smp_valid <= strobe;
    smp_code <= samples.code;
    smp_capid <= samples.capid;
  endfunction

  // Enter a frame slot into every bank hypothesis
  function automatic void enter_slot(slot_t slot);
    crossing_t crossing;
    window_t window;
    due_t start;
    if (slot.sampled)
      crossing = enter_crossing(settings, slot.valid, slot.frame, slot.start_edge, smp_code, smp_capid);
    else
      crossing = empty_crossing(slot.frame, slot.start_edge);
    start.frame = slot.frame;
    start.start_edge = slot.start_edge;
    frame_starts.push_back(start);
    foreach (hyps[h]) begin
      window_t result;
      result = hyps[h].push(settings, crossing);
      if (h == 0)
        window = result;
    end
    if (window.frame < 0)
      return;
    if (!window.valid) begin
      history[window.frame] = '0;
      return;
    end
    start.frame = window.frame;
    start.start_edge = window.start_edge;
    due_q.push_back(start);
    if (window.unknown_read && !unknown_reported.exists(window.read_channel * 256 + window.read_address)) begin
      unknown_reported[window.read_channel * 256 + window.read_address] = 1;
      fail($sformatf("bench: crossing %0d channel %0d reads coefficient word 0x%02h that was never written",
                     window.frame - tracker.first_frame, window.read_channel, window.read_address));
    end
    count_window(window);
  endfunction

  function automatic void count_window(window_t window);
    windows_checked++;
    for (int t = 0; t < TOWERS; t++) begin
      stat_class[window.pileup_class[t]]++;
      if (window.energy_sum[t] <= 0)
        stat_nonpositive++;
      if (window.energy_sum[t] >= 32 * 1024)
        stat_energy_saturated++;
      if (window.energy_sum[t] > 0 && window.quotient[t] > 15)
        stat_time_high++;
      if (window.energy_sum[t] > 0 && window.quotient[t] < -16)
        stat_time_low++;
      if (window.word[16*t + 15])
        stat_flag++;
      if (window.energy_sum[t] > 0 && window.energy_sum[t] < (1 << 18) &&
          ((logarithm(window.energy_sum[t]) & 255) < 8 || (logarithm(window.energy_sum[t]) & 255) >= 248))
        stat_index_edge++;
      count_antilog(window.energy_sum[t], window.time_sum[t]);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!window.owner[c])
        stat_non_owner++;
      if (window.steps[c] > 0)
        stat_phase_up++;
      if (window.steps[c] < 0)
        stat_phase_down++;
      if (window.steps[c] >= 8)
        stat_late8++;
      if (window.corrected_phase[c] != settings.nominal_phase[c] + window.steps[c])
        stat_phase_clamped++;
      if (window.tail[c])
        stat_tail++;
      count_phase(window, c);
    end
  endfunction

  // Record the antilog entries whose change by one would change the time field
  function automatic void count_antilog(int energy, int time_sum);
    int k;
    int entry;
    int field;
    if (energy <= 0 || energy >= (1 << 18))
      return;
    k = leading_one(energy);
    entry = (logarithm(energy) >> 8) & 255;
    field = time_field_at(time_sum, antilog_table[entry], k);
    if (time_field_at(time_sum, antilog_table[entry] - 1, k) != field)
      antilog_below[entry] = 1;
    if (time_field_at(time_sum, antilog_table[entry] + 1, k) != field)
      antilog_above[entry] = 1;
  endfunction

  function automatic int time_field_at(int time_sum, int reciprocal, int k);
    longint quotient;
    quotient = (longint'(time_sum) * longint'(reciprocal)) >>> (16 + k);
    if (quotient > 15)
      return 15;
    if (quotient < -16)
      return -16;
    return int'(quotient);
  endfunction

  // Record the phase steps and the clamps that a channel reached
  function automatic void count_phase(window_t window, int c);
    int nominal;
    int room;
    nominal = settings.nominal_phase[c];
    room = window.steps[c] < 0 ? nominal : 31 - nominal;
    offsets_seen[c][window.steps[c] + 16]++;
    if ((window.steps[c] > room || -window.steps[c] > room) && room < 16)
      capped_rooms_seen[c][room]++;
    if (window.amp1[c] < -32768)
      deep_negative_seen[c]++;
  endfunction

  // Report a wrong word field by field
  function automatic void report_word(window_t window, logic got_valid, word_t got);
    string text;
    text = $sformatf("primitive of crossing %0d (window edge %0d, bank %0d): expected %016h got %016h valid %0b",
                     window.frame - tracker.first_frame, window.start_edge, window.bank, window.word, got, got_valid);
    fail(text);
    for (int t = 0; t < TOWERS; t++) begin
      logic [15:0] expected_slice;
      logic [15:0] got_slice;
      expected_slice = window.word[16*t +: 16];
      got_slice = got[16*t +: 16];
      if (expected_slice != got_slice || !got_valid)
        $display("  tower %0d: energy %0d/%0d time %0d/%0d flag %0b/%0b (expected/got); E %0d S %0d t %0d class %0d Q %0d",
                 t, expected_slice[9:0], got_slice[9:0], $signed(expected_slice[14:10]), $signed(got_slice[14:10]),
                 expected_slice[15], got_slice[15], window.energy_sum[t], window.time_sum[t], window.quotient[t],
                 window.pileup_class[t], window.charge[t]);
      if (expected_slice != got_slice && errors <= 10)
        for (int d = 0; d < DEPTHS; d++) begin
          int c;
          c = t * DEPTHS + d;
          $display("    channel %0d: x %0d %0d %0d A1 %0d T1 %0d off %0d phase %0d owner %0b amp %0d time %0d",
                   c, window.x[c][0], window.x[c][1], window.x[c][2], window.amp1[c], window.time1[c],
                   window.steps[c], window.corrected_phase[c], window.owner[c], window.amp[c], window.amp_time[c]);
        end
    end
  endfunction

  // Compare a due window and keep the hypotheses that match
  function automatic void compare_window(due_t due, logic got_valid, word_t got, longint at_edge);
    tpg_hypothesis survivors[$];
    if (!hyps[0].results.exists(due.frame)) begin
      fail($sformatf("bench: no model result for frame %0d", due.frame));
      return;
    end
    words_checked++;
    foreach (hyps[h])
      if (got_valid && hyps[h].results.exists(due.frame) && hyps[h].results[due.frame].word == got)
        survivors.push_back(hyps[h]);
    if (survivors.size() == 0)
      report_word(hyps[0].results[due.frame], got_valid, got);
    else if (survivors.size() < hyps.size())
      hyps = survivors;
    foreach (hyps[h])
      hyps[h].results.delete(due.frame);
    history[due.frame] = got_valid ? got : '0;
    if (got_valid && sustained_measure) begin
      if (prim_first_edge < 0)
        prim_first_edge = at_edge;
      prim_last_edge = at_edge;
      prim_count++;
    end
  endfunction

  // Check the primitive port
  function automatic void check_primitives(longint at_edge);
    logic got_valid;
    word_t got;
    got_valid = prim_valid;
    got = prim_data;
    if ($isunknown({got_valid, got})) begin
      fail($sformatf("primitive port unknown at edge %0d", at_edge));
      got_valid = 0;
      got = '0;
    end
    if (!got_valid && got != '0)
      fail($sformatf("prim_data %016h without prim_valid at edge %0d", got, at_edge));
    if (stream_print && got_valid)
      $display("STREAM %0d %016h", at_edge, got);
    if (latency < 0) begin
      if (got_valid) begin
        int pick;
        pick = -1;
        for (int i = 0; i < due_q.size() && i < 4; i++)
          if (pick < 0 && hyps[0].results.exists(due_q[i].frame) && hyps[0].results[due_q[i].frame].word == got)
            pick = i;
        if (due_q.size() == 0) begin
          fail($sformatf("prim_valid at edge %0d with no valid window in flight", at_edge));
          return;
        end
        if (pick < 0)
          pick = 0;
        latency = int'(at_edge - due_q[pick].start_edge);
        note($sformatf("latency measured: %0d core cycles", latency));
        if (latency != LATENCY)
          fail($sformatf("latency %0d core cycles, the specification gives %0d", latency, LATENCY));
        for (int i = 0; i < pick; i++) begin
          fail($sformatf("no primitive for crossing %0d", due_q[0].frame - tracker.first_frame));
          void'(due_q.pop_front());
        end
        compare_window(due_q.pop_front(), got_valid, got, at_edge);
      end else if (due_q.size() > 0 && at_edge > due_q[0].start_edge + 40) begin
        fail($sformatf("no primitive for crossing %0d within 40 cycles", due_q[0].frame - tracker.first_frame));
        void'(due_q.pop_front());
      end
      return;
    end
    while (due_q.size() > 0 && due_q[0].start_edge + latency < at_edge) begin
      fail($sformatf("bench: window of crossing %0d passed unchecked", due_q[0].frame - tracker.first_frame));
      void'(due_q.pop_front());
    end
    if (due_q.size() > 0 && due_q[0].start_edge + latency == at_edge)
      compare_window(due_q.pop_front(), got_valid, got, at_edge);
    else if (got_valid)
      fail($sformatf("unexpected primitive %016h at edge %0d", got, at_edge));
  endfunction

  // Follow the newest history word
  function automatic void advance_history_pointer(longint at_edge);
    int delay;
    delay = latency < 0 ? LATENCY : latency;
    while (frame_starts.size() > 0 && frame_starts[0].start_edge + delay <= at_edge) begin
      newest_frame = frame_starts[0].frame;
      void'(frame_starts.pop_front());
    end
  endfunction

  // Empty the model on a core reset
  function automatic void reset_core_model();
    tpg_hypothesis fresh;
    fresh = new();
    fresh.clear(0);
    hyps.delete();
    hyps.push_back(fresh);
    due_q.delete();
    frame_starts.delete();
    settings.reset_registers();
    foreach (staging_known[c])
      staging_known[c] = 0;
  endfunction

  always @(negedge rst_core_n) begin
    core_fall_time = $realtime;
    core_epoch++;
    reset_core_model();
    reset_core_registers();
    readout_core_reset();
  end

  always @(negedge clk_core iff !scan_hold) begin
    longint at_edge;
    bit active;
    at_edge = core_edge;
    active = rst_core_n && core_sync == 3;
    if (core_judged)
      check_primitives(at_edge);
    if (active) begin
      if (!core_was_active) begin
        tracker.reset(at_edge);
        core_active_time = $realtime;
        newest_frame = -1;
      end
      tracker.relock_count = top_shadow[2] & 32'hf;
      tracker.step(at_edge, smp_valid);
      if (tracker.first_frame >= 0 && !epoch_first_frame.exists(core_epoch)) begin
        epoch_first_frame[core_epoch] = tracker.first_frame;
        readout_epoch_locked(tracker.first_frame);
      end
      while (tracker.entered.size() > 0)
        enter_slot(tracker.entered.pop_front());
      advance_history_pointer(at_edge);
    end
    core_was_active = active;
    drive_samples(at_edge + 1);
  end

  // Track accepts and readout windows
  typedef struct {
    longint ro_edge;
    int newest;
    int epoch;
    int offset;
    int window;
    int offset_alt;
    int window_alt;
    int pending;
    bit near_reset;
  } accept_t;

  accept_t accepts[$];
  int l1a_gaps[$];
  int l1a_wait = 0;
  bit l1a_next_edge = 0;
  longint l1a_edges[$];
  int ro_offset_cfg = 4;
  int ro_window_cfg = 3;
  int k0_candidates[int][$];

  // A window takes RO_OFFSET and RO_WINDOW at its start, so a write in flight leaves two values possible
  int ro_offset_other = 4;
  int ro_window_other = 3;
  bit ro_config_flight = 0;
  longint ro_config_settle = 0;

  function automatic bit ro_config_open();
    return ro_config_flight || ro_edge <= ro_config_settle;
  endfunction

  function automatic int offset_other();
    return ro_config_open() ? ro_offset_other : ro_offset_cfg;
  endfunction

  function automatic int window_other();
    return ro_config_open() ? ro_window_other : ro_window_cfg;
  endfunction

  function automatic void ro_config_issue(int address, logic [31:0] data);
    if (address != 16'h001c && address != 16'h0020)
      return;
    ro_config_flight = 1;
    ro_offset_other = address == 16'h001c ? int'(data[8:0]) : ro_offset_cfg;
    ro_window_other = address == 16'h0020 ? int'(data[5:0]) : ro_window_cfg;
    foreach (accepts[i]) begin
      if (address == 16'h001c)
        accepts[i].offset_alt = ro_offset_other;
      else
        accepts[i].window_alt = ro_window_other;
    end
  endfunction

  // Keep the old value possible for a few readout cycles after the write completes
  function automatic void ro_config_done(int old_offset, int old_window);
    ro_offset_other = old_offset;
    ro_window_other = old_window;
    ro_config_settle = ro_edge + 8;
  endfunction
  int accepts_issued = 0;
  int windows_received = 0;
  int accepts_skipped = 0;
  longint ro_last_activity = 0;
  int uncounted_allowed = 0;
  int l1a_driven = 0;
  int l1a_sampled = 0;

  // Hold the receiver state
  bit in_window = 0;
  bit truncate_allowed = 0;
  int beats_expected = 0;
  logic [31:0] beats[$];
  accept_t window_accept;
  int window_acc_address;
  int window_size;
  int window_offset[2];

  // A window taken from the queue but cut before its header is neither refused nor emptied, so it may go uncounted
  function automatic void readout_core_reset();
    if (accepts.size() > 0 && !in_window)
      uncounted_allowed++;
    foreach (accepts[i])
      accepts[i].near_reset = 1;
    if (in_window)
      truncate_allowed = 1;
  endfunction

  // History address 0 holds the word of the first crossing after the first lock sequence
  function automatic void readout_epoch_locked(int first_frame);
    k0_candidates[core_epoch] = {first_frame};
  endfunction

  function automatic bit core_unsettled();
    if (!rst_core_n || core_sync < 3)
      return 1;
    return $realtime - core_active_time < 5.0 * ro_period_ns || $realtime - core_fall_time < 5.0 * ro_period_ns;
  endfunction

  // Resolve a header address to a frame
  function automatic int resolve_frame(int k0, int address, int near);
    int frame;
    frame = k0 + address;
    while (frame < near - 256)
      frame += HISTORY_WORDS;
    while (frame > near + 256)
      frame -= HISTORY_WORDS;
    return frame;
  endfunction

  function automatic int written_count(int newest, int k0);
    int count;
    count = newest - k0 + 1;
    if (count < 0)
      count = 0;
    return count > HISTORY_WORDS ? HISTORY_WORDS : count;
  endfunction

  // Test whether a lost accept could have been dropped, with either register value that its wait saw
  function automatic bit drop_possible(accept_t accept);
    if (accept.near_reset || accept.pending >= QUEUE_DEPTH || accept.newest < 0)
      return 1;
    if (!k0_candidates.exists(accept.epoch))
      return 1;
    for (int choice = 0; choice < 4; choice++) begin
      int offset;
      int size;
      offset = choice % 2 == 0 ? accept.offset : accept.offset_alt;
      size = (choice < 2 ? accept.window : accept.window_alt) + 1;
      foreach (k0_candidates[accept.epoch][i])
        for (int n = accept.newest - 2; n <= newest_frame + 1; n++)
          for (int slip = -1; slip <= 1; slip++)
            if (!window_passes(readout_age(n - accept.newest + slip, offset), size,
                               written_count(n, k0_candidates[accept.epoch][i])))
              return 1;
    end
    return 0;
  endfunction

  // Match a header to the oldest possible accept
  logic [31:0] last_header;

  function automatic void take_header(logic [31:0] header);
    int address;
    int size_field;
    int match;
    last_header = header;
    address = int'(header[8:0]);
    size_field = int'(header[14:9]);
    if (header[31])
      fail($sformatf("header %08h has bit 31 set", header));
    match = -1;
    for (int i = 0; i < accepts.size() && match < 0; i++) begin
      accept_t accept;
      accept = accepts[i];
      if (accept.newest < 0 || !k0_candidates.exists(accept.epoch))
        continue;
      foreach (k0_candidates[accept.epoch][j]) begin
        int frame;
        frame = resolve_frame(k0_candidates[accept.epoch][j], address, accept.newest);
        if (frame >= accept.newest - 2 && frame <= accept.newest)
          match = i;
      end
    end
    if (match < 0) begin
      fail($sformatf("header %08h (crossing number %0d) matches no pending accept (%0d pending, newest word frame %0d)",
                     header, address, accepts.size(), newest_frame));

      window_accept.newest = -1;
      window_accept.epoch = core_epoch;
      window_accept.offset = ro_offset_cfg;
      window_accept.window = size_field;
    end else begin
      for (int i = 0; i < match; i++) begin
        if (!drop_possible(accepts[0]))
          fail($sformatf("accept at ro edge %0d was lost although its window was valid", accepts[0].ro_edge));
        accepts_skipped++;
        void'(accepts.pop_front());
      end
      window_accept = accepts.pop_front();
    end
    window_offset[0] = ro_offset_cfg;
    window_offset[1] = offset_other();
    if (size_field != ro_window_cfg && size_field != window_other()) begin
      fail($sformatf("header %08h gives W-1 = %0d, RO_WINDOW is %0d", header, size_field, ro_window_cfg));
      size_field = ro_window_cfg;
    end
    window_acc_address = address;
    window_size = size_field + 1;
    beats_expected = 2 * window_size;
    beats.delete();
    in_window = 1;
    truncate_allowed = core_unsettled();
    windows_received++;
  endfunction

  // Check a window against the words seen on prim_data
  function automatic void finish_window(bit truncated);
    int alive[$];
    int alive_offset[$];
    int epoch;
    epoch = window_accept.epoch;
    in_window = 0;
    if (window_accept.newest < 0 || !k0_candidates.exists(epoch))
      return;
    foreach (k0_candidates[epoch][j])
      for (int choice = 0; choice < 2; choice++) begin
        int k0;
        int acc_frame;
        int newest;
        bit good;
        if (choice == 1 && window_offset[1] == window_offset[0])
          continue;
        k0 = k0_candidates[epoch][j];
        acc_frame = resolve_frame(k0, window_acc_address, window_accept.newest);
        newest = acc_frame - window_offset[choice];
        good = acc_frame >= window_accept.newest - 2 && acc_frame <= window_accept.newest;
        for (int b = 0; b < beats.size() && good; b++) begin
          int frame;
          frame = newest - window_size + 1 + b / 2;
          if (frame < k0 || !history.exists(frame))
            good = 0;
          else if (beats[b] != (b % 2 == 0 ? history[frame][31:0] : history[frame][63:32]))
            good = 0;
        end
        if (good) begin
          alive.push_back(k0);
          alive_offset.push_back(window_offset[choice]);
        end
      end
    if (alive.size() == 0) begin
      int k0;
      int acc_frame;
      int newest;
      k0 = k0_candidates[epoch][k0_candidates[epoch].size() / 2];
      acc_frame = resolve_frame(k0, window_acc_address, window_accept.newest);
      newest = acc_frame - window_offset[0];
      fail($sformatf("readout window of crossing number %0d (W %0d, offset %0d) does not match the history",
                     window_acc_address, window_size, window_offset[0]));
      for (int b = 0, shown = 0; b < beats.size() && shown < 8; b++) begin
        int frame;
        frame = newest - window_size + 1 + b / 2;
        shown++;
        if (!history.exists(frame))
          $display("  beat %0d: frame %0d not written, got %08h", b, frame, beats[b]);
        else if (beats[b] != (b % 2 == 0 ? history[frame][31:0] : history[frame][63:32]))
          $display("  beat %0d: frame %0d expected %08h got %08h", b, frame,
                   b % 2 == 0 ? history[frame][31:0] : history[frame][63:32], beats[b]);
        else
          shown--;
      end

      // Judge the rule with every alignment and offset that remain
      foreach (k0_candidates[epoch][j])
        for (int choice = 0; choice < 2; choice++) begin
          alive.push_back(k0_candidates[epoch][j]);
          alive_offset.push_back(window_offset[choice]);
        end
      truncated = 1;
    end

    // Check the distance rule at the window's start
    begin
      bit rule_ok;
      int age;
      rule_ok = 0;
      foreach (alive[j]) begin
        int acc_frame;
        acc_frame = resolve_frame(alive[j], window_acc_address, window_accept.newest);
        age = readout_age(window_start_newest - acc_frame, alive_offset[j]);
        for (int n = window_start_newest - 2; n <= window_start_newest; n++)
          if (window_passes(readout_age(n - acc_frame, alive_offset[j]), window_size, written_count(n, alive[j])))
            rule_ok = 1;
      end
      if (!rule_ok)
        fail($sformatf("window of crossing number %0d sent although its age of about %0d breaks the window rule",
                       window_acc_address, age));
    end
    if (!truncated) begin
      int kept[$];
      foreach (alive[j])
        if (kept.size() == 0 || kept[kept.size() - 1] != alive[j])
          kept.push_back(alive[j]);
      k0_candidates[epoch] = kept;
    end
  endfunction

  int window_start_newest = -1;

  function automatic void reset_receiver();
    in_window = 0;
    truncate_allowed = 0;
    accepts.delete();
    beats.delete();
    accepts_skipped = 0;
    uncounted_allowed = 0;
  endfunction

  always @(negedge rst_ro_n) begin
    if (in_window)
      note("readout reset cuts a window");
    reset_receiver();
  end

  // Check the raw-data bus
  logic [RAW_W-1:0] raw_sampled[$];
  logic [RAW_W-1:0] raw_rose = '0;
  logic [RAW_W-1:0] raw_fell = '0;
  logic [RAW_W-1:0] raw_last_out = '0;
  int raw_checked = 0;
  int raw_mode = 0;

  function automatic void check_raw_bus();
    if (raw_sampled.size() >= 2) begin
      logic [RAW_W-1:0] expected;
      expected = raw_sampled[raw_sampled.size() - 2];
      if (raw_out !== expected) begin
        fail($sformatf("raw_out differs from raw_in two clk_ro cycles before in bits %h", raw_out ^ expected));
      end else begin
        raw_rose |= raw_out & ~raw_last_out;
        raw_fell |= ~raw_out & raw_last_out;
      end
      raw_last_out = raw_out;
      raw_checked++;
    end
  endfunction

  function automatic logic [RAW_W-1:0] next_raw_word(longint at_edge);
    logic [RAW_W-1:0] word;
    case (raw_mode)
      1: word = {{(RAW_W-1){1'b0}}, 1'b1} << (at_edge % RAW_W);
      2: word = ~({{(RAW_W-1){1'b0}}, 1'b1} << (at_edge % RAW_W));
      default:
        for (int i = 0; i < RAW_W; i += 32)
          word[i +: 32] = $urandom;
    endcase
    return word;
  endfunction

  always @(negedge clk_ro iff !scan_hold) begin
    longint at_edge;
    bit active;
    at_edge = ro_edge;
    active = rst_ro_n && ro_sync == 3;

    // Check and drive the raw bus
    if (at_edge > 0) begin
      raw_sampled.push_back(raw_in);
      if (raw_sampled.size() > 4)
        void'(raw_sampled.pop_front());
      check_raw_bus();
    end
    raw_in <= next_raw_word(at_edge);

    // Record the accept first, because a header can leave at the edge that samples it
    if (active && ro_l1a) begin
      accept_t accept;
      accept.ro_edge = at_edge;
      accept.newest = epoch_first_frame.exists(core_epoch) && !core_unsettled() ? newest_frame : -1;
      accept.epoch = core_epoch;
      accept.offset = ro_offset_cfg;
      accept.window = ro_window_cfg;
      accept.offset_alt = offset_other();
      accept.window_alt = window_other();
      accept.pending = accepts.size();
      accept.near_reset = core_unsettled();
      accepts.push_back(accept);
      accepts_issued++;
      ro_last_activity = at_edge;
    end

    // Check the readout port
    if (ro_judged)
      check_readout_port(at_edge);

    // Drive the next accept
    if (ro_l1a)
      l1a_sampled++;
    ro_l1a <= 0;
    while (l1a_edges.size() > 0 && l1a_edges[0] <= at_edge)
      void'(l1a_edges.pop_front());
    if (l1a_edges.size() > 0 && l1a_edges[0] == at_edge + 1) begin
      void'(l1a_edges.pop_front());
      ro_l1a <= 1;
      l1a_driven++;
    end
    if (l1a_next_edge) begin
      l1a_next_edge = 0;
      ro_l1a <= 1;
      l1a_driven++;
    end else if (l1a_wait > 0) begin
      l1a_wait--;
    end else if (l1a_gaps.size() > 0) begin
      l1a_wait = l1a_gaps.pop_front();
      ro_l1a <= 1;
      l1a_driven++;
    end
  end

  function automatic void check_readout_port(longint at_edge);
    logic [31:0] data;
    data = ro_data;
    if ($isunknown({ro_valid, ro_first, ro_data})) begin
      fail($sformatf("readout port unknown at ro edge %0d", at_edge));
      return;
    end
    if (!rst_ro_n || ro_sync < 3) begin
      if (ro_valid || ro_first || ro_data != '0)
        fail($sformatf("readout port not idle during its reset at ro edge %0d", at_edge));
      return;
    end
    if (ro_valid)
      ro_last_activity = at_edge;
    if (!ro_valid) begin
      if (ro_first || ro_data != '0)
        fail($sformatf("ro_first or ro_data set without ro_valid at ro edge %0d", at_edge));
      if (in_window) begin
        if (!truncate_allowed)
          fail($sformatf("gap in readout window after %0d of %0d data beats", beats.size(), beats_expected));
        finish_window(1);
      end
      return;
    end
    if (ro_first) begin
      if (in_window) begin
        fail($sformatf("header after %0d of %0d data beats", beats.size(), beats_expected));
        finish_window(1);
      end
      window_start_newest = newest_frame;
      take_header(data);
      return;
    end
    if (!in_window) begin
      fail($sformatf("data beat %08h outside a window at ro edge %0d", data, at_edge));
      return;
    end
    beats.push_back(data);
    if (beats.size() == beats_expected)
      finish_window(0);
  endfunction

  // Keep the register image
  logic [31:0] top_shadow[12];
  bit bank_active = 0;
  bit ahb_transfer_open = 0;
  int ahb_transfers = 0;

  function automatic void reset_core_registers();
    top_shadow[1] = 0;
    top_shadow[2] = 4;
    top_shadow[3] = 0;
    top_shadow[4] = 0;
    top_shadow[5] = 32'hfffff;
    top_shadow[6] = 32'h0f;
    bank_active = 0;
  endfunction

  initial begin
    top_shadow[0] = ID_VALUE;
    top_shadow[7] = 4;
    top_shadow[8] = 3;
    top_shadow[9] = 0;
    top_shadow[10] = 0;
    top_shadow[11] = 0;
    reset_core_registers();
  end

  always @(negedge clk_ahb iff !scan_hold) begin
    if (ahb_judged && (!rst_ahb_n || ahb_sync < 3)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail("AHB slave not idle with OKAY during its reset");
    end else if (ahb_judged && !ahb_transfer_open) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)
        fail($sformatf("AHB slave not idle between transfers (hreadyout %b hresp %b hrdata %h)",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
  end

  // Run one AHB-Lite transfer from the next clk_ahb fall, or from this one
  task automatic ahb_transfer(input bit write, input int address, input logic [31:0] wdata, input logic [2:0] size,
                              input bit start_now, output logic [31:0] rdata, output bit error, output bit aborted,
                              output int waits);
    bit error_first;
    rdata = '0;
    error = 0;
    aborted = 0;
    waits = 0;
    error_first = 0;
    if (!start_now)
      @(negedge clk_ahb);
    ahb_transfer_open = 1;
    ahb_transfers++;
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 16'(address);
    ahb_hwrite <= write;
    ahb_hsize <= size;
    @(negedge clk_ahb);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 16'($urandom);
    ahb_hwrite <= 0;
    ahb_hwdata <= write ? wdata : 32'($urandom);
    forever begin
      if (!rst_ahb_n || ahb_sync < 3) begin
        aborted = 1;
        break;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        fail("AHB response unknown");
        aborted = 1;
        break;
      end
      if (ahb_hreadyout)
        break;
      if (ahb_hrdata !== '0)
        fail($sformatf("hrdata %08h during a wait state at 0x%04h", ahb_hrdata, address));
      if (ahb_hresp)
        error_first = 1;
      else if (error_first)
        fail("hresp fell before hreadyout rose");
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB transfer to 0x%04h never completes", address));
        aborted = 1;
        break;
      end
      @(negedge clk_ahb);
    end
    if (!aborted) begin
      error = ahb_hresp;
      rdata = ahb_hrdata;
      if (error && !error_first)
        fail($sformatf("ERROR response at 0x%04h without its first cycle", address));
      if (!error && error_first)
        fail($sformatf("OKAY after an ERROR first cycle at 0x%04h", address));
      if ((write || error) && ahb_hrdata !== '0)
        fail($sformatf("hrdata %08h in the last cycle of a write or error at 0x%04h", ahb_hrdata, address));
      @(negedge clk_ahb);
    end
    ahb_hwdata <= '0;
    ahb_transfer_open = 0;
  endtask

  // Decode an address into its expected value
  typedef struct {
    bit error;
    bit check;
    logic [31:0] value;
    logic [31:0] mask;
    int kind;
    int tower;
    int channel;
    int index;
  } register_t;

  localparam int KIND_TOP = 0;
  localparam int KIND_THRESHOLD = 1;
  localparam int KIND_FLOOR = 2;
  localparam int KIND_PEDESTAL = 3;
  localparam int KIND_GAIN = 4;
  localparam int KIND_PHASE = 5;
  localparam int KIND_COEF_LO = 6;
  localparam int KIND_COEF_HI = 7;

  function automatic register_t decode(int address);
    register_t entry;
    entry = '{default: 0};
    entry.mask = '1;
    entry.error = 1;
    if (address < 16'h2000) begin
      if (address <= 16'h002c && address % 4 == 0) begin
        entry.error = 0;
        entry.check = 1;
        entry.kind = KIND_TOP;
        entry.index = address / 4;
        entry.value = top_shadow[entry.index];
        case (entry.index)
          1: entry.value = {31'b0, bank_active};
          3: begin
            entry.value = {28'b0, 1'b0, tracker.relocked_seen, tracker.offphase_seen, tracker.locked};
            entry.mask = 32'h6;
          end
          4: entry.value = tracker.offphase_count;
          9, 10, 11: entry.check = 0;
          default: ;
        endcase
      end
      return entry;
    end
    if (address >= 16'h2000 * (TOWERS + 1))
      return entry;
    entry.tower = address / 16'h2000 - 1;
    address = address % 16'h2000;
    entry.error = 0;
    entry.check = 1;
    if (address < 16'h0010 && address % 4 == 0) begin
      entry.index = address / 4;
      if (entry.index < 3) begin
        entry.kind = KIND_THRESHOLD;
        entry.value = settings.pileup[entry.tower][entry.index] & 32'hffff;
      end else begin
        entry.kind = KIND_FLOOR;
        entry.value = settings.amp_floor[entry.tower];
      end
      return entry;
    end
    if (address >= 16'h0100 && address < 16'h0100 * (DEPTHS + 1) && address % 16'h100 < 16'h18 && address % 4 == 0) begin
      entry.channel = entry.tower * DEPTHS + address / 16'h100 - 1;
      entry.index = (address % 16'h100) / 4;
      if (entry.index < 4) begin
        entry.kind = KIND_PEDESTAL;
        entry.value = settings.pedestal[entry.channel][entry.index];
      end else if (entry.index == 4) begin
        entry.kind = KIND_GAIN;
        entry.value = settings.gain[entry.channel];
      end else begin
        entry.kind = KIND_PHASE;
        entry.value = settings.nominal_phase[entry.channel];
      end
      return entry;
    end
    if (address >= 16'h1000 && address < 16'h1000 + 16'h400 * DEPTHS && address % 4 == 0) begin
      entry.channel = entry.tower * DEPTHS + (address - 16'h1000) / 16'h400;
      entry.index = ((address - 16'h1000) % 16'h400) / 8;
      entry.kind = address % 8 == 0 ? KIND_COEF_LO : KIND_COEF_HI;
      entry.check = settings.known[entry.channel][!bank_active][entry.index];
      entry.value = entry.kind == KIND_COEF_LO ? settings.coef[entry.channel][!bank_active][entry.index][31:0]
                                               : settings.coef[entry.channel][!bank_active][entry.index][63:32];
      return entry;
    end
    entry.error = 1;
    entry.check = 0;
    return entry;
  endfunction

  // Classify the core-in-reset flag as clear (0), set (1) or changing (2)
  function automatic int core_flag_state(realtime start);
    realtime margin;
    margin = 4.0 * AHB_PERIOD_NS + 2.0 * period_ns;
    if (core_fall_time > start - margin)
      return 2;
    if (rst_core_n && core_sync == 3 && core_active_time < start - margin && core_active_time > core_fall_time)
      return 0;
    if (core_active_time < core_fall_time || (!rst_core_n && core_fall_time < start - margin))
      return 1;
    return 2;
  endfunction

  // Apply a performed write
  function automatic void apply_write(int address, logic [31:0] data);
    register_t entry;
    entry = decode(address);
    if (entry.error)
      return;
    if (entry.kind == KIND_TOP) begin
      case (entry.index)
        1: if (data[0]) bank_active = !bank_active;
        2: top_shadow[2] = data & 32'hf;
        3: begin
          if (data[1])
            tracker.offphase_seen = 0;
          if (data[2])
            tracker.relocked_seen = 0;
        end
        4: tracker.offphase_count = 0;
        5: begin
          top_shadow[5] = data & 32'hfffff;
          settings.flag_energy = int'(data[19:0]);
        end
        6: begin
          top_shadow[6] = data & 32'h1f;
          settings.flag_time = int'(data[4:0]);
        end
        7: begin
          top_shadow[7] = data & 32'h1ff;
          ro_config_done(ro_offset_cfg, ro_window_cfg);
          ro_offset_cfg = int'(data[8:0]);
        end
        8: begin
          top_shadow[8] = data & 32'h3f;
          ro_config_done(ro_offset_cfg, ro_window_cfg);
          ro_window_cfg = int'(data[5:0]);
        end
        default: ;
      endcase
      return;
    end
    case (entry.kind)
      KIND_THRESHOLD: settings.pileup[entry.tower][entry.index] = int'($signed(data[15:0]));
      KIND_FLOOR: settings.amp_floor[entry.tower] = int'(data[16:0]);
      KIND_PEDESTAL: settings.pedestal[entry.channel][entry.index] = int'(data[9:0]);
      KIND_GAIN: settings.gain[entry.channel] = int'(data[9:0]);
      KIND_PHASE: settings.nominal_phase[entry.channel] = int'(data[4:0]);
      KIND_COEF_LO: begin
        staging[entry.channel] = data;
        staging_known[entry.channel] = 1;
      end
      KIND_COEF_HI: begin
        settings.coef[entry.channel][!bank_active][entry.index] = {data, staging[entry.channel]};
        settings.known[entry.channel][!bank_active][entry.index] = staging_known[entry.channel];
      end
      default: ;
    endcase
  endfunction

  // Queue requests for the AHB agent, which keeps the transfer code in one place
  localparam int REQUEST_RAW = 0;
  localparam int REQUEST_WRITE = 1;
  localparam int REQUEST_WRITE_MUST = 2;
  localparam int REQUEST_READ = 3;
  localparam int REQUEST_EXPECT = 4;
  localparam int REQUEST_ERROR = 5;

  typedef struct {
    int kind;
    bit write;
    int address;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [2:0] size;
    bit start_now;
  } request_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit aborted;
    bit okay;
    int waits;
  } response_t;

  request_t ahb_requests[$];
  response_t ahb_responses[int];
  int ahb_issued = 0;
  int ahb_done = 0;

  // Check a write response
  function automatic void finish_write(request_t request, response_t response, realtime start);
    int flag_state;
    register_t entry;
    entry = decode(request.address);
    flag_state = core_flag_state(start);
    if (response.aborted)
      return;
    if (entry.error && !response.error)
      fail($sformatf("write to unmapped address 0x%04h got OKAY", request.address));
    else if (!entry.error && flag_state == 0 && response.error)
      fail($sformatf("write to 0x%04h got ERROR", request.address));
    else if (!entry.error && flag_state == 1 && request.address != 0 && !response.error)
      fail($sformatf("write to 0x%04h got OKAY while the core was in reset", request.address));
    if (response.okay && core_fall_time < start)
      apply_write(request.address, request.data);
    else if (!entry.error && flag_state != 0)
      forget_write(request.address);
    if (request.kind == REQUEST_WRITE_MUST && !response.okay)
      fail($sformatf("write to 0x%04h not performed", request.address));
  endfunction

  // A write cut off by a core reset may or may not have reached a memory word
  function automatic void forget_write(int address);
    register_t entry;
    entry = decode(address);
    if (entry.kind == KIND_COEF_HI)
      for (int b = 0; b < 2; b++)
        settings.known[entry.channel][b][entry.index] = 0;
    if (entry.kind == KIND_COEF_LO || entry.kind == KIND_COEF_HI)
      staging_known[entry.channel] = 0;
  endfunction

  // Check a read response
  function automatic void finish_read(request_t request, response_t response, realtime start, register_t entry);
    int flag_state;
    flag_state = request.address == 0 ? 0 : core_flag_state(start);
    if (response.aborted)
      return;
    if (request.address == 0 && response.waits != 0)
      fail($sformatf("ID read took %0d wait states", response.waits));
    if (entry.error) begin
      if (!response.error)
        fail($sformatf("read of unmapped address 0x%04h got OKAY", request.address));
      return;
    end
    if (flag_state == 0 && response.error)
      fail($sformatf("read of 0x%04h got ERROR", request.address));
    if (flag_state == 1 && request.address != 0 && !response.error)
      fail($sformatf("read of 0x%04h got OKAY while the core was in reset", request.address));
    if (!response.error && entry.check && flag_state == 0 && ((response.rdata ^ entry.value) & entry.mask) != 0)
      fail($sformatf("read of 0x%04h gave %08h, expected %08h (mask %08h)", request.address, response.rdata,
                     entry.value, entry.mask));
    if (request.kind == REQUEST_EXPECT) begin
      if (!response.okay)
        fail($sformatf("read of 0x%04h not completed", request.address));
      else if (((response.rdata ^ request.expected) & request.mask) != 0)
        fail($sformatf("register 0x%04h is %08h, expected %08h (mask %08h)", request.address, response.rdata,
                       request.expected, request.mask));
    end
  endfunction

  // Run the queued transfers
  initial begin
    forever begin
      request_t request;
      response_t response;
      register_t entry;
      realtime start;
      wait (ahb_requests.size() > 0);
      request = ahb_requests.pop_front();
      start = $realtime;
      entry = decode(request.address);
      if (request.write)
        ro_config_issue(request.address, request.data);
      ahb_transfer(request.write, request.address, request.data, request.size, request.start_now,
                   response.rdata, response.error, response.aborted, response.waits);
      response.okay = !response.error && !response.aborted;
      case (request.kind)
        REQUEST_WRITE, REQUEST_WRITE_MUST: finish_write(request, response, start);
        REQUEST_READ, REQUEST_EXPECT: finish_read(request, response, start, entry);
        REQUEST_ERROR:
          if (!response.error)
            fail($sformatf("%s of 0x%04h with hsize %0d got OKAY, expected ERROR", request.write ? "write" : "read",
                           request.address, request.size));
        default: ;
      endcase
      ro_config_flight = 0;
      ahb_responses[ahb_done] = response;
      ahb_done++;
    end
  end

  task automatic ahb_call(request_t request, output response_t response);
    int ticket;
    ticket = ahb_issued;
    ahb_issued++;
    ahb_requests.push_back(request);
    // Wake on each change of ahb_done rather than wait on the comparison, because the simulator inlines this
    // task at every call and would evaluate each call's comparison as a trigger of its own in every time step.
    while (ahb_done <= ticket)
      @(ahb_done);
    response = ahb_responses[ticket];
    ahb_responses.delete(ticket);
  endtask

  function automatic request_t make_request(int kind, bit write, int address, logic [31:0] data);
    request_t request;
    request.kind = kind;
    request.write = write;
    request.address = address;
    request.data = data;
    request.expected = '0;
    request.mask = '0;
    request.size = 3'd2;
    request.start_now = 0;
    return request;
  endfunction

  task automatic ahb_write(input int address, input logic [31:0] data, output bit okay);
    response_t response;
    ahb_call(make_request(REQUEST_WRITE, 1, address, data), response);
    okay = response.okay;
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    response_t response;
    ahb_call(make_request(REQUEST_WRITE_MUST, 1, address, data), response);
  endtask

  task automatic read_register(input int address, output logic [31:0] value, output bit okay);
    response_t response;
    ahb_call(make_request(REQUEST_READ, 0, address, '0), response);
    value = response.rdata;
    okay = response.okay;
  endtask

  task automatic check_register(input int address);
    response_t response;
    ahb_call(make_request(REQUEST_READ, 0, address, '0), response);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input logic [31:0] mask);
    request_t request;
    response_t response;
    request = make_request(REQUEST_EXPECT, 0, address, '0);
    request.expected = expected;
    request.mask = mask;
    ahb_call(request, response);
  endtask

  // Expect an ERROR response
  task automatic expect_error(input bit write, input int address, input logic [2:0] size);
    request_t request;
    response_t response;
    request = make_request(REQUEST_ERROR, write, address, 32'hffff_ffff);
    request.size = size;
    ahb_call(request, response);
  endtask

  // Run an unchecked transfer
  task automatic raw_transfer(input bit write, input int address, input logic [31:0] data, input bit start_now,
                              output response_t response);
    request_t request;
    request = make_request(REQUEST_RAW, write, address, data);
    request.start_now = start_now;
    ahb_call(request, response);
  endtask

  // Run two transfers back to back: the second address phase waits on the bus through the first one's data phase
  task automatic back_to_back(input request_t first, input request_t second);
    request_t pair[2];
    response_t response[2];
    realtime start[2];
    pair[0] = first;
    pair[1] = second;
    wait (ahb_requests.size() == 0 && ahb_done == ahb_issued);
    @(negedge clk_ahb);
    ahb_transfer_open = 1;
    start[0] = $realtime;
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 16'(first.address);
    ahb_hwrite <= first.write;
    ahb_hsize <= 3'd2;
    @(negedge clk_ahb);
    start[1] = $realtime;
    ahb_haddr <= 16'(second.address);
    ahb_hwrite <= second.write;
    ahb_hwdata <= first.write ? first.data : 32'($urandom);
    for (int k = 0; k < 2; k++) begin
      ahb_transfers++;
      response[k] = '{default: 0};
      forever begin
        if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
          fail("AHB response unknown");
          response[k].aborted = 1;
          break;
        end
        if (ahb_hreadyout)
          break;
        if (ahb_hresp)
          fail($sformatf("ERROR response at 0x%04h in a back-to-back pair", pair[k].address));
        if (ahb_hrdata !== '0)
          fail($sformatf("hrdata %08h during a wait state at 0x%04h", ahb_hrdata, pair[k].address));
        response[k].waits++;
        if (response[k].waits > 400) begin
          fail($sformatf("AHB transfer to 0x%04h never completes", pair[k].address));
          response[k].aborted = 1;
          break;
        end
        @(negedge clk_ahb);
      end
      response[k].error = ahb_hresp;
      response[k].rdata = ahb_hrdata;
      response[k].okay = !response[k].error && !response[k].aborted;
      if (pair[k].write)
        finish_write(pair[k], response[k], start[k]);
      else
        finish_read(pair[k], response[k], start[k], decode(pair[k].address));
      @(negedge clk_ahb);
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 16'($urandom);
      ahb_hwrite <= 0;
      ahb_hwdata <= k == 0 && second.write ? second.data : '0;
      if (response[k].aborted)
        break;
    end
    if (second.address != 0 && response[1].okay && response[1].waits == 0)
      fail($sformatf("back-to-back access to 0x%04h ended without a wait state", second.address));
    ahb_transfer_open = 0;
  endtask

  // Compute register addresses
  function automatic int tower_base(int tower);
    return 16'h2000 * (tower + 1);
  endfunction

  function automatic int channel_address(int channel, int offset);
    return tower_base(channel / DEPTHS) + 16'h100 * (channel % DEPTHS + 1) + offset;
  endfunction

  function automatic int coef_address(int channel, int word_index);
    return tower_base(channel / DEPTHS) + 16'h1000 + 16'h400 * (channel % DEPTHS) + 8 * word_index;
  endfunction

  // Wait for clocks and frames
  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_ro(int cycles);
    repeat (cycles) @(negedge clk_ro);
  endtask

  task automatic wait_ahb(int cycles);
    repeat (cycles) @(negedge clk_ahb);
  endtask

  task automatic wait_core_active();
    while (!(rst_core_n && core_sync == 3))
      @(negedge clk_core);
  endtask

  task automatic wait_frames_after_lock(int frames);
    while (tracker.first_frame < 0 || tracker.frame - tracker.first_frame < frames)
      @(negedge clk_core);
  endtask

  // Start strobes on a phase
  task automatic start_strobes(int phase);
    strobe_phase = phase;
    strobe_budget = -1;
    strobe_on = 1;
  endtask

  // Stop strobes and drain the pipeline
  task automatic stop_strobes();
    strobe_on = 0;
    wait_core(3 * 14);
  endtask

  task automatic wait_locked();
    int guard;
    guard = 0;
    while (!(tracker.locked && !tracker.in_sequence) && guard < 200) begin
      @(negedge clk_core);
      guard++;
    end
  endtask

  // Templates: the nominal word keeps |T| near A/2, so phase select moves by one step at most
  function automatic int channel_sign(int channel);
    return channel % 2 == 0 ? 1 : -1;
  endfunction

  function automatic word_t template_word(int set, int channel, int pileup_class, bit neighbour);
    int sign;
    int a0;
    int a1;
    int a2;
    int c;
    int d;
    int scale;
    sign = channel_sign(channel);
    case (set)
      0: begin
        a0 = 40 + 2 * (channel % 4);
        a1 = 24 - 2 * (channel % 3);
        a2 = 8 + 2 * (channel % 5);
      end
      1: begin
        a0 = 30 + 2 * (channel % 3);
        a1 = 30;
        a2 = 16 - 2 * (channel % 4);
      end
      default: begin
        a0 = 52 - 2 * (channel % 5);
        a1 = 12;
        a2 = 4;
      end
    endcase
    c = 24 * pileup_class + 8 * set + 8;
    d = sign * c / 8;
    if (!neighbour)
      return make_word(a0, a1, a2, sign * a0 / 2, sign * a1 / 2, sign * a2 / 2, c, d);
    scale = pileup_class + 2;
    return make_word(a0, a1, a2, sign * a0, sign * scale * a1 / 4, sign * scale * a2 / 4, c, d);
  endfunction

  // Write a coefficient word
  task automatic write_coef(int channel, int word_index, word_t word);
    write_register(coef_address(channel, word_index), word[31:0]);
    write_register(coef_address(channel, word_index) + 4, word[63:32]);
  endtask

  // Write a template set, reusing the staging register across classes
  task automatic program_templates(int set, int classes);
    for (int c = 0; c < CHANNELS; c++) begin
      int nominal;
      int neighbour;
      nominal = settings.nominal_phase[c];
      neighbour = nominal + channel_sign(c);
      write_register(coef_address(c, nominal), template_word(set, c, 0, 0)[31:0]);
      for (int q = 0; q < classes; q++)
        write_register(coef_address(c, q * 32 + nominal) + 4, template_word(set, c, q, 0)[63:32]);
      if (neighbour >= 0 && neighbour <= 31) begin
        write_register(coef_address(c, neighbour), template_word(set, c, 0, 1)[31:0]);
        for (int q = 0; q < classes; q++)
          write_register(coef_address(c, q * 32 + neighbour) + 4, template_word(set, c, q, 1)[63:32]);
      end
    end
  endtask

  // Write class 0 into both banks, because a core reset makes bank 0 active
  task automatic program_both_banks();
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_coef(c, 16, template_word(0, c, 0, 0));
        write_coef(c, 16 + channel_sign(c), template_word(0, c, 0, 1));
      end
      if (b == 0)
        swap_banks_quiet();
    end
  endtask

  // Swap banks while no crossing is valid
  task automatic swap_banks_quiet();
    write_register(16'h0004, 32'h1);
    foreach (hyps[h]) begin
      hyps[h].bank_before = bank_active;
      hyps[h].swap_frame = 32'h7fff_ffff;
    end
  endtask

  // Swap banks under traffic, with one hypothesis for each frame it can land in
  task automatic swap_banks_live(output int first_frame, output int done_frame);
    tpg_hypothesis spread[$];
    int candidates;
    first_frame = tracker.frame;
    candidates = 24;
    foreach (hyps[h]) begin
      hyps[h].bank_before = hyps[h].bank_of(32'h7fff_fffe);
      hyps[h].swap_frame = 32'h7fff_ffff;
      for (int j = 0; j < candidates; j++) begin
        tpg_hypothesis other;
        other = hyps[h].copy();
        other.swap_frame = first_frame + j;
        spread.push_back(other);
      end
    end
    hyps = spread;
    write_register(16'h0004, 32'h1);
    done_frame = tracker.frame;
    foreach (hyps[h])
      if (hyps[h].swap_frame > done_frame + 1)
        hyps[h].swap_frame = 32'h7fff_ffff;
  endtask

  // Check that the BANK write completed four frames after the swap
  task automatic settle_swap(int done_frame);
    int latest;
    wait_core(3 * 12);
    latest = -1;
    foreach (hyps[h])
      if (hyps[h].swap_frame != 32'h7fff_ffff && hyps[h].swap_frame > latest)
        latest = hyps[h].swap_frame;
    if (latest < 0)
      fail("bank swap under traffic was never seen to take effect");
    else if (latest + 4 > done_frame)
      fail($sformatf("BANK write completed %0d frames after the swap, at least 4 expected", done_frame - latest));
    else
      note($sformatf("bank swap took effect %0d frames before the BANK write completed (%0d hypotheses left)",
                     done_frame - latest, hyps.size()));
  endtask

  // Pulse resets
  task automatic pulse_core_reset(real length_ns);
    rst_core_n = 0;
    #(length_ns);
    rst_core_n = 1;
  endtask

  task automatic pulse_ro_reset(real length_ns);
    rst_ro_n = 0;
    #(length_ns);
    rst_ro_n = 1;
  endtask

  task automatic pulse_ahb_reset(real length_ns);
    rst_ahb_n = 0;
    #(length_ns);
    rst_ahb_n = 1;
  endtask

  // Strobe in the first core cycle out of reset
  task automatic strobe_first_cycle();
    while (!(rst_core_n && core_sync == 2))
      @(negedge clk_core);
    strobe_phase = int'((core_edge + 1) % 3);
    strobe_next_edge = 1;
    strobe_on = 1;
    strobe_budget = -1;
    wait_core(1);
  endtask

  // Accept in the first readout cycle out of reset
  task automatic accept_first_cycle();
    while (!(rst_ro_n && ro_sync == 2))
      @(negedge clk_ro);
    l1a_next_edge = 1;
    wait_ro(1);
  endtask

  task automatic issue_accepts(int count, int gap);
    for (int i = 0; i < count; i++)
      l1a_gaps.push_back(gap);
  endtask

  // Wait until the readout has been quiet for 40 cycles, then count the accepts left as dropped
  task automatic wait_readout_idle();
    int guard;
    guard = 0;
    while ((l1a_gaps.size() > 0 || l1a_wait > 0 || l1a_next_edge || l1a_driven != l1a_sampled || in_window ||
            ro_edge < ro_last_activity + 40)
           && guard < 20000) begin
      @(negedge clk_ro);
      guard++;
    end
    foreach (accepts[i])
      if (!drop_possible(accepts[i]))
        fail($sformatf("accept at ro edge %0d gave no window", accepts[i].ro_edge));
    accepts_skipped += accepts.size();
    accepts.delete();
  endtask

  // Issue one accept on an idle readout and check that its window is sent or dropped
  task automatic accept_one(bit sent, string what);
    int received;
    received = windows_received;
    issue_accepts(1, 0);
    wait_readout_idle();
    if (sent && windows_received == received)
      fail($sformatf("no window for an accept with %s", what));
    if (!sent && windows_received != received)
      fail($sformatf("window sent for an accept with %s", what));
  endtask

  // Compare the dropped counters
  task automatic check_dropped(int expected_accepts, int expected_windows);
    logic [31:0] dropped_accepts;
    logic [31:0] dropped_windows;
    bit okay;
    wait_readout_idle();
    read_register(16'h0024, dropped_accepts, okay);
    read_register(16'h0028, dropped_windows, okay);
    if (dropped_accepts[15:0] + dropped_windows[15:0] > 32'(accepts_skipped) ||
        dropped_accepts[15:0] + dropped_windows[15:0] + 32'(uncounted_allowed) < 32'(accepts_skipped))
      fail($sformatf("RO_DROPPED_ACCEPTS %0d + RO_DROPPED_WINDOWS %0d, but %0d accepts gave no window",
                     dropped_accepts[15:0], dropped_windows[15:0], accepts_skipped));
    if (expected_accepts >= 0 && dropped_accepts[15:0] != 16'(expected_accepts))
      fail($sformatf("RO_DROPPED_ACCEPTS %0d, expected %0d", dropped_accepts[15:0], expected_accepts));
    if (expected_windows >= 0 && dropped_windows[15:0] != 16'(expected_windows))
      fail($sformatf("RO_DROPPED_WINDOWS %0d, expected %0d", dropped_windows[15:0], expected_windows));
    note($sformatf("readout: %0d accepts, %0d windows, %0d accepts and %0d windows dropped",
                   accepts_issued, windows_received, dropped_accepts[15:0], dropped_windows[15:0]));
  endtask

  // Power up; the resets fall after time 0 so that every asynchronous reset sees an edge
  task automatic power_up(bit together);
    if (together) begin
      #(1.0);
      rst_core_n = 0;
      rst_ro_n = 0;
      rst_ahb_n = 0;
      #(CORE_RESET_NS);
      rst_core_n = 1;
      rst_ro_n = 1;
      rst_ahb_n = 1;
    end else begin
      #(1.0);
      rst_core_n = 0;
      rst_ro_n = 0;
      rst_ahb_n = 0;
      #(100.0);
      rst_core_n = 1;
      #(2.6);
      rst_ro_n = 1;
      #(3.1);
      rst_ahb_n = 1;
    end
    wait_core_active();
    while (!(rst_ahb_n && ahb_sync == 3))
      @(negedge clk_ahb);
    while (!(rst_ro_n && ro_sync == 3))
      @(negedge clk_ro);
    wait_ahb(2);
    note("out of reset");
  endtask

  // Write the workload calibration
  task automatic program_calibration();
    for (int t = 0; t < TOWERS; t++) begin
      write_register(tower_base(t) + 16'h0, t == 3 ? 32'hfe0c : 32'd1500 + 32'(t * 300));
      write_register(tower_base(t) + 16'h4, 32'd5000);
      write_register(tower_base(t) + 16'h8, 32'd9000 - 32'(t * 500));
      write_register(tower_base(t) + 16'hc, 32'd64 + 32'(t * 40));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int phases[16] = '{16, 5, 31, 0, 20, 12, 27, 1, 9, 30, 14, 17, 31, 22, 3, 0};
      write_register(channel_address(c, 16'h14), 32'(phases[c % 16]));
      write_register(channel_address(c, 16'h10), 32'd300 + 32'(37 * c));
      for (int q = 0; q < 4; q++)
        if (c % 4 == 0 || q == c % 4)
          write_register(channel_address(c, 4 * q), 32'(5 + 13 * q + 3 * c));
    end
    write_register(16'h0014, 32'd900);
    write_register(16'h0018, 32'd1);
  endtask

  // Run the sustained workload
  task automatic test_workload();
    int first_frame;
    int done_frame;
    power_up(0);
    program_calibration();
    program_templates(0, 4);
    swap_banks_quiet();
    program_templates(1, 4);
    note("calibration and both banks written");

    start_strobes(1);
    wait_locked();
    wait_frames_after_lock(4);
    sustained_measure = 1;
    issue_accepts(6, 90);

    // Write and read the shadow bank under traffic
    for (int i = 0; i < 12; i++) begin
      int c;
      c = $urandom_range(CHANNELS - 1);
      write_coef(c, 96 + i, template_word(2, c, 3, 0));
      check_register(coef_address(c, 96 + i));
      check_register(coef_address(c, 96 + i) + 4);
      check_register(16'h000c);
    end
    wait_frames_after_lock(120);

    swap_banks_live(first_frame, done_frame);
    settle_swap(done_frame);
    check_register(16'h0004);
    issue_accepts(4, 120);
    wait_frames_after_lock(300);
    sustained_measure = 0;
    stop_strobes();
    wait_readout_idle();
    check_register(16'h000c);
    check_register(16'h0010);
    check_dropped(-1, -1);
    if (prim_count > 1)
      $display("FIGURE cycles_per_crossing %0.3f", real'(prim_last_edge - prim_first_edge) / real'(prim_count - 1));
    else
      fail("no sustained primitive stream measured");
    if (prim_count < 250)
      fail($sformatf("only %0d primitive words in the sustained workload", prim_count));
    if (stat_class[0] == 0 || stat_class[1] == 0 || stat_class[2] == 0 || stat_class[3] == 0)
      fail($sformatf("workload did not reach every pileup class (%0d %0d %0d %0d)",
                     stat_class[0], stat_class[1], stat_class[2], stat_class[3]));
  endtask

  // Queue directed crossings
  function automatic samples_t blank_samples();
    samples_t samples;
    samples.code = '0;
    samples.capid = '0;
    return samples;
  endfunction

  // Encode a charge, exactly below 64 and for even values below 128
  function automatic logic [7:0] code_for(int charge);
    for (int e = 7; e >= 1; e--)
      if (charge >= (32 << (e - 1)))
        return {3'(e), 5'((charge >> (e - 1)) - 32)};
    return {3'b0, 5'(charge)};
  endfunction

  task automatic queue_crossing(samples_t samples);
    directed_q.push_back(samples);
  endtask

  task automatic queue_blank(int count);
    repeat (count) directed_q.push_back(blank_samples());
  endtask

  // Run the queued crossings
  task automatic run_directed();
    int count;
    count = directed_q.size();
    strobe_budget = count;
    strobe_on = 1;
    while (strobe_budget != 0)
      @(negedge clk_core);
    strobe_on = 0;
    wait_core(3 * 14);
  endtask

  // Set a nominal phase and pedestals; capacitor ID 1 gets one more, to reach odd charges
  task automatic set_channel(int channel, int nominal, int pedestal);
    if (settings.nominal_phase[channel] != nominal)
      write_register(channel_address(channel, 16'h14), 32'(nominal));
    for (int q = 0; q < 4; q++)
      if (settings.pedestal[channel][q] != (q < 2 ? q + pedestal : pedestal))
        write_register(channel_address(channel, 4 * q), 32'(q < 2 ? q + pedestal : pedestal));
  endtask

  // Write a word at several phases
  task automatic write_phases(int channel, int pileup_class, int first, int last, word_t word);
    for (int phase = first; phase <= last; phase++)
      write_coef(channel, pileup_class * 32 + phase, word);
  endtask

  function automatic samples_t charges_to_samples(int charge[CHANNELS], int capid[CHANNELS]);
    samples_t samples;
    samples = blank_samples();
    for (int c = 0; c < CHANNELS; c++) begin
      samples.code[8*c +: 8] = code_for(charge[c]);
      samples.capid[2*c +: 2] = 2'(capid[c]);
    end
    return samples;
  endfunction

  // Reach exact charge sums from a table of every sample value
  int sample_values[$];
  int sample_pick[int];

  function automatic void list_samples(int channel);
    sample_values.delete();
    sample_pick.delete();
    for (int pick = 0; pick < 1024; pick++) begin
      int value;
      value = sample_value(channel, pick / 4, pick % 4);
      if (!sample_pick.exists(value))
        sample_pick[value] = pick;
    end
    for (int value = -2048; value <= 8192; value++)
      if (sample_pick.exists(value))
        sample_values.push_back(value);
  endfunction

  function automatic int nearest_sample(int target);
    int low;
    int high;
    low = 0;
    high = sample_values.size() - 1;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      if (sample_values[middle] <= target)
        low = middle;
      else
        high = middle;
    end
    return target - sample_values[low] <= sample_values[high] - target ? sample_values[low] : sample_values[high];
  endfunction

  // Split a sum over the depth channels, leaving the last one a small remainder that it reaches exactly
  function automatic bit split_sum(int total, output int parts[DEPTHS]);
    int rest;
    rest = total;
    for (int d = 0; d < DEPTHS - 1; d++) begin
      parts[d] = nearest_sample(rest - 60);
      rest -= parts[d];
    end
    parts[DEPTHS-1] = rest;
    return sample_pick.exists(rest);
  endfunction

  function automatic samples_t with_samples(samples_t samples, int tower, int parts[DEPTHS]);
    for (int d = 0; d < DEPTHS; d++) begin
      int pick;
      pick = sample_pick[parts[d]];
      samples.code[8*(tower*DEPTHS + d) +: 8] = 8'(pick / 4);
      samples.capid[2*(tower*DEPTHS + d) +: 2] = 2'(pick % 4);
    end
    return samples;
  endfunction

  function automatic int logarithm(int energy);
    int fraction;
    int index;
    fraction = (energy << (17 - leading_one(energy))) & 32'h1_ffff;
    index = fraction >> 11;
    return log_table[index] + ((log_slope[index] * (fraction & 32'h7ff)) >> 11);
  endfunction

  // Pick an energy whose logarithm gives antilog index j, or one within 8 of any index boundary
  function automatic int pick_energy(int j, bit boundary);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int energy;
      int log_value;
      if (boundary) begin
        energy = $urandom_range(8000, 2048);
        log_value = logarithm(energy);
        if ((log_value & 255) < 8 || (log_value & 255) >= 248)
          return energy;
      end else begin
        int k;
        k = $urandom_range(12, 8);
        energy = int'($floor($pow(2.0, k) * $pow(2.0, (256.0 * j + $urandom_range(255)) / 65536.0)));
        for (int near = energy - 2; near <= energy + 2; near++)
          if (near >= 1 && near <= 8000 && ((logarithm(near) >> 8) & 255) == j)
            return near;
      end
    end
    return -1;
  endfunction

  // Pick a time step and return the smallest time sum that reaches it
  function automatic int time_step_sum(int energy);
    int k;
    int reciprocal;
    int lowest;
    int highest;
    int step;
    longint sum;
    k = leading_one(energy);
    reciprocal = antilog_table[(logarithm(energy) >> 8) & 255];
    lowest = energy > 2000 ? 1 : (-2000 / energy < -16 ? -16 : -2000 / energy);
    highest = 8000 / energy > 15 ? 15 : 8000 / energy;
    do
      step = $urandom_range(highest - lowest) + lowest;
    while (step == 0);
    sum = (longint'(step) << (16 + k)) / reciprocal;
    while (((sum * reciprocal) >>> (16 + k)) >= step)
      sum--;
    while (((sum * reciprocal) >>> (16 + k)) < step)
      sum++;
    return int'(sum);
  endfunction

  // Per-channel time contributions of two samples at weight 127, with the picks of both
  int pair_values[$];
  int pair_pick[int];

  function automatic void list_pairs();
    pair_values.delete();
    pair_pick.delete();
    foreach (sample_values[i])
      for (int m = i; m < sample_values.size(); m++) begin
        int value;
        value = (127 * (sample_values[i] + sample_values[m])) >>> 6;
        if (!pair_pick.exists(value))
          pair_pick[value] = sample_pick[sample_values[i]] * 1024 + sample_pick[sample_values[m]];
      end

    // List the values in signed order by range, because a simulator may walk the keys, or sort a queue of
    // int, as unsigned numbers
    for (int value = (254 * sample_values[0]) >>> 6; value <= (254 * sample_values[sample_values.size() - 1]) >>> 6;
         value++)
      if (pair_pick.exists(value))
        pair_values.push_back(value);
  endfunction

  function automatic int nearest_pair(int target);
    int low;
    int high;
    low = 0;
    high = pair_values.size() - 1;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      if (pair_values[middle] <= target)
        low = middle;
      else
        high = middle;
    end
    return target - pair_values[low] <= pair_values[high] - target ? pair_values[low] : pair_values[high];
  endfunction

  // Split a sum over the depth channels, of single samples or of sample pairs: the first channels near the rest
  // less a margin, the last two as an exact pair
  function automatic bit split_pair(int total, bit pairs, int margin, output int parts[DEPTHS]);
    int rest;
    int start;
    int size;
    rest = total;
    for (int d = 0; d < DEPTHS - 2; d++) begin
      parts[d] = pairs ? nearest_pair(rest - margin) : nearest_sample(rest - margin);
      rest -= parts[d];
    end
    size = pairs ? pair_values.size() : sample_values.size();
    start = 0;
    while (start < size - 1 && (pairs ? pair_values[start] : sample_values[start]) < rest / 2)
      start++;
    for (int n = 0; n < 64; n++) begin
      int m;
      int value;
      m = start + (n % 2 == 1 ? (n + 1) / 2 : -(n / 2));
      if (m < 0 || m >= size)
        continue;
      value = pairs ? pair_values[m] : sample_values[m];
      if (pairs ? pair_pick.exists(rest - value) : sample_pick.exists(rest - value)) begin
        parts[DEPTHS-2] = value;
        parts[DEPTHS-1] = rest - value;
        return 1;
      end
    end
    return 0;
  endfunction

  // Find a tower energy at antilog entry j and a time sum whose field changes when the entry moves by one
  // towards side (-1 or +1). Energies with the highest leading one come first, because they allow the largest
  // time sums within the field, and a large sum crosses a step boundary most often.
  function automatic bit plan_antilog(int j, int side, output int energy, output int time_sum);
    int reciprocal;
    int highest;
    int parts[DEPTHS];
    reciprocal = antilog_table[j];
    highest = DEPTHS * sample_values[sample_values.size() - 1];
    for (int k = 14; k >= 8; k--) begin
      int low;
      int count;
      int first;
      low = int'($floor($pow(2.0, k + j / 256.0))) - 2;
      count = int'($floor($pow(2.0, k + (j + 1) / 256.0))) + 2 - low + 1;
      first = $urandom_range(count - 1);
      for (int n = 0; n < count; n++) begin
        int candidate;
        longint boundary;
        candidate = low + (first + n) % count;
        if (candidate < (1 << k) || candidate >= (2 << k) || candidate > highest)
          continue;
        if (((logarithm(candidate) >> 8) & 255) != j || !split_pair(candidate, 0, 200, parts))
          continue;
        for (int step = 15; step >= -15; step--) begin
          if (step == 0)
            continue;
          boundary = longint'(step) << (16 + k);
          for (longint sum = boundary / reciprocal - 1; sum <= boundary / reciprocal + 1; sum++) begin
            if (time_field_at(int'(sum), reciprocal, k) == time_field_at(int'(sum), reciprocal + side, k))
              continue;
            if (!split_pair(int'(sum), 1, 300, parts))
              continue;
            energy = candidate;
            time_sum = int'(sum);
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Run the directed arithmetic cases
  task automatic test_fit();
    samples_t samples;
    int charge[CHANNELS];
    int capid[CHANNELS];
    power_up(0);
    start_strobes(0);
    strobe_budget = 1;
    wait_locked();
    strobe_on = 0;
    write_register(16'h0014, 32'd40);
    write_register(16'h0018, 32'd4);

    // Drive late pulses: 8 steps, 8 from phase 28, 6 early and 14 late, one tower each
    note("late pulses");
    for (int c = 0; c < CHANNELS; c++) begin
      int shift;
      int nominal;
      case (c / DEPTHS)
        0: begin shift = 8; nominal = 28; end
        1: begin shift = 8; nominal = 16; end
        2: begin shift = -6; nominal = 16; end
        default: begin shift = 14; nominal = 16; end
      endcase
      set_channel(c, nominal, 0);
      if (shift == 14) begin
        write_coef(c, nominal, make_word(8, 4, 2, 112, 56, 28, 0, 0));
        write_coef(c, nominal + shift, make_word(8, 4, 2, 8, 4, 2, 0, 0));
      end else begin
        write_coef(c, nominal, make_word(12, 6, 2, 12 * shift, 6 * shift, 2 * shift, 0, 0));
        write_coef(c, nominal + shift > 31 ? 31 : nominal + shift, make_word(12, 6, 2, 6, 0, -4, 0, 0));
      end
    end
    swap_banks_quiet();
    for (int i = 0; i < 12; i++) begin
      samples = blank_samples();
      for (int c = 0; c < CHANNELS; c++) begin
        samples.code[8*c +: 8] = i % 4 == 1 ? 8'($urandom_range(8'hdf, 8'hc0)) : 8'($urandom_range(8'h7f, 8'h40));
        samples.capid[2*c +: 2] = 2'($urandom);
      end
      queue_crossing(samples);
    end
    queue_blank(4);
    run_directed();
    if (stat_late8 == 0 || stat_phase_up == 0 || stat_phase_down == 0 || stat_phase_clamped == 0 || stat_flag == 0)
      fail($sformatf("late-pulse case missed a target (late %0d up %0d early %0d clamped %0d flags %0d)",
                     stat_late8, stat_phase_up, stat_phase_down, stat_phase_clamped, stat_flag));

    // Drive tails, saturation, times past both ends and negative energy
    note("tails, signs and saturation");
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 16, c / DEPTHS == 3 ? 200 : 0);
      case (c / DEPTHS)
        0: begin
          write_register(channel_address(c, 16'h10), 32'd1023);
          write_phases(c, 0, 16, 17, make_word(127, 0, 0, 64, 0, 0, 128, 16));
        end
        1: begin
          write_coef(c, 16, make_word(8, 0, 0, 120, 0, 0, 0, 0));
          write_coef(c, 31, make_word(8, 0, 0, 120, 0, 0, 0, 0));
        end
        2: begin
          write_coef(c, 16, make_word(5, 0, 0, -100, 0, 0, 0, 0));
          write_coef(c, 0, make_word(5, 0, 0, -100, 0, 0, 0, 0));
        end
        default: write_phases(c, 0, 16, 17, make_word(-48, 16, 4, -24, 8, 2, 96, 12));
      endcase
    end
    swap_banks_quiet();
    for (int i = 0; i < 24; i++) begin
      samples = blank_samples();
      for (int c = 0; c < CHANNELS; c++) begin
        case (i % 6)
          0: samples.code[8*c +: 8] = 8'hff;
          1: samples.code[8*c +: 8] = 8'h00;
          2: samples.code[8*c +: 8] = 8'($urandom_range(8'h9f, 8'h80));
          3: samples.code[8*c +: 8] = 8'($urandom_range(8'h3f, 8'h00));
          4: samples.code[8*c +: 8] = 8'($urandom_range(8'hff, 8'he0));
          default: samples.code[8*c +: 8] = 8'($urandom_range(8'h5f, 8'h20));
        endcase
        samples.capid[2*c +: 2] = 2'($urandom);
      end
      queue_crossing(samples);
    end
    queue_blank(4);
    run_directed();
    if (stat_nonpositive == 0 || stat_energy_saturated == 0 || stat_time_high == 0 || stat_time_low == 0)
      fail($sformatf("sign and saturation cases missed a target (E<=0 %0d sat %0d t>15 %0d t<-16 %0d)",
                     stat_nonpositive, stat_energy_saturated, stat_time_high, stat_time_low));

    // Drive amplitudes and charge sums at each boundary
    note("floor and steps");
    for (int t = 0; t < TOWERS; t++)
      write_register(tower_base(t) + 16'hc, 32'd100);
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 16, 0);
      if (c / DEPTHS == 0)
        write_register(channel_address(c, 16'h10), 32'd512);
      write_phases(c, 0, 16, 18, make_word(64, 0, 0, 96, 0, 0, 0, 0));
    end
    swap_banks_quiet();
    for (int i = 0; i < 8; i++) begin
      int values[8] = '{100, 101, 102, 104, 7, 98, 126, 66};
      foreach (charge[c]) begin
        charge[c] = 0;
        capid[c] = 0;
      end
      for (int t = 0; t < TOWERS; t++) begin
        charge[t * DEPTHS + i % DEPTHS] = values[i] + values[i] % 2;
        capid[t * DEPTHS + i % DEPTHS] = values[i] % 2;
      end
      queue_crossing(charges_to_samples(charge, capid));
      queue_blank(3);
    end
    run_directed();

    // Give each class a word of its own amplitude, and show the class of a charge sum in the next window
    note("class boundaries in every tower");
    for (int t = 0; t < TOWERS; t++) begin
      write_register(tower_base(t) + 16'h0, 32'(20 + t));
      write_register(tower_base(t) + 16'h4, 32'(16'(-5 - t)));
      write_register(tower_base(t) + 16'h8, 32'(40 + t));
      write_register(tower_base(t) + 16'hc, 32'h1ffff);
      write_register(channel_address(t * DEPTHS + 1, 16'hc), 32'd10);
    end
    for (int c = 0; c < CHANNELS; c++)
      for (int q = 0; q < 4; q++)
        write_coef(c, q * 32 + 16, make_word(16 * (q + 1), 0, 0, 0, 0, 0, 0, 0));
    swap_banks_quiet();
    for (int i = 0; i < 8; i++) begin
      foreach (charge[c]) begin
        charge[c] = 0;
        capid[c] = 0;
      end
      for (int t = 0; t < TOWERS; t++) begin
        int sums[8];
        int sum;
        sums = '{20 + t, 21 + t, -5 - t, -4 - t, 40 + t, 41 + t, -6 - t, 0};
        sum = sums[i];

        // Reach a negative sum through capacitor ID 3 of the second channel, 10 below zero
        if (sum < 0) begin
          charge[t * DEPTHS + 1] = 0;
          capid[t * DEPTHS + 1] = 3;
          sum += 10;
        end
        charge[t * DEPTHS] = sum;
      end
      queue_crossing(charges_to_samples(charge, capid));
      foreach (charge[c]) begin
        charge[c] = c % DEPTHS == 2 ? 1000 : 0;
        capid[c] = 0;
      end
      queue_crossing(charges_to_samples(charge, capid));
      queue_blank(2);
    end
    run_directed();
    if (stat_class[0] == 0 || stat_class[1] == 0 || stat_class[2] == 0 || stat_class[3] == 0)
      fail($sformatf("class boundaries missed a class (%0d %0d %0d %0d)",
                     stat_class[0], stat_class[1], stat_class[2], stat_class[3]));
    for (int t = 0; t < TOWERS; t++)
      for (int i = 0; i < 3; i++)
        write_register(tower_base(t) + 4 * i, 32'h7fff);
    for (int t = 0; t < TOWERS; t++)
      write_register(channel_address(t * DEPTHS + 1, 16'hc), 32'd0);

    // Drive a tower energy of 1 from mixed signs
    note("mixed signs with E = 1");
    for (int i = 0; i < 3; i++)
      write_register(tower_base(2) + 4 * i, 32'h7fff);
    set_channel(1, 16, 70);
    write_coef(0, 16, make_word(64, 0, 0, 0, 0, 0, 0, 0));
    write_coef(1, 16, make_word(64, 0, 0, 0, 0, 0, 0, 0));
    write_coef(2, 16, make_word(0, 0, 0, 127, 0, 0, 0, 0));
    swap_banks_quiet();
    for (int i = 0; i < 4; i++) begin
      foreach (charge[c]) begin
        charge[c] = c / DEPTHS == 0 ? 0 : 40;
        capid[c] = 0;
      end
      charge[0] = 7 + i;
      charge[1] = 64;
      capid[1] = 2;
      charge[2] = i % 2 == 0 ? 4000 : 0;
      queue_crossing(charges_to_samples(charge, capid));
      queue_blank(2);
    end
    run_directed();

    // Drive prompt pulses (2q, q, 0), which the crossing before sees as late ones
    note("owner crossing");
    for (int t = 0; t < TOWERS; t++)
      write_register(tower_base(t) + 16'hc, 32'd64);
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 16, 0);
      write_coef(c, 16, make_word(64, 2, 0, 0, 24, 16, 64, 8));
      write_coef(c, 31, make_word(64, 2, 0, 0, 24, 16, 64, 8));
      write_coef(c, 17, make_word(64, 2, 0, 0, 24, 16, 64, 8));
      write_coef(c, 15, make_word(64, 2, 0, 0, 24, 16, 64, 8));
    end
    for (int t = 0; t < TOWERS; t++)
      for (int i = 0; i < 3; i++)
        write_register(tower_base(t) + 4 * i, 32'h7fff);
    swap_banks_quiet();
    for (int i = 0; i < 4; i++) begin
      samples = blank_samples();
      queue_crossing(samples);
      for (int c = 0; c < CHANNELS; c++)
        samples.code[8*c +: 8] = code_for(8000 - 16 * i);
      queue_crossing(samples);
      samples = blank_samples();
      for (int c = 0; c < CHANNELS; c++)
        samples.code[8*c +: 8] = code_for(4000 - 8 * i);
      queue_crossing(samples);
      queue_blank(3);
    end
    run_directed();
    if (stat_non_owner == 0)
      fail("owner case never gave a non-owner crossing");
    if (stat_tail == 0)
      fail("no window used a tail");

    // Put the logarithm next to an antilog index boundary and the quotient on a time step, from both sides
    note("reciprocal at index and time boundaries");
    for (int t = 0; t < TOWERS; t++)
      write_register(tower_base(t) + 16'hc, 32'h1ffff);
    for (int c = 0; c < CHANNELS; c++) begin
      set_channel(c, 16, 0);
      write_register(channel_address(c, 16'h8), 32'd64);
      write_register(channel_address(c, 16'hc), 32'd1023);
      write_coef(c, 16, make_word(64, 0, 0, 0, 64, 0, 0, 0));
    end
    swap_banks_quiet();
    list_samples(0);
    stat_index_edge = 0;
    for (int i = 0; i < 256; i++) begin
      int energy[TOWERS];
      int time_sum[TOWERS];
      for (int t = 0; t < TOWERS; t++) begin
        energy[t] = pick_energy((i + 64 * t) % 256, i % 2 == 1);
        time_sum[t] = energy[t] > 0 ? time_step_sum(energy[t]) : 0;
      end
      for (int below = 0; below < 2; below++) begin
        samples_t amplitudes;
        samples_t times;
        amplitudes = blank_samples();
        times = blank_samples();
        for (int t = 0; t < TOWERS; t++) begin
          int parts[DEPTHS];
          if (energy[t] < 0 || !split_sum(energy[t], parts)) begin
            fail($sformatf("bench: no energy for antilog index %0d in tower %0d", (i + 64 * t) % 256, t));
            continue;
          end
          amplitudes = with_samples(amplitudes, t, parts);
          if (!split_sum(time_sum[t] - below, parts)) begin
            fail($sformatf("bench: cannot split a time sum of %0d", time_sum[t] - below));
            continue;
          end
          times = with_samples(times, t, parts);
        end
        queue_crossing(amplitudes);
        queue_crossing(times);
        queue_blank(1);
      end
    end
    run_directed();
    if (stat_index_edge < 4 * 128)
      fail($sformatf("only %0d tower sums with the logarithm next to an antilog index boundary", stat_index_edge));

    // Put a time sum at each antilog entry where the entry one lower, and one higher, would change the time
    // field. A change of one in an entry moves the product by the time sum, so the sums must be large. A gain
    // of 1023 and time weights of 127 on both later samples give sums up to about 95,900.
    note("every antilog entry from both sides");
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(channel_address(c, 16'h10), 32'd1023);
      write_coef(c, 16, make_word(64, 0, 0, 0, 127, 127, 0, 0));
    end
    swap_banks_quiet();
    list_samples(0);
    list_pairs();
    foreach (antilog_below[j]) begin
      antilog_below[j] = 0;
      antilog_above[j] = 0;
    end
    for (int group = 0; group < 128; group++) begin
      samples_t amplitudes;
      samples_t first_times;
      samples_t second_times;
      amplitudes = blank_samples();
      first_times = blank_samples();
      second_times = blank_samples();
      for (int t = 0; t < TOWERS; t++) begin
        int j;
        int side;
        int energy;
        int time_sum;
        int parts[DEPTHS];
        j = (group * TOWERS + t) / 2;
        side = (group * TOWERS + t) % 2 == 0 ? -1 : 1;
        if (!plan_antilog(j, side, energy, time_sum)) begin
          fail($sformatf("bench: no tower sums show antilog entry %0d moved by %0d", j, side));
          continue;
        end
        void'(split_pair(energy, 0, 200, parts));
        amplitudes = with_samples(amplitudes, t, parts);
        void'(split_pair(time_sum, 1, 300, parts));
        for (int d = 0; d < DEPTHS; d++) begin
          int pick;
          pick = pair_pick[parts[d]];
          first_times.code[8*(t*DEPTHS + d) +: 8] = 8'((pick / 1024) / 4);
          first_times.capid[2*(t*DEPTHS + d) +: 2] = 2'((pick / 1024) % 4);
          second_times.code[8*(t*DEPTHS + d) +: 8] = 8'((pick % 1024) / 4);
          second_times.capid[2*(t*DEPTHS + d) +: 2] = 2'((pick % 1024) % 4);
        end
      end
      queue_crossing(amplitudes);
      queue_crossing(first_times);
      queue_crossing(second_times);
    end
    queue_blank(2);
    run_directed();
    begin
      int below_missed;
      int above_missed;
      below_missed = 0;
      above_missed = 0;
      foreach (antilog_below[j]) begin
        below_missed += !antilog_below[j];
        above_missed += !antilog_above[j];
      end
      if (below_missed != 0 || above_missed != 0)
        fail($sformatf("antilog entries not shown: %0d from below, %0d from above", below_missed, above_missed));
      else
        note("all 256 antilog entries shown from both sides");
    end
  endtask

  // Phase select on every channel
  typedef struct {
    int channel;
    int steps;
    bit late;
    int amp;
    bit beyond;
  } target_t;

  typedef struct {
    logic [7:0] code[3];
    logic [1:0] capid[3];
  } pulse_t;

  target_t phase_plan[$];

  function automatic target_t make_target(int channel, int steps, bit late, int amp = -1, bit beyond = 0);
    target_t target;
    target.channel = channel;
    target.steps = steps;
    target.late = late;
    target.amp = amp;
    target.beyond = beyond;
    return target;
  endfunction

  // Weight the time on the middle sample at the end phases and on the last sample elsewhere. A pulse
  // that drives the nominal word then leaves no time in the word that iteration 2 reads at another
  // phase, so the reported time shows the phase step alone.
  function automatic word_t phase_word(int phase);
    if (phase == 0 || phase == 31)
      return make_word(64, 0, 0, -128, 127, 0, 0, 0);
    return make_word(64, 0, 0, -128, 0, 127, 0, 0);
  endfunction

  function automatic int sample_value(int channel, int code, int capid);
    return calibrate(linearize(8'(code)), settings.pedestal[channel][capid], settings.gain[channel]);
  endfunction

  // Find samples that give the wanted amplitude and phase step at the nominal phase
  function automatic bit find_pulse(int channel, target_t target, output pulse_t pulse);
    word_t word;
    int floor;
    int driver;
    int lowest;
    floor = settings.amp_floor[channel / DEPTHS];
    word = settings.coef[channel][bank_active][settings.nominal_phase[channel]];
    driver = word[39:32] != 0 ? 1 : 2;
    lowest = floor + 1 > 16 ? floor + 1 : 16;
    for (int k = 0; k < 3; k++) begin
      pulse.code[k] = '0;
      pulse.capid[k] = '0;
    end
    for (int attempt = 0; attempt < 40; attempt++) begin
      int wanted;
      int start;
      wanted = target.amp >= 0 ? target.amp : $urandom_range(140, lowest);

      // Pick the amplitude sample
      start = $urandom_range(1023);
      for (int i = 0; i < 1024; i++) begin
        int pick;
        pick = (start + i) % 1024;
        if (sample_value(channel, pick / 4, pick % 4) == wanted) begin
          pulse.code[0] = 8'(pick / 4);
          pulse.capid[0] = 2'(pick % 4);
          break;
        end
      end
      if (sample_value(channel, pulse.code[0], pulse.capid[0]) != wanted)
        continue;

      // Pick the time sample
      start = $urandom_range(1023);
      for (int i = 0; i < 1024; i++) begin
        int pick;
        int x[3];
        int amp;
        int amp_time;
        int steps;
        pick = (start + i) % 1024;
        x[0] = wanted;
        x[1] = 0;
        x[2] = 0;
        x[driver] = sample_value(channel, pick / 4, pick % 4);
        hyps[0].fit(word, x[0], x[1], x[2], 0, amp, amp_time);
        if (target.beyond) begin
          if (phase_steps(amp, amp_time, -1) != 16 || (amp_time >= 0) != target.late)
            continue;
        end else begin
          steps = phase_steps(amp, amp_time, floor);
          if (steps != target.steps || (steps != 0 && (amp_time >= 0) != target.late))
            continue;
        end
        pulse.code[driver] = 8'(pick / 4);
        pulse.capid[driver] = 2'(pick % 4);
        return 1;
      end
    end
    return 0;
  endfunction

  // Drive the plan, one depth of every tower at a time, so that each word shows one channel
  task automatic run_phase_plan();
    int slot[CHANNELS];
    int windows;
    samples_t crossings[$];
    windows = 0;
    foreach (slot[c])
      slot[c] = 0;
    foreach (phase_plan[i])
      if (++slot[phase_plan[i].channel] > windows)
        windows = slot[phase_plan[i].channel];
    repeat (3 * DEPTHS * windows)
      crossings.push_back(blank_samples());
    foreach (slot[c])
      slot[c] = 0;
    foreach (phase_plan[i]) begin
      int c;
      int group;
      pulse_t pulse;
      c = phase_plan[i].channel;
      group = DEPTHS * slot[c] + c % DEPTHS;
      slot[c]++;
      if (!find_pulse(c, phase_plan[i], pulse)) begin
        fail($sformatf("bench: no samples give channel %0d a step of %0d (late %0b)", c, phase_plan[i].steps,
                       phase_plan[i].late));
        continue;
      end
      for (int k = 0; k < 3; k++) begin
        samples_t samples;
        samples = crossings[3 * group + k];
        samples.code[8*c +: 8] = pulse.code[k];
        samples.capid[2*c +: 2] = pulse.capid[k];
        crossings[3 * group + k] = samples;
      end
    end
    phase_plan.delete();
    foreach (crossings[i])
      queue_crossing(crossings[i]);
    note($sformatf("%0d windows of one channel in each tower", DEPTHS * windows));
    run_directed();
  endtask

  task automatic set_nominal_phase(int channel, int phase);
    if (settings.nominal_phase[channel] != phase)
      write_register(channel_address(channel, 16'h14), 32'(phase));
  endtask

  // Sweep every step on the open side of an end phase, and clamp at the end itself
  task automatic plan_end_phase(int channel);
    bit late;
    int floor;
    late = settings.nominal_phase[channel] == 0;
    floor = settings.amp_floor[channel / DEPTHS];
    for (int m = 0; m <= 16; m++)
      phase_plan.push_back(make_target(channel, m, late));
    phase_plan.push_back(make_target(channel, 1, !late));
    phase_plan.push_back(make_target(channel, 2, !late));
    phase_plan.push_back(make_target(channel, $urandom_range(15, 3), !late));
    phase_plan.push_back(make_target(channel, 16, !late));
    phase_plan.push_back(make_target(channel, 0, late, floor, 1));
    phase_plan.push_back(make_target(channel, 0, !late, floor, 1));
    phase_plan.push_back(make_target(channel, 16, late, floor + 1));
  endtask

  // Reach an end that lies r phases away: exactly, by one more and by more
  task automatic plan_room(int channel, int room, bit late);
    phase_plan.push_back(make_target(channel, room, late));
    phase_plan.push_back(make_target(channel, room + 1, late));
    phase_plan.push_back(make_target(channel, $urandom_range(16, room + 1), late));
    phase_plan.push_back(make_target(channel, 16, late));
    phase_plan.push_back(make_target(channel, $urandom_range(16), !late));
  endtask

  task automatic test_phase();
    word_t negative;
    word_t positive;
    word_t delayed;
    word_t halved;
    int windows_before;
    power_up(0);
    start_strobes(0);
    strobe_budget = 1;
    wait_locked();
    strobe_on = 0;

    // Write pedestals that reach negative samples, floors and the phase words
    note("phase words in every channel");
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(channel_address(c, 16'h4), 32'd1);
      write_register(channel_address(c, 16'h8), 32'd600);
      write_register(channel_address(c, 16'hc), 32'd1023);
    end
    write_register(tower_base(1) + 16'hc, 32'd32);
    write_register(tower_base(2) + 16'hc, 32'd100);
    write_register(tower_base(3) + 16'hc, 32'd0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(coef_address(c, 0), phase_word(0)[31:0]);
      for (int phase = 0; phase < 32; phase++)
        write_register(coef_address(c, phase) + 4, phase_word(phase)[63:32]);
    end
    swap_banks_quiet();

    // Sweep both sides from the end phases
    for (int round = 0; round < 2; round++) begin
      note($sformatf("steps from the end phases, round %0d", round));
      for (int c = 0; c < CHANNELS; c++) begin
        set_nominal_phase(c, (c + round) % 2 == 0 ? 0 : 31);
        plan_end_phase(c);
      end
      run_phase_plan();
    end

    // Clamp at every distance up to 15 phases from the ends
    note("clamps at every distance from the ends");
    for (int pass = 0; pass < 2; pass++)
      for (int room = 1; room < 16; room++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          bit late;
          late = (c + pass) % 2 == 1;
          set_nominal_phase(c, late ? 31 - room : room);
          plan_room(c, room, late);
        end
        run_phase_plan();
      end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int m = 0; m < 33; m++)
        if (offsets_seen[c][m] == 0)
          fail($sformatf("channel %0d never reached a phase step of %0d", c, m - 16));
      for (int room = 0; room < 16; room++)
        if (capped_rooms_seen[c][room] == 0)
          fail($sformatf("channel %0d was never clamped %0d phases from the end", c, room));
    end

    // Write the other bank: a negative pulse, a late one, a plain amplitude and half of it for class 3
    note("negative amplitudes and late pulses under configuration traffic");
    negative = make_word(-128, -128, -128, 127, 127, 127, 0, 0);
    positive = make_word(64, 0, 0, 0, 0, 0, 0, 0);
    delayed = make_word(4, 0, 0, 127, 0, 0, 0, 0);
    halved = make_word(32, 0, 0, 0, 0, 0, 0, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_register(channel_address(c, 16'h10), 32'd1023);
      write_coef(c, 15, positive);
      write_register(coef_address(c, 17) + 4, positive[63:32]);
      write_register(coef_address(c, 24) + 4, positive[63:32]);
      write_coef(c, 3 * 32 + 17, halved);
      write_coef(c, 16, negative);
      write_coef(c, 8, delayed);
      set_nominal_phase(c, 16);
    end
    swap_banks_quiet();

    // Drive full-scale samples into one channel of each tower at a time
    for (int round = 0; round < 2; round++)
      for (int d = 0; d < DEPTHS; d++) begin
        samples_t samples;
        samples = blank_samples();
        for (int t = 0; t < TOWERS; t++)
          samples.code[8*(t*DEPTHS + d) +: 8] = 8'hff;
        repeat (3) queue_crossing(samples);
        queue_blank(2);
      end
    run_directed();
    for (int c = 0; c < CHANNELS; c++)
      if (deep_negative_seen[c] == 0)
        fail($sformatf("channel %0d never fitted a large negative amplitude", c));

    // Keep every window late while the other bank is read and rewritten
    for (int c = 0; c < CHANNELS; c++)
      set_nominal_phase(c, 8);
    held = blank_samples();
    for (int c = 0; c < CHANNELS; c++)
      held.code[8*c +: 8] = 8'he0;
    hold_on = 1;
    stat_non_owner = 0;
    start_strobes(strobe_phase);
    wait_core(3 * 8);
    for (int c = 0; c < CHANNELS; c++) begin
      int phase;
      phase = $urandom_range(31);
      check_register(coef_address(c, phase));
      check_register(coef_address(c, phase) + 4);
      write_register(coef_address(c, phase), phase_word(phase)[31:0]);
      write_register(coef_address(c, phase) + 4, phase_word(phase)[63:32]);
    end
    stop_strobes();
    hold_on = 0;
    if (stat_non_owner < 100 * CHANNELS)
      fail($sformatf("only %0d late channel windows under configuration traffic", stat_non_owner));

    // Put full-scale samples on the pins in empty slots, which must count as zero charge in the next class
    note("pileup class after empty slots");
    for (int t = 0; t < TOWERS; t++)
      for (int i = 0; i < 3; i++)
        write_register(tower_base(t) + 4 * i, 32'd1000);
    for (int c = 0; c < CHANNELS; c++)
      set_nominal_phase(c, 17);
    held = blank_samples();
    for (int c = 0; c < CHANNELS; c++)
      held.code[8*c +: 8] = 8'hff;
    hold_on = 1;
    for (int i = 0; i < 6; i++) begin
      samples_t samples;
      samples = blank_samples();
      for (int c = 0; c < CHANNELS; c++)
        samples.code[8*c +: 8] = 8'h50;
      strobe_pattern.push_back(-1);
      repeat (3) begin
        strobe_pattern.push_back(0);
        queue_crossing(samples);
      end
    end
    windows_before = windows_checked;
    strobe_budget = strobe_pattern.size();
    strobe_on = 1;
    while (strobe_budget != 0)
      @(negedge clk_core);
    strobe_on = 0;
    wait_core(3 * 14);
    hold_on = 0;
    if (windows_checked - windows_before < 6)
      fail($sformatf("only %0d windows after empty slots", windows_checked - windows_before));
  endtask

  // Move the strobe by one or two cycles. With RELOCK_COUNT 1 the lock sequence starts within three core edges.
  task automatic move_strobe(int cycles);
    @(posedge clk_core);
    #(0.1);
    strobe_phase = (strobe_phase + cycles) % 3;
  endtask

  // Wait for a falling bus edge that lies place_ns to place_ns + 5 ns after a strobe edge of the present phase. The
  // bus clock drifts against the frame, so without this the preceding traffic decides which core edge a request
  // reaches, and that traffic grows with the channel count.
  task automatic align_bus_to_frame(real place_ns);
    real place;
    forever begin
      @(negedge clk_ahb);
      place = real'((core_edge - strobe_phase) % 3) * period_ns + ($realtime - core_edge_time);
      if (place >= place_ns && place < place_ns + 5.0)
        return;
    end
  endtask

  // Write a register and move the strobe delay_ns after the address phase, so that the lock sequence holds the
  // core's access
  task automatic write_held(int address, logic [31:0] data, int cycles, real delay_ns, output int waits);
    @(negedge clk_ahb);
    #(1.0);
    held_transfer(address, data, cycles, delay_ns, waits);
  endtask

  // Do the same from a set place in the frame
  task automatic write_held_at(int address, logic [31:0] data, int cycles, real place_ns, real delay_ns,
                               output int waits);
    align_bus_to_frame(place_ns);
    #(1.0);
    held_transfer(address, data, cycles, delay_ns, waits);
  endtask

  task automatic held_transfer(int address, logic [31:0] data, int cycles, real delay_ns, output int waits);
    response_t response;
    fork
      ahb_call(make_request(REQUEST_WRITE_MUST, 1, address, data), response);
      begin
        #(AHB_PERIOD_NS - 1.0 + delay_ns);
        move_strobe(cycles);
      end
    join
    waits = response.waits;
  endtask

  task automatic write_plain(int address, logic [31:0] data, output int waits);
    response_t response;
    ahb_call(make_request(REQUEST_WRITE_MUST, 1, address, data), response);
    waits = response.waits;
  endtask

  // Bus start points after a strobe edge for the held writes. Requests started 13 to 25 ns after the edge reach
  // the core in the first or second cycle of the lock sequence. Those started 0 to 11 ns after it, with the strobe
  // moved 15 ns later, reach the core with the triggering strobe.
  localparam real HELD_PLACE_NS = 14.0;
  localparam real EARLY_PLACE_NS = 2.0;

  // Run frame lock, re-lock and empty slots
  task automatic test_frame();
    int phase;
    int plain_waits;
    int windows_before;
    power_up(0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_coef(c, 16, template_word(0, c, 0, 0));
      write_coef(c, 16 + channel_sign(c), template_word(0, c, 0, 1));
    end
    swap_banks_quiet();
    expect_register(16'h000c, 32'h0, 32'hf);
    phase = 2;
    start_strobes(phase);
    wait_locked();
    wait_frames_after_lock(20);
    check_register(16'h000c);
    write_register(16'h000c, 32'h6);

    note("single spurious strobe");
    extra_strobe.push_back(core_edge + 10 - ((core_edge + 10 - phase) % 3) + 1);
    wait_core(30);
    expect_register(16'h0010, 32'd1, 32'hffff);
    expect_register(16'h000c, 32'h3, 32'h7);
    write_register(16'h000c, 32'h2);
    write_register(16'h0010, 32'h0);
    expect_register(16'h0010, 32'd0, 32'hffff);

    note("empty slots");
    strobe_skip = 1;
    wait_core(3 * 8);
    strobe_skip = 2;
    wait_core(3 * 12);

    note("strobe moved by one cycle, configuration write during the re-lock");
    phase = (phase + 1) % 3;
    strobe_phase = phase;
    while (!tracker.in_sequence)
      @(negedge clk_core);
    write_register(16'h0014, 32'h12345);
    write_coef(5, 100, template_word(2, 5, 0, 1));
    check_register(coef_address(5, 100) + 4);
    wait_core(3 * 20);
    expect_register(16'h000c, 32'h7, 32'h7);
    expect_register(16'h0010, 32'd3, 32'hffff);
    check_register(16'h0014);
    write_register(16'h0014, 32'hfffff);
    write_register(16'h000c, 32'h6);
    write_register(16'h0010, 32'h0);

    note("run cleared by a strobe on the locked phase, and a third phase");
    write_register(16'h0008, 32'd3);
    strobe_pattern = {1, 1, 0, 1, 1, 0, 0, 1, 2, 1, 2, 1, 2, 0, 0};
    wait_core(3 * 24);
    if (tracker.relock_events != 1)
      fail("bench: pattern re-locked the model");
    expect_register(16'h0010, 32'd10, 32'hffff);

    note("frames without a strobe keep the run");
    strobe_pattern = {2, -1, 2, -1, 2};
    phase = (phase + 2) % 3;
    wait_core(3 * 5);
    strobe_phase = phase;
    wait_core(3 * 20);
    write_register(16'h0010, 32'h0);

    note("strobe moved by two cycles with RELOCK_COUNT 0");
    write_register(16'h0008, 32'd0);
    phase = (phase + 2) % 3;
    strobe_phase = phase;
    wait_core(3 * 20);
    expect_register(16'h0010, 32'd0, 32'hffff);
    expect_register(16'h0008, 32'd0, 32'hf);

    note("strobe moved with RELOCK_COUNT 15");
    write_register(16'h0008, 32'd15);
    phase = (phase + 1) % 3;
    strobe_phase = phase;
    wait_core(3 * 30);
    expect_register(16'h0010, 32'd14, 32'hffff);
    expect_register(16'h000c, 32'h7, 32'h7);

    // Hold a coefficient write in the lock sequence of a move by two cycles, which lengthens two frames. The
    // configuration access then meets the iteration-2 read of the window that entered at c*+5, unless it waits
    // for a free macro edge.
    note("re-lock by two phases with a coefficient write held");
    write_register(16'h0008, 32'd1);
    for (int c = 0; c < CHANNELS; c++) begin
      write_coef(c, 16, template_word(1, c, 0, 0));
      write_coef(c, 16 + channel_sign(c), template_word(1, c, 0, 1));
    end
    align_bus_to_frame(HELD_PLACE_NS);
    #(1.0);
    write_plain(coef_address(0, 16) + 4, template_word(1, 0, 0, 0)[63:32], plain_waits);
    for (int i = 0; i < 7; i++) begin
      int channel;
      int relocks;
      int waits;
      word_t word;
      channel = i < 6 ? (2 * i + i % 2) * (CHANNELS - 1) / 11 : CHANNELS / 2 - 1;
      word = template_word(2, channel, 0, 0);
      relocks = tracker.relock_events;
      write_register(coef_address(channel, 16), word[31:0]);

      // The seventh request reaches the core with the triggering strobe, before the sequence runs, so the core may
      // take it at once and the partition then waits for a free slot in the lengthened frames
      if (i < 6)
        write_held_at(coef_address(channel, 16) + 4, word[63:32], 2, HELD_PLACE_NS, 3.0 * i, waits);
      else
        write_held_at(coef_address(channel, 16) + 4, word[63:32], 2, EARLY_PLACE_NS, 15.0, waits);
      phase = (phase + 2) % 3;
      wait_core(3 * 4);
      if (tracker.relock_events != relocks + 1)
        fail($sformatf("bench: strobe move %0d gave %0d re-locks", i, tracker.relock_events - relocks));
      if (i < 6 && waits <= plain_waits)
        fail($sformatf("bench: coefficient write %0d took %0d wait states, no more than unheld (%0d)", i, waits,
                       plain_waits));
      note($sformatf("channel %0d word written in %0d wait states, %0d unheld", channel, waits, plain_waits));
      check_register(coef_address(channel, 16));
      check_register(coef_address(channel, 16) + 4);
      wait_core(3 * 10);
    end

    // Swap to the written bank so that every window reads the held words
    stop_strobes();
    swap_banks_quiet();
    windows_before = windows_checked;
    start_strobes(phase);
    wait_core(3 * 40);
    if (windows_checked - windows_before < 30)
      fail($sformatf("only %0d windows on the bank with the held words", windows_checked - windows_before));
    stop_strobes();
    if (tracker.relock_events < 4)
      fail($sformatf("frame test re-locked only %0d times", tracker.relock_events));
    note($sformatf("frame: %0d re-locks", tracker.relock_events));
  endtask

  // Run bank swaps against crossings in flight
  task automatic test_bank();
    int first_frame;
    int done_frame;
    power_up(0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_coef(c, 16, template_word(0, c, 0, 0));
      write_coef(c, 16 + channel_sign(c), template_word(0, c, 0, 1));
    end
    swap_banks_quiet();
    for (int c = 0; c < CHANNELS; c++) begin
      write_coef(c, 16, template_word(1, c, 0, 0));
      write_coef(c, 16 + channel_sign(c), template_word(1, c, 0, 1));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      check_register(coef_address(c, 16));
      check_register(coef_address(c, 16) + 4);
    end
    start_strobes(0);
    wait_locked();
    wait_frames_after_lock(20);
    issue_accepts(8, 70);
    for (int round = 0; round < 6; round++) begin
      wait_core($urandom_range(3 * 10, 3 * 10 + 5));
      note($sformatf("live bank swap %0d", round));
      swap_banks_live(first_frame, done_frame);

      // Overwrite the old bank as soon as the swap completes
      for (int c = 0; c < CHANNELS; c += 3)
        write_coef(c, 16, template_word(round % 2 == 0 ? 2 : 1, c, 0, 0));
      settle_swap(done_frame);
      check_register(16'h0004);
      for (int c = 0; c < CHANNELS; c += 5)
        check_register(coef_address(c, 16) + 4);
    end

    // Write the shadow bank under traffic
    note("configuration writes under traffic");
    for (int i = 0; i < 30; i++) begin
      int c;
      c = $urandom_range(CHANNELS - 1);
      write_coef(c, 64 + i, template_word(i % 3, c, 2, i % 2));
      check_register(coef_address(c, 64 + i) + (i % 2) * 4);
    end
    stop_strobes();
    wait_readout_idle();
    check_dropped(0, 0);
  endtask

  // Show that the next queued accept's wait drops its window by the saturating age but passes a modulo-512 one
  function automatic void check_age_split(int offset, int size);
    int waited;
    if (accepts.size() == 0 || accepts[0].newest < 0) begin
      fail("bench: no accept waits at the end of the window ahead");
      return;
    end
    waited = newest_frame - accepts[0].newest;
    if (window_passes(readout_age(waited, offset), size, HISTORY_WORDS) ||
        !window_passes((waited + offset) % HISTORY_WORDS, size, HISTORY_WORDS))
      fail($sformatf("bench: a wait of %0d words with offset %0d does not tell the age rules apart", waited, offset));
    else
      note($sformatf("accept waited %0d words: age %0d, or %0d modulo 512", waited, readout_age(waited, offset),
                     (waited + offset) % HISTORY_WORDS));
  endfunction

  // Send one window and check the dropped counts in its header
  task automatic expect_header_drops(int windows_dropped);
    last_header = '0;
    accept_one(1, "a small offset after dropped windows");
    if (last_header[30:23] != 8'(windows_dropped) || last_header[22:15] != 8'd0)
      fail($sformatf("header %08h after %0d dropped windows and no dropped accept", last_header, windows_dropped));
  endtask

  task automatic wait_windows(int count);
    int guard;
    guard = 0;
    while (windows_received < count && guard < 4000) begin
      @(negedge clk_ro);
      guard++;
    end
  endtask

  // Run the readout queue, window rules and framing
  task automatic test_readout();
    logic [31:0] value;
    bit okay;
    int received;
    power_up(0);
    program_both_banks();
    start_strobes(1);
    wait_locked();
    wait_frames_after_lock(24);

    note("single accepts");
    issue_accepts(4, 30);
    wait_readout_idle();
    if (windows_received < 4)
      fail($sformatf("only %0d of 4 windows received", windows_received));

    note("readout reset in mid-window");
    l1a_next_edge = 1;
    while (!(in_window && beats.size() == 3))
      @(negedge clk_ro);
    #(2.0);
    pulse_ro_reset(RO_RESET_NS);
    accept_first_cycle();
    wait_readout_idle();
    check_dropped(0, 0);

    note("offset near the write pointer");
    write_register(16'h0020, 32'd0);
    write_register(16'h001c, 32'd0);
    accept_one(0, "offset 0");
    write_register(16'h001c, 32'd1);
    issue_accepts(1, 0);
    wait_readout_idle();
    write_register(16'h001c, 32'd2);
    accept_one(1, "offset 2");
    expect_register(16'h0024, 32'd0, 32'hffff);
    check_dropped(0, -1);

    note("queue at its limit with the largest window");
    write_register(16'h0020, 32'd63);
    write_register(16'h001c, 32'd4);
    wait_frames_after_lock(480);
    reset_dropped_image();
    l1a_next_edge = 1;
    while (!in_window)
      @(negedge clk_ro);
    issue_accepts(100, 0);
    wait_readout_idle();
    issue_accepts(1, 0);
    wait_readout_idle();
    check_dropped(92, 2);

    note("largest offsets");
    wait_frames_after_lock(540);
    write_register(16'h001c, 32'd436);
    accept_one(1, "offset 436 with 64 words");
    write_register(16'h001c, 32'd441);
    accept_one(0, "offset 441 with 64 words");
    write_register(16'h0020, 32'd0);
    write_register(16'h001c, 32'd511);
    accept_one(0, "offset 511");
    check_dropped(92, 4);

    // Saturate the dropped-window field
    note("header count saturation");
    issue_accepts(300, 3);
    wait_readout_idle();
    write_register(16'h001c, 32'd4);
    last_header = '0;
    issue_accepts(1, 0);
    wait_readout_idle();
    if (last_header[30:23] != 8'hff)
      fail($sformatf("header %08h after 300 dropped windows, windows field should be 255", last_header));
    check_dropped(92, 304);
    read_register(16'h002c, value, okay);
    if (value[25:16] != 10'd512)
      fail($sformatf("HISTORY count %0d after more than 512 frames", value[25:16]));

    // Raise the offset while accepts wait behind a 64-word window. Their age is then beyond the guard, and
    // only a modulo-512 age would let them pass.
    note("offset raised to 480 while two accepts wait");
    write_register(16'h0020, 32'd63);
    write_register(16'h001c, 32'd4);
    received = windows_received;
    issue_accepts(3, 2);
    wait_windows(received + 1);
    write_register(16'h001c, 32'd480);
    if (!in_window || accepts.size() != 2)
      fail($sformatf("bench: RO_OFFSET written with %0d accepts waiting, in window %0b", accepts.size(), in_window));
    while (in_window)
      @(negedge clk_ro);
    check_age_split(480, 64);
    wait_readout_idle();
    if (windows_received - received != 1)
      fail($sformatf("%0d windows for three accepts with RO_OFFSET raised to 480 behind the first",
                     windows_received - received));
    write_register(16'h001c, 32'd4);
    expect_header_drops(2);
    check_dropped(92, 306);

    // Let the last of eight accepts wait behind seven long windows, and raise the offset during the seventh
    note("accept waiting behind seven 64-word windows");
    write_register(16'h001c, 32'd2);
    received = windows_received;
    issue_accepts(8, 1);
    wait_windows(received + 7);
    note($sformatf("seventh window started %0d words after its accept", window_start_newest - window_accept.newest));
    if (window_start_newest - window_accept.newest < 300)
      fail("bench: the seventh accept did not wait long");
    write_register(16'h001c, 32'd100);
    if (!in_window || accepts.size() != 1)
      fail($sformatf("bench: RO_OFFSET written with %0d accepts waiting, in window %0b", accepts.size(), in_window));
    while (in_window)
      @(negedge clk_ro);
    check_age_split(100, 64);
    wait_readout_idle();
    if (windows_received - received != 7)
      fail($sformatf("%0d windows for eight accepts behind 64-word windows, 7 expected", windows_received - received));
    write_register(16'h001c, 32'd4);
    expect_header_drops(1);
    check_dropped(92, 307);

    note("core reset: windows reaching before it are dropped");
    write_register(16'h0020, 32'd3);
    write_register(16'h001c, 32'd4);
    issue_accepts(3, 1);
    wait_ro(4);
    fork
      pulse_core_reset(CORE_RESET_NS);
      issue_accepts(12, 0);
    join
    strobe_first_cycle();
    wait_ahb(6);
    write_register(16'h001c, 32'd50);
    wait_frames_after_lock(10);
    accept_one(0, "offset 50 ten crossings after a core reset");
    write_register(16'h0020, 32'd63);
    write_register(16'h001c, 32'd4);
    accept_one(0, "64 words twenty crossings after a core reset");
    write_register(16'h0020, 32'd3);
    write_register(16'h001c, 32'd2);
    wait_frames_after_lock(30);
    accept_one(1, "4 words thirty crossings after a core reset");

    // Refuse 280 accepts during a long core reset, so that the next header's accepts field saturates
    note("accepts refused during a long core reset");
    fork
      pulse_core_reset(4000.0);
      begin
        wait_ro(8);
        issue_accepts(280, 0);
      end
    join
    strobe_first_cycle();
    wait_ahb(6);
    write_register(16'h0020, 32'd3);
    write_register(16'h001c, 32'd2);
    wait_frames_after_lock(30);
    last_header = '0;
    accept_one(1, "4 words after 280 refused accepts");
    if (last_header[22:15] != 8'hff)
      fail($sformatf("header %08h after 280 refused accepts, accepts field should be 255", last_header));
    stop_strobes();
    check_dropped(-1, -1);
  endtask

  task automatic reset_dropped_image();
    wait_readout_idle();
    pulse_ro_reset(RO_RESET_NS);
    while (!(rst_ro_n && ro_sync == 3))
      @(negedge clk_ro);
  endtask

  // Run core resets alone
  task automatic test_reset_core();
    power_up(0);
    program_both_banks();
    start_strobes(0);
    wait_locked();
    wait_frames_after_lock(30);
    for (int cycle = 0; cycle < 8; cycle++) begin
      logic [31:0] value;
      note($sformatf("core reset in AHB cycle %0d of a transfer", cycle));
      issue_accepts(2, 4);
      fork
        begin
          bit written;
          ahb_write(cycle % 2 == 0 ? 16'h0018 : coef_address(cycle, 120), 32'h3, written);
        end
        begin
          @(negedge clk_ahb);
          wait_ahb(cycle);
          #(3.7 + 1.3 * cycle);
          if (cycle >= 4)
            issue_accepts(16, 0);
          pulse_core_reset(CORE_RESET_NS);

          // A strobe before the first cycle out of reset must not lock the frame
          extra_strobe.push_back(core_edge + 1 + cycle % 2);
          strobe_first_cycle();
        end
      join
      wait_ahb(6);
      expect_register(16'h0004, 32'h0, 32'h1);
      expect_register(16'h0010, 32'h0, 32'hffff);
      begin
        response_t response;
        raw_transfer(0, 16'h0018, '0, 0, response);
        value = response.rdata;
        if (!response.okay)
          fail("FLAG_TIME not readable after a core reset");
      end
      if (value != 32'h0f && value != 32'h03)
        fail($sformatf("FLAG_TIME %08h after a core reset cut its write", value));
      top_shadow[6] = value & 32'h1f;
      settings.flag_time = int'(value[4:0]);
      check_register(tower_base(cycle % 4) + 16'h0);
      check_register(channel_address(cycle, 16'h10));
      wait_frames_after_lock(24);
      issue_accepts(2, 10);
      wait_readout_idle();
    end

    // Start an access up to two AHB cycles after the core reset pin falls. The core cannot answer it, so it must
    // end with ERROR whether or not the slave saw the flag at its address phase.
    for (int lead = 0; lead < 8; lead++) begin
      response_t response;
      note($sformatf("access starting %0.0f ns after the core reset falls", 47.0 - 4.0 * lead));
      @(negedge clk_ahb);
      fork
        begin
          #(3.0 + 4.0 * lead);
          pulse_core_reset(CORE_RESET_NS);
          strobe_first_cycle();
        end
        begin
          wait_ahb(1);
          raw_transfer(lead % 2, 16'h0018, 32'h3, 0, response);
        end
      join
      if (!response.error)
        fail($sformatf("access 0x0018 starting %0.0f ns after the core reset fell got %s", 47.0 - 4.0 * lead,
                       response.aborted ? "no response" : "OKAY"));
      wait_ahb(6);
      expect_register(16'h0018, 32'h0f, '1);
      wait_frames_after_lock(12);
    end

    // Read registers during a long core reset
    note("long core reset with register accesses");
    fork
      pulse_core_reset(400.0);
      begin
        wait_ahb(8);
        expect_register(16'h0000, ID_VALUE, '1);
        expect_error(0, 16'h0018, 3'd2);
        expect_error(1, 16'h0014, 3'd2);
      end
    join
    wait_core_active();
    start_strobes(1);
    wait_frames_after_lock(20);
    stop_strobes();
    check_dropped(-1, -1);
  endtask

  // Run readout resets alone
  task automatic test_reset_ro();
    power_up(0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_coef(c, 16, template_word(0, c, 0, 0));
      write_coef(c, 16 + channel_sign(c), template_word(0, c, 0, 1));
    end
    swap_banks_quiet();
    start_strobes(2);
    wait_locked();
    wait_frames_after_lock(24);
    issue_accepts(2, 20);
    wait_readout_idle();
    for (int cycle = 0; cycle < 10; cycle++) begin
      note($sformatf("readout reset in cycle %0d after an accept", cycle));
      l1a_next_edge = 1;
      wait_ro(1 + cycle);
      #(1.1 + 0.9 * cycle);
      pulse_ro_reset(RO_RESET_NS);

      // An accept before the first cycle out of reset must be ignored
      l1a_edges.push_back(ro_edge + 1 + cycle % 2);
      accept_first_cycle();
      wait_readout_idle();
      if (windows_received == 0)
        fail("no window after a readout reset");
      expect_register(16'h0024, 32'h0, 32'hffff);
      expect_register(16'h0028, 32'h0, 32'hffff);
    end
    stop_strobes();
    check_dropped(0, 0);
  endtask

  // Run configuration resets alone
  task automatic test_reset_ahb();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] flag_value;
    power_up(0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_coef(c, 16, template_word(0, c, 0, 0));
      write_coef(c, 16 + channel_sign(c), template_word(0, c, 0, 1));
    end
    swap_banks_quiet();

    // Run pairs back to back, so that the second request waits for the first acknowledge to fall
    note("back-to-back accesses");
    back_to_back(make_request(REQUEST_WRITE_MUST, 1, 16'h0008, 32'd9), make_request(REQUEST_READ, 0, 16'h0008, '0));
    back_to_back(make_request(REQUEST_READ, 0, 16'h0008, '0), make_request(REQUEST_READ, 0, 16'h0018, '0));
    back_to_back(make_request(REQUEST_WRITE_MUST, 1, channel_address(4, 16'h10), 32'h1a5),
                 make_request(REQUEST_READ, 0, channel_address(4, 16'h10), '0));
    back_to_back(make_request(REQUEST_READ, 0, channel_address(4, 16'h10), '0),
                 make_request(REQUEST_READ, 0, channel_address(10, 16'h14), '0));
    back_to_back(make_request(REQUEST_READ, 0, 16'h0000, '0), make_request(REQUEST_READ, 0, 16'h0008, '0));
    back_to_back(make_request(REQUEST_WRITE_MUST, 1, channel_address(4, 16'h10), 32'd512),
                 make_request(REQUEST_WRITE_MUST, 1, 16'h0008, 32'd4));
    expect_register(16'h0008, 32'd4, '1);
    expect_register(channel_address(4, 16'h10), 32'd512, '1);

    start_strobes(1);
    wait_locked();
    wait_frames_after_lock(20);
    issue_accepts(6, 60);
    flag_value = 32'hfffff;
    for (int cycle = 0; cycle < 10; cycle++) begin
      logic [31:0] value;
      int address;
      address = cycle % 3 == 2 ? coef_address(cycle, 110) + 4 : 16'h0014;
      old_value = flag_value;
      new_value = flag_value == 32'h5a5a5 ? 32'ha5a5a : 32'h5a5a5;
      if (address != 16'h0014) begin
        write_register(address - 4, 32'h1234_5678);
        write_register(address, 32'hffff_ffff);
        old_value = 32'hffff_ffff;
        new_value = 32'h0f0f_0f0f;
      end
      note($sformatf("configuration reset in cycle %0d of a write", cycle));
      fork
        begin
          response_t response;
          raw_transfer(1, address, new_value, 0, response);
        end
        begin
          @(negedge clk_ahb);
          wait_ahb(cycle);
          #(7.0 + 0.5 * cycle);
          pulse_ahb_reset(AHB_RESET_NS);
        end
      join

      // Offer a write one cycle before the first cycle out of reset, which must not be taken
      while (!(rst_ahb_n && ahb_sync == 1))
        @(negedge clk_ahb);
      ahb_hsel <= 1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= 16'h0018;
      ahb_hwrite <= 1;
      ahb_hsize <= 3'd2;
      @(negedge clk_ahb);
      ahb_hsel <= 0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 0;
      ahb_hwdata <= top_shadow[6] ^ 32'h1f;

      // Read in the first cycle out of reset
      while (!(rst_ahb_n && ahb_sync == 2))
        @(negedge clk_ahb);
      begin
        response_t response;
        raw_transfer(0, address, '0, 1, response);
        if (!response.okay)
          fail("access in the first cycle after the configuration reset failed");
        value = response.rdata;
      end
      if (value != old_value && value != new_value)
        fail($sformatf("register 0x%04h is %08h after a reset cut its write of %08h over %08h",
                       address, value, new_value, old_value));
      if (address == 16'h0014) begin
        flag_value = value;
        top_shadow[5] = value;
        settings.flag_energy = int'(value[19:0]);
      end else begin
        settings.coef[cycle][!bank_active][110] = {value, 32'h1234_5678};
        settings.known[cycle][!bank_active][110] = 1;
      end
      check_register(address);
      check_register(16'h0018);
      check_register(16'h001c);
    end
    test_held_resets();
    stop_strobes();
    wait_readout_idle();
    check_dropped(0, 0);
  endtask

  // Give the coefficient words of the held-access cases values of their own
  function automatic word_t held_word(int channel, int word_index, int version);
    return {16'(16'hc000 + 16'(version)), 8'(channel), 8'(word_index), 16'(16'h5000 + 16'(version)),
            8'(channel), 8'(word_index)};
  endfunction

  // Read both halves of a shadow-bank word
  task automatic read_word(int channel, int word_index, output word_t word, output bit okay);
    response_t low;
    response_t high;
    raw_transfer(0, coef_address(channel, word_index), '0, 0, low);
    raw_transfer(0, coef_address(channel, word_index) + 4, '0, 0, high);
    word = {high.rdata, low.rdata};
    okay = low.okay && high.okay;
  endtask

  task automatic set_shadow_word(int channel, int word_index, word_t word);
    settings.coef[channel][!bank_active][word_index] = word;
    settings.known[channel][!bank_active][word_index] = 1;
  endtask

  // Take the active bank from BANK after a write that may or may not have been performed. Both banks hold the
  // same words for every window, so the frame of the swap does not matter.
  task automatic follow_bank();
    response_t response;
    raw_transfer(0, 16'h0004, '0, 0, response);
    if (!response.okay)
      fail("BANK not readable after a configuration reset");
    bank_active = response.rdata[0];
    foreach (hyps[h]) begin
      hyps[h].bank_before = bank_active;
      hyps[h].swap_frame = 32'h7fff_ffff;
    end
  endtask

  localparam int OLD_CHANNEL = 1;
  localparam int NEW_CHANNEL = 2 * DEPTHS + 1;

  // Reset the slave at one offset during a slow write, start another access in the first cycle out of reset,
  // and check both. Further strobe moves from relock_ns on, one every relock_gap_ns, re-lock the frame again
  // during the write.
  localparam int SLOW_COEF = 0;
  localparam int SLOW_BANK = 1;
  localparam int SLOW_FLAG = 2;

  task automatic reset_during_slow_write(int slow_kind, int step, real trigger_ns, real reset_ns, int relocks,
                                         real relock_ns, real relock_gap_ns, output bit performed);
    int w;
    int kind;
    bit old_bank;
    word_t old_word;
    word_t new_word;
    word_t before_old;
    word_t value;
    int old_address;
    logic [31:0] old_data;
    logic [31:0] old_flag;
    int new_address;
    bit write_new;
    logic [31:0] expected;
    response_t old_response;
    response_t new_response;
    bit okay;
    w = 112 + step % 14;
    kind = step % 4;
    old_bank = bank_active;
    before_old = settings.coef[OLD_CHANNEL][!bank_active][w];
    old_word = held_word(OLD_CHANNEL, w, 200 + step);
    new_word = held_word(NEW_CHANNEL, w, 200 + step);
    old_flag = top_shadow[5];
    case (slow_kind)
      SLOW_BANK: begin
        old_address = 16'h0004;
        old_data = 32'h1;
      end
      SLOW_FLAG: begin
        old_address = 16'h0014;
        old_data = old_flag == 32'h5a5a5 ? 32'ha5a5a : 32'h5a5a5;
      end
      default: begin
        old_address = coef_address(OLD_CHANNEL, w) + 4;
        old_data = old_word[63:32];
        write_register(coef_address(OLD_CHANNEL, w), old_word[31:0]);
      end
    endcase

    // Pick the new access: a read or write in another tower, a top read, or a read of the next word
    write_new = kind == 1;
    case (kind)
      0: new_address = coef_address(NEW_CHANNEL, w);
      1: begin
        new_address = coef_address(NEW_CHANNEL, w) + 4;
        write_register(coef_address(NEW_CHANNEL, w), new_word[31:0]);
      end
      2: new_address = 16'h0008;
      default: new_address = coef_address(OLD_CHANNEL, w + 1) + 4;
    endcase
    @(negedge clk_ahb);
    #(1.0);
    fork
      raw_transfer(1, old_address, old_data, 0, old_response);
      begin
        #(AHB_PERIOD_NS - 1.0 + trigger_ns);
        move_strobe(1 + step % 2);
      end
      begin
        #(AHB_PERIOD_NS - 1.0 + reset_ns);
        pulse_ahb_reset(AHB_RESET_NS);
      end
      begin
        #(AHB_PERIOD_NS - 1.0 + relock_ns);
        for (int k = 0; k < relocks; k++) begin
          if (k > 0)
            #(relock_gap_ns);
          move_strobe(1 + step % 2);
        end
      end
    join

    // Start the new access in the first cycle out of reset
    while (!(rst_ahb_n && ahb_sync == 2))
      @(negedge clk_ahb);
    raw_transfer(write_new, new_address, new_word[63:32], 1, new_response);

    // Find out whether the old write was performed, which decides the bank that the new access saw
    if (slow_kind == SLOW_BANK) begin
      follow_bank();
      performed = bank_active != old_bank;
    end else if (slow_kind == SLOW_FLAG) begin
      raw_transfer(0, 16'h0014, '0, 0, old_response);
      performed = old_response.okay && old_response.rdata == old_data;
      if (!old_response.okay)
        fail("FLAG_ENERGY not readable after a configuration reset");
      else if (!performed && old_response.rdata != old_flag)
        fail($sformatf("FLAG_ENERGY is %08h after the reset, expected %08h or %08h", old_response.rdata, old_flag,
                       old_data));
      top_shadow[5] = performed ? old_data : old_flag;
      settings.flag_energy = int'(top_shadow[5][19:0]);
    end else begin
      read_word(OLD_CHANNEL, w, value, okay);
      performed = okay && value == old_word;
      if (!okay)
        fail("read-back of the held word failed");
      else if (!performed && value != before_old)
        fail($sformatf("held word is %016h after the reset, expected %016h or %016h", value, before_old, old_word));
      set_shadow_word(OLD_CHANNEL, w, performed ? old_word : before_old);
    end
    case (kind)
      0: expected = settings.coef[NEW_CHANNEL][!bank_active][w][31:0];
      1: expected = '0;
      2: expected = 32'd1;
      default: expected = settings.coef[OLD_CHANNEL][!bank_active][w + 1][63:32];
    endcase
    note($sformatf("reset at %0.0f ns: old write %s and %s, new %s of 0x%04h in %0d wait states", reset_ns,
                   old_response.aborted ? "cut" : "completed", performed ? "performed" : "not performed",
                   write_new ? "write" : "read", new_address, new_response.waits));

    // Check that the new access got its own response, after a wait for the core
    if (!new_response.okay)
      fail($sformatf("access to 0x%04h in the first cycle after the reset got %s", new_address,
                     new_response.aborted ? "no response" : "ERROR"));
    else if (new_response.waits == 0)
      fail($sformatf("access to 0x%04h ended without a wait state, on an old acknowledge", new_address));
    else if (new_response.rdata != expected)
      fail($sformatf("%s of 0x%04h after the reset gave %08h, expected %08h", write_new ? "write" : "read",
                     new_address, new_response.rdata, expected));
    if (write_new)
      set_shadow_word(NEW_CHANNEL, w, new_word);
    read_word(NEW_CHANNEL, w, value, okay);
    if (!okay || value != settings.coef[NEW_CHANNEL][!bank_active][w])
      fail($sformatf("word 0x%02h of channel %0d is %016h after the reset, expected %016h", w, NEW_CHANNEL, value,
                     settings.coef[NEW_CHANNEL][!bank_active][w]));

    // Read the neighbours, which also shows a second acknowledge
    check_register(coef_address(OLD_CHANNEL, w + 1));
    check_register(coef_address(OLD_CHANNEL, w - 1) + 4);
    check_register(coef_address(NEW_CHANNEL, w + 1) + 4);
    check_register(16'h0008);
    check_register(16'h0004);
    wait_core(3 * 6);
  endtask

  // Reset the slave while the core performs a slow write, from the edge that samples the write data until after
  // the core's acknowledge. A tower write is held by a re-lock, and a BANK write, the slowest access, by a re-lock
  // and its own four frames. Both banks hold the same words for the windows and their own words elsewhere.
  task automatic test_held_resets();
    int plain_waits;
    int held_waits;
    int bank_waits;
    int performed;
    int cases;
    note("configuration reset during held writes");
    write_register(16'h0008, 32'd1);
    for (int c = 0; c < CHANNELS; c++) begin
      write_coef(c, 16, template_word(0, c, 0, 0));
      write_coef(c, 16 + channel_sign(c), template_word(0, c, 0, 1));
    end
    for (int b = 0; b < 2; b++) begin
      for (int w = 111; w < 128; w++) begin
        write_coef(OLD_CHANNEL, w, held_word(OLD_CHANNEL, w, 100 + 2 * w + b));
        write_coef(NEW_CHANNEL, w, held_word(NEW_CHANNEL, w, 100 + 2 * w + b));
      end
      write_register(16'h0004, 32'h1);
      follow_bank();
    end
    write_plain(coef_address(OLD_CHANNEL, 111) + 4, held_word(OLD_CHANNEL, 111, 0)[63:32], plain_waits);
    write_held(coef_address(OLD_CHANNEL, 111) + 4, held_word(OLD_CHANNEL, 111, 0)[63:32], 1, 10.0, held_waits);
    wait_core(3 * 6);
    write_held(16'h0004, 32'h1, 2, 4.0, bank_waits);
    follow_bank();
    wait_core(3 * 6);
    note($sformatf("held tower write took %0d wait states (unheld %0d), held BANK write %0d", held_waits,
                   plain_waits, bank_waits));
    if (held_waits <= plain_waits || bank_waits <= held_waits)
      fail("bench: the re-lock did not hold the writes");

    // Step the reset by half a cycle over the held tower write
    performed = 0;
    cases = 0;
    for (int step = 0; step < 2 * held_waits; step++) begin
      bit done;
      reset_during_slow_write(SLOW_COEF, step, 10.0, 1.5 * AHB_PERIOD_NS + 1.0 + 0.5 * AHB_PERIOD_NS * step, 0, 0.0,
                              0.0, done);
      performed += done;
      cases++;
    end

    // Step it by 7 ns over the held BANK write, so that it meets every phase of the clocks but never an AHB edge
    for (int step = 0; step < 3 * bank_waits; step++) begin
      bit done;
      reset_during_slow_write(SLOW_BANK, step, 4.0, 1.5 * AHB_PERIOD_NS + 1.5 + 7.0 * step, 0, 0.0, 0.0, done);
      performed += done;
      cases++;
    end
    note($sformatf("old write performed in %0d of %0d reset cases", performed, cases));

    // Step the reset by 1.5 ns over the end of the lock sequence that holds a FLAG_ENERGY write, so that the
    // request falls just as the core takes it
    performed = 0;
    for (int step = 0; step < 20; step++) begin
      bit done;
      reset_during_slow_write(SLOW_FLAG, step, 4.0, 96.3 + 1.5 * step, 0, 0.0, 0.0, done);
      performed += done;
    end
    note($sformatf("held FLAG_ENERGY write performed in %0d of 20 reset cases", performed));

    // Re-lock twice more during the held BANK write, so that its four frames last until the access in the first
    // cycle after the reset has raised its request
    performed = 0;
    for (int step = 0; step < 24; step++) begin
      bit done;
      reset_during_slow_write(SLOW_BANK, step, 4.0, 96.3 + 1.0 * step, 2, 60.0, 64.0, done);
      performed += done;
    end
    note($sformatf("BANK write with three re-locks performed in %0d of 24 reset cases", performed));
    write_register(16'h0008, 32'd4);
  endtask

  // Run all resets together; the start state is the simulator's, random in netlist runs
  task automatic test_reset_all();
    power_up(1);
    check_register_map();
    program_both_banks();
    start_strobes(0);
    wait_locked();
    wait_frames_after_lock(20);
    for (int round = 0; round < 3; round++) begin
      note($sformatf("all resets together, round %0d", round));
      issue_accepts(3, 2);
      fork
        begin
          bit written;
          ahb_write(16'h0018, 32'h2, written);
        end
        begin
          wait_ahb(1 + round);
          #(2.3 * round + 1.0);
          rst_core_n = 0;
          rst_ro_n = 0;
          rst_ahb_n = 0;
          #(CORE_RESET_NS);
          rst_core_n = 1;
          rst_ro_n = 1;
          rst_ahb_n = 1;
        end
      join
      top_shadow[7] = 4;
      top_shadow[8] = 3;
      ro_offset_cfg = 4;
      ro_window_cfg = 3;
      fork
        strobe_first_cycle();
        accept_first_cycle();
        begin
          while (!(rst_ahb_n && ahb_sync == 2))
            @(negedge clk_ahb);
          expect_register(16'h0000, ID_VALUE, '1);
        end
      join
      wait_ahb(8);
      expect_register(16'h0018, 32'h0f, 32'h1f);
      expect_register(16'h0004, 32'h0, 32'h1);
      expect_register(16'h001c, 32'd4, 32'h1ff);
      wait_frames_after_lock(24);
      issue_accepts(2, 12);
      wait_readout_idle();
    end
    stop_strobes();
    check_dropped(-1, -1);
  endtask

  // Check the register map
  task automatic check_register_map();
    int register_list[$];
    logic [31:0] reset_list[$];
    note("register map");
    register_list = {16'h0008, 16'h0014, 16'h0018, 16'h001c, 16'h0020};
    reset_list = {32'h4, 32'hfffff, 32'h0f, 32'h4, 32'h3};
    for (int t = 0; t < TOWERS; t++)
      for (int i = 0; i < 4; i++) begin
        register_list.push_back(tower_base(t) + 4 * i);
        reset_list.push_back(i < 3 ? 32'h7fff : 32'd64);
      end
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 6; i++) begin
        register_list.push_back(channel_address(c, 4 * i));
        reset_list.push_back(i < 4 ? 32'h0 : (i == 4 ? 32'd512 : 32'd16));
      end
    expect_register(16'h0000, ID_VALUE, '1);
    expect_register(16'h0004, 32'h0, '1);
    expect_register(16'h0008, 32'h4, '1);
    expect_register(16'h000c, 32'h0, '1);
    expect_register(16'h0010, 32'h0, '1);
    expect_register(16'h0014, 32'hfffff, '1);
    expect_register(16'h0018, 32'h0f, '1);
    expect_register(16'h001c, 32'h4, '1);
    expect_register(16'h0020, 32'h3, '1);
    expect_register(16'h0024, 32'h0, '1);
    expect_register(16'h0028, 32'h0, '1);
    expect_register(16'h002c, 32'h0, '1);
    for (int t = 0; t < TOWERS; t++) begin
      expect_register(tower_base(t) + 16'h0, 32'h7fff, '1);
      expect_register(tower_base(t) + 16'h4, 32'h7fff, '1);
      expect_register(tower_base(t) + 16'h8, 32'h7fff, '1);
      expect_register(tower_base(t) + 16'hc, 32'd64, '1);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int q = 0; q < 4; q++)
        expect_register(channel_address(c, 4 * q), 32'h0, '1);
      expect_register(channel_address(c, 16'h10), 32'd512, '1);
      expect_register(channel_address(c, 16'h14), 32'd16, '1);
    end

    // Write the complement of every reset value, then read all back, so that every bit takes both values
    for (int i = 0; i < register_list.size(); i++)
      write_register(register_list[i], ~reset_list[i]);
    for (int i = 0; i < register_list.size(); i++)
      check_register(register_list[i]);

    // Read everything again, because a read must leave every register as it was
    for (int i = 0; i < register_list.size(); i++)
      check_register(register_list[i]);
    write_register(16'h0004, 32'hffff_fffe);
    expect_register(16'h0004, 32'h0, '1);
    write_register(16'h000c, 32'hffff_ffff);
    expect_register(16'h000c, 32'h0, '1);
    write_register(16'h0010, 32'hffff_ffff);
    expect_register(16'h0010, 32'h0, '1);

    // Write read-only registers
    write_register(16'h0000, 32'h0);
    write_register(16'h0024, 32'hffff);
    write_register(16'h0028, 32'hffff);
    write_register(16'h002c, 32'hffff);
    expect_register(16'h0000, ID_VALUE, '1);
    expect_register(16'h0024, 32'h0, '1);
    expect_register(16'h0028, 32'h0, '1);
    expect_register(16'h002c, 32'h0, '1);

    // Check ERROR responses
    expect_error(0, 16'h0030, 3'd2);
    expect_error(1, 16'h1ffc, 3'd2);
    expect_error(0, tower_base(0) + 16'h0010, 3'd2);
    expect_error(1, tower_base(1) + 16'h0118, 3'd2);
    expect_error(0, tower_base(2) + 16'h0100 * (DEPTHS + 1), 3'd2);
    expect_error(0, tower_base(3) + 16'h0ffc, 3'd2);
    expect_error(1, tower_base(3) + 16'h1000 + 16'h400 * DEPTHS, 3'd2);
    expect_error(0, 16'h2000 * (TOWERS + 1), 3'd2);
    expect_error(1, 16'hfffc, 3'd2);
    expect_error(0, 16'h0000, 3'd0);
    expect_error(1, 16'h0014, 3'd1);
    expect_error(0, tower_base(0) + 16'h1000, 3'd3);
    check_register(16'h0014);

    // Restore reset values
    for (int i = 0; i < register_list.size(); i++)
      write_register(register_list[i], reset_list[i]);
  endtask

  // Run the raw-data bus
  task automatic test_rawbus();
    power_up(0);
    write_register(tower_base(0) + 16'hc, 32'h1ffff);
    write_register(tower_base(1) + 16'hc, 32'h1ffff);
    write_register(tower_base(2) + 16'hc, 32'h1ffff);
    write_register(tower_base(3) + 16'hc, 32'h1ffff);
    for (int c = 0; c < CHANNELS; c++)
      write_coef(c, 16, template_word(1, c, 0, 0));
    swap_banks_quiet();
    for (int c = 0; c < CHANNELS; c++)
      write_coef(c, 16, template_word(1, c, 0, 0));
    start_strobes(0);
    raw_mode = 1;
    wait_ro(RAW_W + 4);
    raw_mode = 2;
    wait_ro(RAW_W + 4);
    raw_mode = 0;
    wait_ro(40);
    note("raw bus through the readout and core resets");
    pulse_ro_reset(RO_RESET_NS);
    wait_ro(10);
    strobe_on = 0;
    pulse_core_reset(CORE_RESET_NS);
    wait_core_active();
    wait_ahb(6);
    for (int t = 0; t < TOWERS; t++)
      write_register(tower_base(t) + 16'hc, 32'h1ffff);
    start_strobes(2);
    wait_frames_after_lock(12);
    stop_strobes();
    if (raw_rose != '1 || raw_fell != '1)
      fail($sformatf("raw bits that never toggled: %h", ~(raw_rose & raw_fell)));
    note($sformatf("raw bus: %0d cycles checked", raw_checked));
  endtask

  // Read both dropped counters
  task automatic read_dropped(output int accepts_dropped, output int windows_dropped);
    logic [31:0] value;
    bit okay;
    read_register(16'h0024, value, okay);
    if (!okay || value[31:16] != '0)
      fail($sformatf("read of RO_DROPPED_ACCEPTS gave %08h (okay %0b)", value, okay));
    accepts_dropped = int'(value[15:0]);
    read_register(16'h0028, value, okay);
    if (!okay || value[31:16] != '0)
      fail($sformatf("read of RO_DROPPED_WINDOWS gave %08h (okay %0b)", value, okay));
    windows_dropped = int'(value[15:0]);
  endtask

  task automatic expect_dropped(int accepts_expected, int windows_expected, string what);
    int accepts_dropped;
    int windows_dropped;
    read_dropped(accepts_dropped, windows_dropped);
    if (accepts_dropped != accepts_expected || windows_dropped != windows_expected)
      fail($sformatf("%s: RO_DROPPED_ACCEPTS %0d and RO_DROPPED_WINDOWS %0d, expected %0d and %0d", what,
                     accepts_dropped, windows_dropped, accepts_expected, windows_expected));
    else
      note($sformatf("%s: %0d accepts and %0d windows dropped", what, accepts_dropped, windows_dropped));
  endtask

  // Issue accepts and wait until the readout has dealt with all of them
  task automatic drop_accepts(int count, int gap);
    if (count <= 0)
      return;
    issue_accepts(count, gap);
    while (l1a_gaps.size() > 0 || l1a_wait > 0)
      @(negedge clk_ro);
    wait_readout_idle();
  endtask

  // Issue accepts inside a core reset that outlasts them by 16 readout cycles
  task automatic refuse_accepts(int count);
    if (count <= 0)
      return;
    fork
      pulse_core_reset(CORE_RESET_NS + (count + 16) * ro_period_ns);
      begin
        wait_ro(8);
        issue_accepts(count, 0);
      end
    join
    wait_core_active();
    wait_ahb(6);
    wait_readout_idle();
  endtask

  // Drive both dropped counters to saturation and clear them
  task automatic test_saturate();
    int accepts_dropped;
    int windows_dropped;
    int accepts_before;
    int windows_before;
    int chunk;
    int received;
    power_up(0);
    program_both_banks();
    start_strobes(1);
    wait_locked();
    wait_frames_after_lock(24);
    stop_strobes();
    expect_dropped(0, 0, "after power-up");

    // Fill the queue in every cycle. A window of age 511 or more always fails, so every accept is counted
    // exactly once, either refused by the full queue or as a dropped window.
    note("accepts in every readout cycle at RO_OFFSET 511");
    write_register(16'h001c, 32'd511);
    received = windows_received;
    accepts_dropped = 0;
    windows_dropped = 0;
    chunk = 16384;
    while (65535 - windows_dropped > 128) begin
      accepts_before = accepts_dropped;
      windows_before = windows_dropped;
      drop_accepts(chunk, 0);
      read_dropped(accepts_dropped, windows_dropped);
      note($sformatf("%0d more accepts: %0d accepts and %0d windows dropped", chunk, accepts_dropped,
                     windows_dropped));
      if (accepts_dropped < accepts_before || windows_dropped < windows_before ||
          accepts_dropped + windows_dropped != accepts_before + windows_before + chunk) begin
        fail($sformatf("RO_DROPPED_ACCEPTS %0d + RO_DROPPED_WINDOWS %0d after %0d more accepts, expected %0d in all",
                       accepts_dropped, windows_dropped, chunk, accepts_before + windows_before + chunk));
        break;
      end

      // Aim the next burst 64 windows short of saturation, at the split of the last one
      if (windows_dropped == windows_before)
        break;
      chunk = int'($floor(real'(65535 - 64 - windows_dropped) * chunk / (windows_dropped - windows_before)));
      if (chunk > 16384)
        chunk = 16384;
    end
    if (windows_dropped >= 65535 || 65535 - windows_dropped > 128)
      fail($sformatf("bench: RO_DROPPED_WINDOWS %0d after the bursts, 1 to 128 below saturation expected",
                     windows_dropped));

    // Space the last accepts four cycles apart, so that none meets a full queue
    note("windows dropped one at a time up to saturation");
    drop_accepts(65534 - windows_dropped, 3);
    expect_dropped(accepts_dropped, 65534, "one window below saturation");
    drop_accepts(1, 3);
    expect_dropped(accepts_dropped, 65535, "windows saturated");
    drop_accepts(100, 3);
    expect_dropped(accepts_dropped, 65535, "100 windows after saturation");

    note("accepts refused in core resets up to saturation");
    refuse_accepts(65534 - accepts_dropped);
    expect_dropped(65534, 65535, "one accept below saturation");
    refuse_accepts(1);
    expect_dropped(65535, 65535, "accepts saturated");
    refuse_accepts(100);
    expect_dropped(65535, 65535, "100 refused accepts after saturation");

    note("both counters held at saturation");

    // Write RO_OFFSET again after the core resets
    write_register(16'h001c, 32'd511);
    drop_accepts(1000, 0);
    expect_dropped(65535, 65535, "1000 accepts in consecutive cycles");
    if (windows_received != received)
      fail($sformatf("%0d windows sent at RO_OFFSET 511", windows_received - received));
    write_register(16'h0024, 32'h0);
    write_register(16'h0028, 32'h0);
    expect_dropped(65535, 65535, "writes to both counters");
    pulse_ahb_reset(AHB_RESET_NS);
    while (!(rst_ahb_n && ahb_sync == 3))
      @(negedge clk_ahb);
    wait_ahb(2);
    expect_dropped(65535, 65535, "configuration reset");

    note("header after saturation");
    write_register(16'h001c, 32'd2);
    start_strobes(1);
    wait_locked();
    wait_frames_after_lock(30);
    last_header = '0;
    accept_one(1, "4 words after both counters saturated");
    if (last_header[30:15] != 16'hffff)
      fail($sformatf("header %08h after both counters saturated, both fields should be 255", last_header));

    note("readout reset clears both counters");
    pulse_ro_reset(RO_RESET_NS);
    while (!(rst_ro_n && ro_sync == 3))
      @(negedge clk_ro);
    expect_dropped(0, 0, "readout reset");
    write_register(16'h001c, 32'd511);
    accept_one(0, "offset 511 after the readout reset");
    expect_dropped(0, 1, "one window after the readout reset");
    stop_strobes();
  endtask

  // Words of the scan test: every class at the nominal phase and two phases either side, and every word of one
  // channel drawn by the seed. The words off the template phases differ in their high half, so that no two words
  // of a channel are alike.
  localparam int LOADED_SPREAD = 2;

  int full_channel = 0;

  function automatic bit is_loaded(int channel, int word_index);
    int distance;
    distance = word_index % 32 - settings.nominal_phase[channel];
    return channel == full_channel || (distance >= -LOADED_SPREAD && distance <= LOADED_SPREAD);
  endfunction

  function automatic word_t loaded_word(int set, int channel, int word_index);
    int phase;
    int nominal;
    word_t word;
    phase = word_index % 32;
    nominal = settings.nominal_phase[channel];
    if (phase == nominal)
      return template_word(set, channel, word_index / 32, 0);
    word = template_word(set, channel, word_index / 32, 1);
    if (phase != nominal + channel_sign(channel))
      word[63:48] = word[63:48] ^ {8'(phase + 1), 8'(word_index + 16 * set)};
    return word;
  endfunction

  // The low halves of one kind share the staging register, so each kind takes one COEF_LO write
  task automatic load_shadow_bank(int set);
    for (int c = 0; c < CHANNELS; c++) begin
      int nominal;
      nominal = settings.nominal_phase[c];
      write_register(coef_address(c, 0), loaded_word(set, c, nominal == 0 ? 1 : 0)[31:0]);
      for (int w = 0; w < WORDS_PER_BANK; w++)
        if (is_loaded(c, w) && w % 32 != nominal)
          write_register(coef_address(c, w) + 4, loaded_word(set, c, w)[63:32]);
      write_register(coef_address(c, nominal), loaded_word(set, c, nominal)[31:0]);
      for (int q = 0; q < 4; q++)
        write_register(coef_address(c, 32 * q + nominal) + 4, loaded_word(set, c, 32 * q + nominal)[63:32]);
    end
  endtask

  // Pick a loaded word of a channel
  function automatic int any_loaded_word(int channel);
    int word_index;
    do
      word_index = $urandom_range(WORDS_PER_BANK - 1);
    while (!is_loaded(channel, word_index));
    return word_index;
  endfunction

  // Read both halves of every loaded shadow-bank word against the model
  task automatic check_shadow_bank(output int compared);
    compared = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int w = 0; w < WORDS_PER_BANK; w++)
        if (settings.known[c][!bank_active][w]) begin
          check_register(coef_address(c, w));
          check_register(coef_address(c, w) + 4);
          compared++;
        end
  endtask

  // Scan test
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real SCAN_ENTRY_WAIT_NS = 100.0;
  localparam real SCAN_STEP_NS = 10.0;
  localparam int SCAN_DRAIN_PULSES = 40;
  localparam int SCAN_WRITE_PULSES = 40;
  localparam int SCAN_QUIET_PULSES = 16;
  localparam int SCAN_SETTLE_PULSES = 6;
  localparam int SCAN_TAIL_PULSES = 10;
  localparam int SCAN_WINDOW_LIMIT = 40;
  localparam int SCAN_POINTER_MARGIN = 2;
  localparam int SCAN_UNLOAD_PULSES = 16;
  localparam int SCAN_FILL_FRAMES = HISTORY_WORDS + 48;
  localparam int SCAN_STREAM_FRAMES = 60;
  localparam int FLAG_ENERGY_ADDRESS = 16'h0014;

  bit chains_seen = 0;
  int scan_pulses = 0;
  string scan_findings[$];

  // History words before the scan by address, with two candidates next to the write pointer
  word_t history_at[int][$];
  bit history_unchecked[int];
  bit history_planned[int];
  int scan_k0;
  due_t scan_last_start;

  function automatic int history_address(int value);
    return ((value % HISTORY_WORDS) + HISTORY_WORDS) % HISTORY_WORDS;
  endfunction

  // Pulse the clocks once at the scan rate. Inputs change only while the clocks are low.
  task automatic scan_pulse(bit core_ro, bit ahb);
    scan_in = TOP_CHAINS'($urandom);
    #(SCAN_PERIOD_NS / 4.0);
    if (core_ro) begin
      clk_core = 1;
      clk_ro = 1;
    end
    if (ahb)
      clk_ahb = 1;
    #(SCAN_PERIOD_NS / 2.0);
    clk_core = 0;
    clk_ro = 0;
    clk_ahb = 0;
    #(SCAN_PERIOD_NS / 4.0);
    if (scan_out != '0)
      chains_seen = 1;
    scan_pulses++;
  endtask

  // Keep a finding of the shift or capture until the exit
  function automatic void scan_finding(string message);
    scan_findings.push_back(message);
  endfunction

  // Write one coefficient word in shift. The address and direction stay on the pins throughout, because the
  // slave's held copies reload from them at every shift edge.
  task automatic scan_write(int channel, int word_index, logic [31:0] data, int pulses, bit address_phase);
    ahb_haddr = 16'(coef_address(channel, word_index) + 4);
    ahb_hwrite = 1;
    if (address_phase) begin
      ahb_hsel = 1;
      ahb_htrans = 2'b10;
      scan_pulse(1, 1);
    end
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    repeat (pulses - 1) scan_pulse(1, 1);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      scan_finding($sformatf("write of channel %0d word %0d in shift did not complete (hreadyout %b hresp %b)",
                             channel, word_index, ahb_hreadyout, ahb_hresp));
  endtask

  // Newest history address that an accept at a core edge in shift takes. The frames keep their three-cycle
  // cadence in shift, and the write pointer moves on although the SRAM writes are held off. The queue entry
  // takes the pointer as it stood two edges before the accept, behind the readout's sampling register.
  function automatic int scan_newest(longint accept_edge);
    int delay;
    delay = latency < 0 ? LATENCY : latency;
    return history_address(scan_last_start.frame - scan_k0 +
                           int'((accept_edge - 2 - scan_last_start.start_edge - delay) / 3));
  endfunction

  function automatic int window_pulses(int last);
    return SCAN_SETTLE_PULSES + 1 + 2 * (last + 1) + SCAN_TAIL_PULSES;
  endfunction

  // Pick the readout offset whose window covers most of the words still planned, for the newest word that the
  // model expects. The window length follows the offset in shift, because both registers load the same
  // configuration data there. A word counts only away from the window's ends, which leaves room for the
  // pointer to stand a word or two off the model's.
  function automatic int scan_offset(int newest);
    int best;
    real best_score;
    best = 2;
    best_score = -1.0;
    for (int offset = 2; offset + offset % 64 + 3 <= GUARD_AGE; offset++) begin
      int reached;
      real score;
      reached = 0;
      for (int i = SCAN_POINTER_MARGIN; i <= offset % 64 - SCAN_POINTER_MARGIN; i++)
        if (history_planned.exists(history_address(newest - offset - i)))
          reached++;
      score = real'(reached) / real'(window_pulses(offset % 64));
      if (score > best_score) begin
        best = offset;
        best_score = score;
      end
    end
    return best;
  endfunction

  // Compare a window read in shift with the words before the scan
  function automatic void scan_window(int offset, logic [31:0] header, logic [31:0] beats[$]);
    int last;
    last = int'(header[14:9]);
    if (last != offset % 64) begin
      scan_finding($sformatf("window in shift: header %08h, length %0d expected from offset %0d", header, last + 1,
                             offset));
      return;
    end
    for (int i = 0; i <= last; i++) begin
      int address;
      word_t got;
      word_t candidates[$];
      bit found;
      address = history_address(int'(header[8:0]) - offset - last + i);
      got = {beats[2 * i + 1], beats[2 * i]};
      history_unchecked.delete(address);
      if (!history_at.exists(address)) begin
        scan_finding($sformatf("bench: no word recorded for history address %0d", address));
        continue;
      end
      candidates = history_at[address];
      found = 0;
      foreach (candidates[k])
        if (candidates[k] == got)
          found = 1;
      if (!found)
        scan_finding($sformatf("history word %0d changed in scan: %016h, before the scan %016h", address, got,
                               history_at[address][0]));
    end
  endfunction

  // Read the history through the readout in shift, window after window. The offsets and pulse counts follow
  // the model's pointer and never the headers, because a stitched netlist shifts chain data here instead and
  // must get the same stimulus edge for edge as the reference.
  task automatic scan_read_history();
    int windows;
    int whole;
    int skew_low;
    int skew_high;
    bit busy;
    busy = 0;
    repeat (SCAN_QUIET_PULSES) begin
      scan_pulse(1, 1);
      busy |= ro_valid !== 1'b0;
    end
    if (busy)
      scan_finding("readout still busy after the writes in shift");

    for (int address = 0; address < HISTORY_WORDS; address++)
      history_planned[address] = 1;
    windows = 0;
    whole = 0;
    skew_low = HISTORY_WORDS;
    skew_high = -HISTORY_WORDS;
    while (history_planned.size() > 0 && windows < SCAN_WINDOW_LIMIT) begin
      int newest;
      int offset;
      int last;
      logic [31:0] header;
      logic [31:0] beats[$];
      int stray;
      int skew;
      bit started;

      // Plan the window on the model's pointer
      newest = scan_newest(core_edge + SCAN_SETTLE_PULSES + 1);
      offset = scan_offset(newest);
      last = offset % 64;
      for (int i = SCAN_POINTER_MARGIN; i <= last - SCAN_POINTER_MARGIN; i++)
        history_planned.delete(history_address(newest - offset - i));
      windows++;

      // Settle the offset through the held, access and readout registers, accept, and read for a fixed time
      ahb_hwdata = 32'(offset);
      repeat (SCAN_SETTLE_PULSES) scan_pulse(1, 1);
      ro_l1a = 1;
      scan_pulse(1, 1);
      ro_l1a = 0;
      started = 0;
      stray = 0;
      header = '0;
      beats.delete();
      repeat (window_pulses(last) - SCAN_SETTLE_PULSES - 1) begin
        scan_pulse(1, 1);
        if (ro_valid === 1'b1 && ro_first === 1'b1) begin
          stray += started;
          started = 1;
          header = ro_data;
          beats.delete();
        end else if (ro_valid === 1'b1 && started) begin
          beats.push_back(ro_data);
        end else if (ro_valid !== 1'b0) begin
          stray++;
        end
      end

      // Judge the window against the words before the scan
      if (!started || stray > 0 || beats.size() != 2 * (int'(header[14:9]) + 1)) begin
        scan_finding($sformatf("window %0d in shift at offset %0d: header %0b, %0d beats, %0d stray", windows,
                               offset, started, beats.size(), stray));
        continue;
      end
      skew = history_address(int'(header[8:0]) - newest + 256) - 256;
      skew_low = skew < skew_low ? skew : skew_low;
      skew_high = skew > skew_high ? skew : skew_high;
      whole++;
      scan_window(offset, header, beats);
    end
    note($sformatf("%0d readout windows in shift, %0d whole, %0d history words left", windows, whole,
                   history_unchecked.size()));
    if (whole > 0)
      note($sformatf("history pointer in shift %0d to %0d words off the model's", skew_low, skew_high));
    if (whole > 0 && (skew_low < -SCAN_POINTER_MARGIN || skew_high > SCAN_POINTER_MARGIN))
      scan_finding($sformatf("history pointer in shift %0d to %0d words off the model's", skew_low, skew_high));
    if (history_unchecked.size() > 0)
      scan_finding($sformatf("bench: %0d history words left unread in shift", history_unchecked.size()));
  endtask

  // Capture on a FLAG_ENERGY read that finishes at the capture's clk_ahb edge. In shift the core's response
  // register reloads at every edge and follows the write data through FLAG_ENERGY. Its gate is closed in
  // capture, where it must keep the value of the last shift edge and not take the data driven after it.
  task automatic scan_capture();
    logic [31:0] data[8];
    logic [31:0] held;
    logic [31:0] loaded;
    logic [31:0] stale;
    for (int k = 0; k < 8; k++)
      data[k] = k < 3 ? 32'h1_1111 : (k == 3 ? 32'h2_2222 : (k == 4 ? 32'h3_3333 : 32'h4_4444));
    held = data[4];
    loaded = data[5];
    stale = data[2];
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'(FLAG_ENERGY_ADDRESS);
    ahb_hwrite = 0;
    ahb_hwdata = data[0];
    scan_pulse(1, 1);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    for (int k = 1; k < 8; k++) begin
      ahb_hwdata = data[k];
      scan_pulse(1, 1);
    end

    // Capture clk_core and clk_ro together, then clk_ahb on its own
    #(SCAN_STEP_NS);
    scan_en = 0;
    #(SCAN_STEP_NS);
    scan_pulse(1, 0);
    scan_pulse(0, 1);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      scan_finding($sformatf("FLAG_ENERGY read not finished at the capture (hreadyout %b hresp %b)", ahb_hreadyout,
                             ahb_hresp));
    else if (ahb_hrdata === {12'h0, loaded[19:0]})
      scan_finding($sformatf("capture loaded the core's response register behind its closed gate (hrdata %08h)",
                             ahb_hrdata));
    else if (ahb_hrdata === {12'h0, stale[19:0]})
      scan_finding($sformatf("response register held in shift, as with its test enable low (hrdata %08h)",
                             ahb_hrdata));
    else if (ahb_hrdata !== {12'h0, held[19:0]})
      scan_finding($sformatf("FLAG_ENERGY read in capture gave %08h, expected %08h", ahb_hrdata, held[19:0]));
    #(SCAN_STEP_NS);
    scan_en = 1;
    #(SCAN_STEP_NS);
  endtask

  // Record the history words as they stand, and the addresses still to read
  function automatic bit scan_history_image();
    int k0;
    if (!k0_candidates.exists(core_epoch) || k0_candidates[core_epoch].size() != 1 || newest_frame < 0) begin
      fail("bench: history alignment unknown at the stop");
      return 0;
    end
    k0 = k0_candidates[core_epoch][0];
    if (frame_starts.size() == 0) begin
      fail("bench: no frame start known at the stop");
      return 0;
    end
    scan_k0 = k0;
    scan_last_start = frame_starts[$];
    history_at.delete();
    history_unchecked.delete();
    for (int frame = newest_frame - HISTORY_WORDS - 1; frame <= newest_frame + 2; frame++)
      if (frame >= k0 && history.exists(frame))
        history_at[history_address(frame - k0)].push_back(history[frame]);
    for (int address = 0; address < HISTORY_WORDS; address++)
      history_unchecked[address] = 1;
    return 1;
  endfunction

  // Run the scan test
  task automatic test_scan();
    logic [31:0] value;
    bit okay;
    bit live_bank;
    int stop_channel;
    int stop_word;
    int compared[2];
    realtime stop_time;
    power_up(0);
    program_calibration();
    write_register(16'h001c, 32'd6);
    write_register(16'h0020, 32'd5);

    full_channel = $urandom_range(CHANNELS - 1);
    note($sformatf("coefficient words of both banks, all %0d of channel %0d", WORDS_PER_BANK, full_channel));
    load_shadow_bank(0);
    swap_banks_quiet();
    load_shadow_bank(1);

    // Run traffic until the history has gone round, with the raw bus walking its bits
    start_strobes(1);
    wait_locked();
    raw_mode = 1;
    wait_ro(RAW_W + 4);
    raw_mode = 2;
    wait_ro(RAW_W + 4);
    raw_mode = 0;
    issue_accepts(6, 120);
    wait_frames_after_lock(SCAN_FILL_FRAMES);
    read_register(16'h0004, value, okay);
    live_bank = value[0];
    if (!okay || live_bank != bank_active)
      fail($sformatf("BANK read %08h before the scan (okay %0b), bank %0d live in the model", value, okay,
                     bank_active));
    issue_accepts(1, 0);
    wait_ro(6);

    // Stop the clocks one cycle into a COEF_HI write, long before it reaches the macro, with a readout
    // window under way
    wait (ahb_requests.size() == 0 && ahb_done == ahb_issued);
    while (l1a_gaps.size() > 0 || l1a_wait > 0 || l1a_driven != l1a_sampled)
      @(negedge clk_ro);
    stop_channel = $urandom_range(CHANNELS - 1);
    stop_word = any_loaded_word(stop_channel);
    @(negedge clk_ahb);
    ahb_transfer_open = 1;
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 16'(coef_address(stop_channel, stop_word) + 4);
    ahb_hwrite <= 1;
    @(negedge clk_ahb);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= ~settings.coef[stop_channel][!bank_active][stop_word][63:32];
    clock_stop = 1;
    wait (core_ro_stopped && ahb_stopped);
    scan_hold = 1;
    stop_time = $realtime;
    note($sformatf("clocks stopped in traffic, crossing %0d, COEF_HI write to channel %0d word %0d in flight",
                   newest_frame - tracker.first_frame, stop_channel, stop_word));
    if (!scan_history_image())
      return;
    smp_valid = 0;
    smp_code = '0;
    smp_capid = '0;
    ro_l1a = 0;

    // Enter scan with the clocks stopped
    scan_mode = 1;
    #(SCAN_ENTRY_WAIT_NS);
    scan_en = 1;
    #(SCAN_STEP_NS);
    chains_seen = 0;
    scan_pulses = 0;
    scan_findings.delete();

    // Shift while the write in flight and one write to each channel reach the macros
    scan_write(stop_channel, stop_word, ~settings.coef[stop_channel][!bank_active][stop_word][63:32],
               SCAN_DRAIN_PULSES, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      int w;
      w = any_loaded_word(c);
      scan_write(c, w, ~settings.coef[c][!bank_active][w][63:32], SCAN_WRITE_PULSES, 1);
    end
    scan_read_history();
    scan_capture();
    repeat (SCAN_UNLOAD_PULSES) scan_pulse(1, 1);
    note($sformatf("%0d shift and capture cycles, %0d history words read in shift", scan_pulses,
                   HISTORY_WORDS - history_unchecked.size()));

    // Leave scan with the clocks stopped
    #(SCAN_STEP_NS);
    rst_core_n = 0;
    rst_ro_n = 0;
    rst_ahb_n = 0;
    #(SCAN_STEP_NS);
    scan_mode = 0;
    scan_en = 0;
    #(RO_RESET_NS - SCAN_STEP_NS);
    rst_ro_n = 1;
    #(CORE_RESET_NS - RO_RESET_NS);
    rst_core_n = 1;
    rst_ahb_n = 1;
    #(SCAN_STEP_NS);

    // Judge the shift and capture only where no chain moved, because a stitched netlist shifts chain data
    // instead of running its logic
    if (chains_seen)
      note($sformatf("chains moved at scan_out, so %0d findings in shift and capture are not judged",
                     scan_findings.size()));
    else
      foreach (scan_findings[i])
        fail(scan_findings[i]);

    // Restart the clocks with the bench's view reset
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = '0;
    ahb_transfer_open = 0;
    raw_sampled.delete();
    l1a_sampled = l1a_driven;
    top_shadow[7] = 4;
    top_shadow[8] = 3;
    ro_offset_cfg = 4;
    ro_window_cfg = 3;
    ro_offset_other = 4;
    ro_window_other = 3;
    strobe_on = 0;
    scan_hold = 0;
    clock_stop = 0;
    wait_core_active();
    wait_ahb(6);
    note($sformatf("exit done %0.1f ns after the stop", $realtime - stop_time));

    // Restore the configuration and the live bank
    expect_register(16'h0004, 32'h0, 32'h1);
    program_calibration();
    write_register(16'h001c, 32'd6);
    write_register(16'h0020, 32'd5);
    if (live_bank)
      swap_banks_quiet();
    expect_register(16'h0004, 32'(live_bank), 32'h1);

    // Compare every loaded coefficient word of both banks
    check_shadow_bank(compared[0]);
    swap_banks_quiet();
    check_shadow_bank(compared[1]);
    swap_banks_quiet();
    note($sformatf("%0d coefficient words compared after the exit", compared[0] + compared[1]));

    // Check a primitive stream and its readout
    start_strobes(2);
    wait_locked();
    issue_accepts(4, 40);
    wait_frames_after_lock(SCAN_STREAM_FRAMES);
    stop_strobes();
    wait_readout_idle();
    check_dropped(-1, -1);
    if (raw_rose != '1 || raw_fell != '1)
      fail($sformatf("raw bits that never toggled: %h", ~(raw_rose & raw_fell)));
  endtask

  // Stop a run that hangs
  initial begin
    string name;
    realtime limit;
    limit = 800_000.0;

    // Give saturate 2.5 ms, because its windows alone take at least 131,070 readout cycles (1.63 ms)
    if ($value$plusargs("test=%s", name) && name == "saturate")
      limit = 2_500_000.0;

    // Give scan 1.2 ms, because it takes 0.7 ms at 16 channels with one channel's banks written and read in full
    if ($value$plusargs("test=%s", name) && name == "scan")
      limit = 1_200_000.0;
    #(limit);
    fail("watchdog: run did not finish");
    finish_run();
  end

  function automatic void finish_run();
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    else
      fail("no primitive word seen, latency not measured");
    note($sformatf("%0d windows checked, %0d words compared, %0d readout windows, %0d AHB transfers", windows_checked,
                   words_checked, windows_received, ahb_transfers));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  initial begin
    string name;
    $timeformat(-9, 1, " ns", 12);
    build_tables();
    settings = new();
    tracker = new();
    reset_core_model();
    if ($value$plusargs("test=%s", name))
      test_name = name;
    void'($value$plusargs("seed=%d", seed));
    stream_print = $test$plusargs("stream");
    void'($urandom(seed));
    note($sformatf("seed %0d, core period %0.3f ns", seed, period_ns));
    case (test_name)
      "workload": test_workload();
      "fit": test_fit();
      "phase": test_phase();
      "frame": test_frame();
      "bank": test_bank();
      "readout": test_readout();
      "reset_core": test_reset_core();
      "reset_ro": test_reset_ro();
      "reset_ahb": test_reset_ahb();
      "reset_all": test_reset_all();
      "rawbus": test_rawbus();
      "saturate": test_saturate();
      "scan": test_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
