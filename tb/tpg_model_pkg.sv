// Primitive generator reference model

package tpg_model_pkg;

  import tpg_pkg::*;

  localparam int LATENCY = 25;
  localparam int LOCK_CYCLES = 9;
  localparam int HISTORY_WORDS = 512;
  localparam int GUARD_AGE = 503;
  localparam int MIN_AGE = 2;
  localparam int QUEUE_DEPTH = 8;
  localparam int WAIT_LIMIT = 504;
  localparam int WORDS_PER_BANK = 128;
  localparam logic [31:0] ID_VALUE = 32'h5450_4700 | 32'(DEPTHS);

  typedef logic [63:0] word_t;

  // Build the logarithm and antilog tables
  int log_table[65];
  int log_slope[64];
  int antilog_table[256];

  function automatic int round_half_away(real value);
    if (value >= 0.0)
      return int'($floor(value + 0.5));
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic void build_tables();
    for (int i = 0; i <= 64; i++)
      log_table[i] = round_half_away(65536.0 * $ln(1.0 + i / 64.0) / $ln(2.0));
    for (int i = 0; i < 64; i++)
      log_slope[i] = log_table[i + 1] - log_table[i];
    for (int j = 0; j < 256; j++)
      antilog_table[j] = round_half_away(65536.0 * $pow(2.0, -j / 256.0));
  endfunction

  // Linearize, calibrate and select the phase
  function automatic int linearize(logic [7:0] code);
    int exponent;
    int mantissa;
    exponent = int'(code[7:5]);
    mantissa = int'(code[4:0]);
    if (exponent == 0)
      return mantissa;
    return (32 + mantissa) << (exponent - 1);
  endfunction

  function automatic int calibrate(int lin, int pedestal, int gain);
    return ((lin - pedestal) * gain) >>> 9;
  endfunction

  function automatic int weight(word_t word, int lsb);
    logic signed [7:0] value;
    value = word[lsb +: 8];
    return int'(value);
  endfunction

  function automatic word_t make_word(int a0, int a1, int a2, int b0, int b1, int b2, int c, int d);
    word_t word;
    word = {8'(d), 8'(c), 8'(b2), 8'(b1), 8'(b0), 8'(a2), 8'(a1), 8'(a0)};
    return word;
  endfunction

  function automatic int phase_steps(int amp, int amp_time, int amp_floor);
    int magnitude;
    int steps;
    if (amp <= amp_floor)
      return 0;
    magnitude = amp_time < 0 ? -amp_time : amp_time;
    steps = 0;
    for (int k = 1; k <= 16; k++)
      if (2 * magnitude >= (2 * k - 1) * amp)
        steps++;
    return steps;
  endfunction

  function automatic int leading_one(int value);
    for (int k = 30; k >= 0; k--)
      if (value[k])
        return k;
    return -1;
  endfunction

  // Form the tower fields
  typedef struct {
    int energy;
    int time_field;
    bit flag;
    longint quotient;
  } tower_fields_t;

  function automatic tower_fields_t tower_fields(int energy_sum, int time_sum, int flag_energy, int flag_time);
    tower_fields_t result;
    int k;
    int fraction;
    int index;
    int remainder;
    int log_value;
    int reciprocal;
    logic signed [4:0] time_threshold;
    result = '{default: 0};
    if (energy_sum <= 0)
      return result;
    k = leading_one(energy_sum);
    fraction = (energy_sum << (17 - k)) & 32'h1_ffff;
    index = fraction >> 11;
    remainder = fraction & 32'h7ff;
    log_value = log_table[index] + ((log_slope[index] * remainder) >> 11);
    reciprocal = antilog_table[(log_value >> 8) & 8'hff];
    result.quotient = (longint'(time_sum) * longint'(reciprocal)) >>> (16 + k);
    result.energy = (energy_sum >> 5) > 1023 ? 1023 : (energy_sum >> 5);
    if (result.quotient > 15)
      result.time_field = 15;
    else if (result.quotient < -16)
      result.time_field = -16;
    else
      result.time_field = int'(result.quotient);
    time_threshold = flag_time[4:0];
    result.flag = (energy_sum > flag_energy) && (result.time_field > int'(time_threshold));
    return result;
  endfunction

  function automatic logic [15:0] tower_slice(tower_fields_t fields);
    return {fields.flag, 5'(fields.time_field), 10'(fields.energy)};
  endfunction

  // Judge a readout window at its start, with a saturating wait and no modulo
  function automatic int readout_age(int waited, int offset);
    return (waited > WAIT_LIMIT ? WAIT_LIMIT : waited) + offset;
  endfunction

  function automatic bit window_passes(int age, int size, int count);
    return age >= MIN_AGE && age + size - 1 <= GUARD_AGE && age + size - 1 < count;
  endfunction

  // Hold calibration and coefficients
  class tpg_settings;
    int pedestal[CHANNELS][4];
    int gain[CHANNELS];
    int nominal_phase[CHANNELS];
    int pileup[TOWERS][3];
    int amp_floor[TOWERS];
    int flag_energy;
    int flag_time;
    word_t coef[CHANNELS][2][WORDS_PER_BANK];
    bit known[CHANNELS][2][WORDS_PER_BANK];

    function new();
      reset_registers();
      foreach (known[c, b, w])
        known[c][b][w] = 0;
    endfunction

    // Reset the registers; the coefficient words survive
    function void reset_registers();
      foreach (pedestal[c, q])
        pedestal[c][q] = 0;
      foreach (gain[c]) begin
        gain[c] = 512;
        nominal_phase[c] = 16;
      end
      foreach (pileup[t, i])
        pileup[t][i] = 32'sh7fff;
      foreach (amp_floor[t])
        amp_floor[t] = 64;
      flag_energy = 20'hfffff;
      flag_time = 5'h0f;
    endfunction
  endclass

  // Describe a crossing at entry
  typedef struct {
    bit valid;
    int frame;
    longint start_edge;
    int x[CHANNELS];
    logic [7:0] code[CHANNELS];
    logic [1:0] capid[CHANNELS];
  } crossing_t;

  // Describe a window result
  typedef struct {
    bit valid;
    int frame;
    longint start_edge;
    bit bank;
    word_t word;
    bit unknown_read;
    int read_channel;
    int read_address;
    int pileup_class[TOWERS];
    int charge[TOWERS];
    int energy_sum[TOWERS];
    int time_sum[TOWERS];
    longint quotient[TOWERS];
    int amp1[CHANNELS];
    int time1[CHANNELS];
    int steps[CHANNELS];
    int corrected_phase[CHANNELS];
    bit owner[CHANNELS];
    bit tail[CHANNELS];
    int amp[CHANNELS];
    int amp_time[CHANNELS];
    int x[CHANNELS][3];
  } window_t;

  function automatic crossing_t enter_crossing(tpg_settings settings, bit valid, int frame, longint start_edge,
                                               logic [CODE_W*CHANNELS-1:0] codes,
                                               logic [CAPID_W*CHANNELS-1:0] capids);
    crossing_t crossing;
    crossing.valid = valid;
    crossing.frame = frame;
    crossing.start_edge = start_edge;
    for (int c = 0; c < CHANNELS; c++) begin
      crossing.code[c] = codes[8*c +: 8];
      crossing.capid[c] = capids[2*c +: 2];
      if (valid)
        crossing.x[c] = calibrate(linearize(crossing.code[c]), settings.pedestal[c][crossing.capid[c]], settings.gain[c]);
      else
        crossing.x[c] = 0;
    end
    return crossing;
  endfunction

  function automatic crossing_t empty_crossing(int frame, longint start_edge);
    crossing_t crossing;
    crossing.valid = 0;
    crossing.frame = frame;
    crossing.start_edge = start_edge;
    for (int c = 0; c < CHANNELS; c++) begin
      crossing.x[c] = 0;
      crossing.code[c] = '0;
      crossing.capid[c] = '0;
    end
    return crossing;
  endfunction

  // Hold the pipeline state of one bank hypothesis
  class tpg_hypothesis;
    crossing_t recent[4];
    int kept1[CHANNELS];
    int kept2[CHANNELS];
    bit bank_before;
    int swap_frame;
    window_t results[int];

    function new();
      clear(0);
    endfunction

    function void clear(bit bank);
      for (int i = 0; i < 4; i++)
        recent[i] = empty_crossing(-1, -1);
      foreach (kept1[c]) begin
        kept1[c] = 0;
        kept2[c] = 0;
      end
      bank_before = bank;
      swap_frame = 32'h7fff_ffff;
      results.delete();
    endfunction

    function tpg_hypothesis copy();
      tpg_hypothesis other;
      other = new();
      other.recent = recent;
      other.kept1 = kept1;
      other.kept2 = kept2;
      other.bank_before = bank_before;
      other.swap_frame = swap_frame;
      other.results = results;
      return other;
    endfunction

    function bit bank_of(int frame);
      return frame >= swap_frame ? !bank_before : bank_before;
    endfunction

    // Enter a crossing and return the window it completes
    function window_t push(tpg_settings settings, crossing_t crossing);
      window_t window;
      for (int i = 0; i < 3; i++)
        recent[i] = recent[i + 1];
      recent[3] = crossing;
      window = evaluate(settings);
      for (int c = 0; c < CHANNELS; c++) begin
        kept1[c] = (window.valid && window.owner[c]) ? window.amp1[c] : 0;
        kept2[c] = (window.valid && window.owner[c]) ? window.amp[c] : 0;
      end
      if (window.valid)
        results[window.frame] = window;
      return window;
    endfunction

    function window_t evaluate(tpg_settings settings);
      window_t window;
      int steps;
      int offset;
      int amp2;
      int time2;
      word_t word;
      tower_fields_t fields;
      window.frame = recent[1].frame;
      window.start_edge = recent[1].start_edge;
      window.valid = recent[1].valid && recent[2].valid && recent[3].valid;
      window.bank = bank_of(recent[3].frame);
      window.unknown_read = 0;
      window.read_channel = 0;
      window.read_address = 0;
      window.word = '0;
      for (int t = 0; t < TOWERS; t++) begin
        window.charge[t] = 0;
        for (int d = 0; d < DEPTHS; d++)
          window.charge[t] += recent[0].x[t*DEPTHS + d];
        window.pileup_class[t] = int'(window.charge[t] > settings.pileup[t][0]) +
                                 int'(window.charge[t] > settings.pileup[t][1]) +
                                 int'(window.charge[t] > settings.pileup[t][2]);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        int tower;
        int x0;
        int x1;
        int x2;
        int nominal;
        int address;
        tower = c / DEPTHS;
        x0 = recent[1].x[c];
        x1 = recent[2].x[c];
        x2 = recent[3].x[c];
        window.x[c][0] = x0;
        window.x[c][1] = x1;
        window.x[c][2] = x2;
        window.tail[c] = window.valid && (kept1[c] > 0 || kept2[c] > 0);
        nominal = settings.nominal_phase[c];

        // Fit at the nominal phase
        address = window.pileup_class[tower] * 32 + nominal;
        if (window.valid && !settings.known[c][window.bank][address]) begin
          window.unknown_read = 1;
          window.read_channel = c;
          window.read_address = {window.bank, 7'(address)};
        end
        word = settings.coef[c][window.bank][address];
        fit(word, x0, x1, x2, kept1[c], window.amp1[c], window.time1[c]);

        // Select the phase and owner
        steps = phase_steps(window.amp1[c], window.time1[c], settings.amp_floor[tower]);
        offset = window.time1[c] >= 0 ? steps : -steps;
        window.steps[c] = offset;
        window.corrected_phase[c] = nominal + offset < 0 ? 0 : (nominal + offset > 31 ? 31 : nominal + offset);
        window.owner[c] = !(window.amp1[c] > settings.amp_floor[tower] && window.time1[c] >= 0 && steps == 16);

        // Fit at the corrected phase
        address = window.pileup_class[tower] * 32 + window.corrected_phase[c];
        if (window.valid && window.owner[c] && !settings.known[c][window.bank][address]) begin
          window.unknown_read = 1;
          window.read_channel = c;
          window.read_address = {window.bank, 7'(address)};
        end
        word = settings.coef[c][window.bank][address];
        fit(word, x0, x1, x2, kept2[c], amp2, time2);
        if (window.valid && window.owner[c]) begin
          window.amp[c] = amp2;
          window.amp_time[c] = time2 + amp2 * (window.corrected_phase[c] - nominal);
        end else begin
          window.amp[c] = 0;
          window.amp_time[c] = 0;
        end
      end

      // Sum the towers
      for (int t = 0; t < TOWERS; t++) begin
        window.energy_sum[t] = 0;
        window.time_sum[t] = 0;
        for (int d = 0; d < DEPTHS; d++) begin
          window.energy_sum[t] += window.amp[t*DEPTHS + d];
          window.time_sum[t] += window.amp_time[t*DEPTHS + d];
        end
        fields = tower_fields(window.energy_sum[t], window.time_sum[t], settings.flag_energy, settings.flag_time);
        window.quotient[t] = fields.quotient;
        window.word[16*t +: 16] = tower_slice(fields);
      end
      if (!window.valid)
        window.word = '0;
      return window;
    endfunction

    function void fit(word_t word, int x0, int x1, int x2, int kept, output int amp, output int amp_time);
      int amp_fit;
      int time_fit;
      int tail;
      amp_fit = (weight(word, 0) * x0 + weight(word, 8) * x1 + weight(word, 16) * x2) >>> 6;
      time_fit = (weight(word, 24) * x0 + weight(word, 32) * x1 + weight(word, 40) * x2) >>> 6;
      tail = kept > 0 ? kept : 0;
      amp = amp_fit - ((int'(word[55:48]) * tail) >>> 8);
      amp_time = time_fit - ((weight(word, 56) * tail) >>> 6);
    endfunction
  endclass

  // Describe a frame slot
  typedef struct {
    int frame;
    longint start_edge;
    bit valid;
    bit sampled;
  } slot_t;

  // Follow frame lock, re-lock and empty slots
  class tpg_frame_tracker;
    bit locked;
    bit in_sequence;
    longint sequence_start;
    int phase;
    int run_phase;
    int run_count;
    int relock_count;
    int offphase_count;
    bit offphase_seen;
    bit relocked_seen;
    int lock_count;
    int relock_events;
    int frame;
    int first_frame;
    longint unlocked_base;
    slot_t entered[$];

    function new();
      frame = 0;
      reset(0);
    endfunction

    // Clear the frame logic; frame numbers jump so that reset epochs never overlap
    function void reset(longint first_active_edge);
      locked = 0;
      in_sequence = 0;
      sequence_start = 0;
      phase = 0;
      run_phase = 0;
      run_count = 0;
      relock_count = 4;
      offphase_count = 0;
      offphase_seen = 0;
      relocked_seen = 0;
      lock_count = 0;
      relock_events = 0;
      frame += 1000;
      first_frame = -1;
      unlocked_base = first_active_edge;
      entered.delete();
    endfunction

    function void enter(longint at_edge, bit valid, bit sampled);
      slot_t slot;
      frame++;
      slot.frame = frame;
      slot.start_edge = at_edge;
      slot.valid = valid;
      slot.sampled = sampled;
      entered.push_back(slot);
    endfunction

    // Take the strobe of one active core edge
    function void step(longint at_edge, bit strobe);
      int limit;
      limit = relock_count == 0 ? 1 : relock_count;
      if (in_sequence) begin
        if (at_edge == sequence_start + LOCK_CYCLES) begin
          in_sequence = 0;
          if (locked)
            relocked_seen = 1;
          locked = 1;
          phase = int'(at_edge % 3);
          run_count = 0;
          enter(sequence_start + 3, 0, 0);
          enter(sequence_start + 6, 0, 0);
          enter(at_edge, strobe, 1);
          if (first_frame < 0)
            first_frame = frame;
        end
        return;
      end
      if (!locked) begin
        if ((at_edge - unlocked_base) % 3 == 0)
          enter(at_edge, 0, 0);
        if (strobe) begin
          in_sequence = 1;
          sequence_start = at_edge;
          lock_count++;
        end
        return;
      end
      if (int'(at_edge % 3) == phase) begin
        enter(at_edge, strobe, 1);
        if (strobe)
          run_count = 0;
      end else if (strobe) begin
        if (run_count > 0 && run_phase == int'(at_edge % 3))
          run_count++;
        else begin
          run_phase = int'(at_edge % 3);
          run_count = 1;
        end
        if (run_count >= limit) begin
          in_sequence = 1;
          sequence_start = at_edge;
          relock_events++;
        end else begin
          if (offphase_count < 65535)
            offphase_count++;
          offphase_seen = 1;
        end
      end
    endfunction
  endclass

endpackage
