// Reference code, channel, bank and replay for the acq_top testbench
package acq_tb_pkg;

  localparam int NUM_CARRIERS = 4;
  localparam int NUM_RATES = 5;
  localparam int NUM_OFFSETS = 23;
  localparam int NUM_HYPOTHESES = 92;
  localparam int WINDOW_SYMBOLS = 512;
  localparam int PHASE_CYCLE = 12;
  localparam int BUFFER_SYMBOLS = 2048;
  localparam int LOCK_DEADLINE = 256;
  localparam int RATE_5_6 = 3;

  localparam int PERIOD_INPUTS [NUM_RATES] = '{1, 2, 3, 5, 7};
  localparam int FIRST_OFFSET [NUM_RATES] = '{0, 2, 5, 9, 15};
  localparam int SCALE2 [NUM_RATES] = '{2, 3, 4, 6, 8};

  // DVB-S puncture patterns, bit j for input j of a period
  localparam logic [6:0] KEEP_X [NUM_RATES] = '{7'b0000001, 7'b0000001, 7'b0000101, 7'b0010101, 7'b1010001};
  localparam logic [6:0] KEEP_Y [NUM_RATES] = '{7'b0000001, 7'b0000011, 7'b0000011, 7'b0001011, 7'b0101111};

  localparam logic [6:0] GENERATOR_X = 7'o171;
  localparam logic [6:0] GENERATOR_Y = 7'o133;

  localparam int REG_ID = 'h00;
  localparam int REG_LOCK_THRESHOLD = 'h01;
  localparam int REG_LOCK_MARGIN = 'h02;
  localparam int REG_LOSS_THRESHOLD = 'h03;
  localparam int REG_LOSS_WINDOWS = 'h04;
  localparam int REG_COMMAND = 'h05;
  localparam int REG_BIST_STATUS = 'h06;
  localparam int REG_BIST_CYCLES = 'h07;
  localparam int REG_CARRIER_STATUS = 'h10;
  localparam int REG_RATE_MASK = 'h14;
  localparam int REG_BIST_RESULT = 'h20;
  localparam int REG_COLLAR_OBSERVE = 'h28;

  localparam logic [31:0] ID_VALUE = 32'h4143_5101;
  localparam int DEFAULT_LOCK_THRESHOLD = 1152;
  localparam int DEFAULT_LOCK_MARGIN = 256;
  localparam int DEFAULT_LOSS_THRESHOLD = 384;
  localparam int DEFAULT_LOSS_WINDOWS = 2;

  // Run state shared with the bench
  longint core_cycle;
  int failures;
  localparam int FAILURE_LIMIT = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", core_cycle, message);
  endfunction

  // Planted SRAM fault, the same bit in every macro it names: 0 to 3 replay, 4 and 5 score
  localparam int NUM_MACROS = 6;
  bit [NUM_MACROS-1:0] fault_macros;
  int fault_address;
  int fault_bit;

  function automatic int macro_words(int macro);
    return macro < NUM_CARRIERS ? 512 : 256;
  endfunction

  function automatic bit macro_faulty(int macro);
    return fault_macros[macro] && fault_address < macro_words(macro);
  endfunction

  // Planted read fault, seen on port 1 alone
  bit [NUM_MACROS-1:0] read_fault_macros;
  int read_fault_address;
  int read_fault_bit;

  function automatic bit read_faulty(int macro);
    return read_fault_macros[macro] && read_fault_address < macro_words(macro);
  endfunction

  // Score word of a carrier that the fault hits, or -1
  function automatic int faulty_score_hypothesis(int carrier);
    int hypothesis = fault_address % 128;
    if (!macro_faulty(NUM_CARRIERS + carrier / 2) || fault_address / 128 != carrier % 2) return -1;
    if (hypothesis >= NUM_HYPOTHESES || fault_bit >= 20) return -1;
    return hypothesis;
  endfunction

  // Register values the core holds, as last written with status 0x01
  int lock_threshold;
  int lock_margin;
  int loss_threshold;
  int loss_windows;
  int rate_mask_register [NUM_CARRIERS];

  function automatic void reset_registers();
    lock_threshold = DEFAULT_LOCK_THRESHOLD;
    lock_margin = DEFAULT_LOCK_MARGIN;
    loss_threshold = DEFAULT_LOSS_THRESHOLD;
    loss_windows = DEFAULT_LOSS_WINDOWS;
    foreach (rate_mask_register[c]) rate_mask_register[c] = 0;
  endfunction

  // Code tables

  // Shortest check of each rate, from the specification's table of checks
  function automatic string check_positions(int rate);
    case (rate)
      0: return "0 1 2 6 7 8 9 11 12 13";
      1: return "0 1 2 3 7 9 11 12 14 17 18 19";
      2: return "0 1 2 3 4 5 7 9 10 12 13 16 18 21 22 23 24 25";
      3: return "0 1 2 3 5 7 9 10 11 14 17 18 19 20 21 22 23 31 32 33 34 35 36 37";
      default: return "0 1 2 3 4 6 7 8 9 10 12 14 18 19 20 21 25 26 27 28 29 31 33 34 36 43 44 45 46 47 48 49";
    endcase
  endfunction

  localparam int CHECK_LENGTH [NUM_RATES] = '{14, 20, 26, 38, 50};

  int period_bits [NUM_RATES];
  int serial_x [NUM_RATES][7];
  int serial_y [NUM_RATES][7];
  logic [31:0] tap_mask [NUM_RATES][2][2];
  logic [11:0] end_mask [NUM_OFFSETS][2];

  function automatic int rate_of_offset(int offset);
    int rate = 0;
    for (int r = 0; r < NUM_RATES; r++) begin
      if (offset >= FIRST_OFFSET[r]) rate = r;
    end
    return rate;
  endfunction

  function automatic int rate_of_hypothesis(int hypothesis);
    return rate_of_offset(hypothesis % NUM_OFFSETS);
  endfunction

  function automatic int alignment_of_hypothesis(int hypothesis);
    int offset = hypothesis % NUM_OFFSETS;
    return offset - FIRST_OFFSET[rate_of_offset(offset)];
  endfunction

  function automatic int parity32(logic [31:0] value);
    return int'(^value);
  endfunction

  function automatic void build_tables();
    for (int rate = 0; rate < NUM_RATES; rate++) begin
      string text = check_positions(rate);
      int value = -1;
      int last = CHECK_LENGTH[rate] - 1;
      int position = 0;

      // serial order X1 Y1 X2 Y2 ... of the kept bits
      for (int j = 0; j < 7; j++) begin
        serial_x[rate][j] = -1;
        serial_y[rate][j] = -1;
        if (j < PERIOD_INPUTS[rate]) begin
          if (KEEP_X[rate][j]) begin
            serial_x[rate][j] = position;
            position++;
          end
          if (KEEP_Y[rate][j]) begin
            serial_y[rate][j] = position;
            position++;
          end
        end
      end
      period_bits[rate] = position;

      // tap masks over the history, for a check ending on I and on Q
      for (int e = 0; e < 2; e++) begin
        tap_mask[rate][e][0] = '0;
        tap_mask[rate][e][1] = '0;
      end
      for (int k = 0; k <= text.len(); k++) begin
        if (k < text.len() && text[k] >= "0" && text[k] <= "9") begin
          value = (value < 0 ? 0 : value * 10) + int'(text[k] - "0");
        end else if (value >= 0) begin
          int distance = last - value;
          tap_mask[rate][0][distance % 2][(distance + 1) / 2] = 1'b1;
          tap_mask[rate][1][(distance + 1) % 2][distance / 2] = 1'b1;
          value = -1;
        end
      end
    end

    // counter values at which each offset's check ends on I and on Q
    for (int offset = 0; offset < NUM_OFFSETS; offset++) begin
      int rate = rate_of_offset(offset);
      int n = period_bits[rate];
      int ending = (offset - FIRST_OFFSET[rate] + CHECK_LENGTH[rate] - 1) % n;
      end_mask[offset][0] = '0;
      end_mask[offset][1] = '0;
      for (int m = 0; m < PHASE_CYCLE; m++) begin
        if ((2 * m) % n == ending) end_mask[offset][0][m] = 1'b1;
        if ((2 * m + 1) % n == ending) end_mask[offset][1][m] = 1'b1;
      end
    end
  endfunction

  // Soft values

  function automatic int negate(int value);
    return value == -8 ? 7 : -value;
  endfunction

  function automatic int signed_value(logic [3:0] bits);
    return int'($signed(bits));
  endfunction

  function automatic logic [7:0] pack_symbol(int i, int q);
    logic [3:0] low = i[3:0];
    logic [3:0] high = q[3:0];
    return {high, low};
  endfunction

  function automatic void derotate(logic [7:0] symbol, int phase, output int out_i, output int out_q);
    int i = signed_value(symbol[3:0]);
    int q = signed_value(symbol[7:4]);
    case (phase)
      0: begin out_i = i; out_q = q; end
      1: begin out_i = q; out_q = negate(i); end
      2: begin out_i = i; out_q = negate(q); end
      default: begin out_i = q; out_q = i; end
    endcase
  endfunction

  // The phase hypothesis that undoes a channel of conjugation, then rotation by 90 degree steps
  function automatic int channel_phase(int rotation, bit conjugate);
    if (!conjugate) return rotation % 2;
    return (rotation % 2 == 0) ? 2 : 3;
  endfunction

  // Reported member of a twin pair
  function automatic int reported_hypothesis(int hypothesis);
    int phase = hypothesis / NUM_OFFSETS;
    if (rate_of_hypothesis(hypothesis) == RATE_5_6 && phase >= 2) return hypothesis - 2 * NUM_OFFSETS;
    return hypothesis;
  endfunction

  function automatic int twin_of(int hypothesis);
    return hypothesis >= 2 * NUM_OFFSETS ? hypothesis - 2 * NUM_OFFSETS : hypothesis + 2 * NUM_OFFSETS;
  endfunction

  // Random numbers of the bench's own, so a run repeats under any simulator seed
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function bit chance(int per_million);
      return below(1_000_000) < per_million;
    endfunction
  endclass

  // Encoder, puncturer and channel of one carrier
  class transmitter;
    int rate;
    int rotation;
    bit conjugate;
    int error_per_million;
    random_source source;
    logic [6:0] encoder;
    bit serial [$];
    int symbols_sent;
    int lead_bits;
    logic [7:0] preset [$];

    function new(longint seed);
      source = new(seed);
      configure(0, 0, 0, 0, 0);
    endfunction

    // A new stream whose first period starts after lead_bits serial bits
    function void configure(int new_rate, int new_rotation, bit new_conjugate, int new_lead_bits,
                            int new_error_per_million);
      rate = new_rate;
      rotation = new_rotation;
      conjugate = new_conjugate;
      error_per_million = new_error_per_million;
      lead_bits = new_lead_bits;
      encoder = '0;
      serial.delete();
      preset.delete();
      symbols_sent = 0;
      for (int k = 0; k < lead_bits; k++) serial.push_back(source.below(2));
    endfunction

    function void set_channel(int new_rotation, bit new_conjugate);
      rotation = new_rotation;
      conjugate = new_conjugate;
    endfunction

    function void load(logic [7:0] symbols [$]);
      preset = symbols;
    endfunction

    function void add_period();
      bit x [7];
      bit y [7];
      for (int j = 0; j < PERIOD_INPUTS[rate]; j++) begin
        encoder = {source.below(2) != 0, encoder[6:1]};
        x[j] = ^(encoder & GENERATOR_X);
        y[j] = ^(encoder & GENERATOR_Y);
      end
      for (int j = 0; j < PERIOD_INPUTS[rate]; j++) begin
        if (KEEP_X[rate][j]) serial.push_back(x[j]);
        if (KEEP_Y[rate][j]) serial.push_back(y[j]);
      end
    endfunction

    function int sent_value(bit value);
      return value ? -1 - source.below(8) : 1 + source.below(7);
    endfunction

    function logic [7:0] next_symbol();
      int i;
      int q;
      int turned;
      symbols_sent++;
      if (preset.size() > 0) return preset.pop_front();
      while (serial.size() < 2) add_period();
      i = sent_value(serial.pop_front());
      q = sent_value(serial.pop_front());

      // channel
      if (conjugate) q = negate(q);
      for (int k = 0; k < rotation; k++) begin
        turned = negate(q);
        q = i;
        i = turned;
      end
      if (source.chance(error_per_million)) i = negate(i);
      if (source.chance(error_per_million)) q = negate(q);
      return pack_symbol(i, q);
    endfunction

    // The next symbol, kept for next_symbol
    function logic [7:0] peek();
      logic [7:0] symbol;
      if (preset.size() > 0) return preset[0];
      symbol = next_symbol();
      symbols_sent--;
      preset.push_front(symbol);
      return symbol;
    endfunction

    // Hypothesis of a stream that a restart joins after this many of its symbols
    function int expected_hypothesis(int symbols_before_restart);
      int n = period_bits[rate];
      int alignment = ((lead_bits - 2 * symbols_before_restart) % n + n) % n;
      int phase = channel_phase(rotation, conjugate);
      return reported_hypothesis(phase * NUM_OFFSETS + FIRST_OFFSET[rate] + alignment);
    endfunction
  endclass

  // Violation counts of one bank, as the specification forms them
  class reference_bank;
    logic [31:0] history_i;
    logic [31:0] history_q;
    int m;
    int window_symbols;
    int rate_mask;
    int counts [NUM_HYPOTHESES];
    int window_counts [NUM_HYPOTHESES];

    function new();
      restart(0);
    endfunction

    function void restart(int mask);
      history_i = '0;
      history_q = '0;
      m = 0;
      window_symbols = 0;
      rate_mask = mask;
      foreach (counts[h]) counts[h] = 0;
    endfunction

    // One symbol's hard decisions; 1 at a window's last symbol, with window_counts set
    function bit push(bit sign_i, bit sign_q);
      history_i = {history_i[30:0], sign_i};
      history_q = {history_q[30:0], sign_q};
      for (int offset = 0; offset < NUM_OFFSETS; offset++) begin
        int rate = rate_of_offset(offset);
        if (rate_mask[rate]) continue;
        for (int e = 0; e < 2; e++) begin
          if (end_mask[offset][e][m]) begin
            logic [31:0] taps_i = tap_mask[rate][e][0];
            logic [31:0] taps_q = tap_mask[rate][e][1];
            int straight = parity32((history_i & taps_i) ^ (history_q & taps_q));
            int swapped = parity32((history_q & taps_i) ^ (history_i & taps_q));
            int inverted = parity32(taps_q);
            counts[offset] += straight;
            counts[NUM_OFFSETS + offset] += swapped ^ inverted;
            counts[2 * NUM_OFFSETS + offset] += straight ^ inverted;
            counts[3 * NUM_OFFSETS + offset] += swapped;
          end
        end
      end
      m = (m + 1) % PHASE_CYCLE;
      window_symbols++;
      if (window_symbols < WINDOW_SYMBOLS) return 0;
      window_counts = counts;
      foreach (counts[h]) counts[h] = 0;
      window_symbols = 0;
      return 1;
    endfunction
  endclass

  typedef struct {
    int best;
    int best_score;
    int second_score;
    bit locked;
  } decision_t;

  function automatic bit is_candidate(int hypothesis, int mask);
    int rate = rate_of_hypothesis(hypothesis);
    if (mask[rate]) return 0;
    if (rate == RATE_5_6 && hypothesis >= 2 * NUM_OFFSETS) return 0;
    return 1;
  endfunction

  function automatic decision_t decide(int scores [NUM_HYPOTHESES], int mask, int threshold, int margin);
    decision_t result;
    result.best = -1;
    result.best_score = 0;
    result.second_score = 0;
    for (int h = 0; h < NUM_HYPOTHESES; h++) begin
      if (!is_candidate(h, mask)) continue;
      if (result.best < 0 || scores[h] < result.best_score) begin
        result.best = h;
        result.best_score = scores[h];
      end
    end
    result.second_score = -1;
    for (int h = 0; h < NUM_HYPOTHESES; h++) begin
      if (!is_candidate(h, mask) || h == result.best) continue;
      if (result.second_score < 0 || scores[h] < result.second_score) result.second_score = scores[h];
    end
    result.locked = result.best_score <= threshold && result.second_score >= result.best_score + margin;
    return result;
  endfunction

  // One expected pair and where it comes from
  typedef struct {
    int x;
    int y;
    bit x_erase;
    bit y_erase;
    bit available;
  } pair_t;

  typedef enum int {
    CARRIER_IDLE,
    CARRIER_SEARCH,
    CARRIER_LOCK_DUE,
    CARRIER_LOCKED,
    CARRIER_FALL_DUE
  } carrier_state_t;

  // What one carrier must show: its decisions from the reference bank, and its replay pair by pair
  class carrier_model;
    int carrier;
    logic [7:0] stream [$];
    carrier_state_t state;
    bit checking;

    // segment since the last restart
    bit restart_pending;
    longint segment_start;
    int segment_mask;
    int expected_from_channel;
    reference_bank bank;
    int windows_done;
    int recent [3][NUM_HYPOTHESES];

    // decision and lock
    int expected_hypothesis;
    int lock_window;
    longint window_end_cycle;
    longint due_cycle;
    int locked_hypothesis;
    int bad_windows;
    bit pause_request;
    longint resume_cycle;
    int locks;
    int locks_at_core_reset;
    int lock_latency_worst;
    int lock_latency_last;
    int last_lock_window;
    int decisions_refused;

    // replay
    int replay_phase;
    int replay_rate;
    longint period_start;
    int input_index;
    longint pairs_checked;
    longint pairs_at_lock;
    bit overflow_seen;
    int overflows;
    bit resyncing;
    pair_t pending_pairs [$];
    pair_t matched_recent [$];

    // twin swap
    bit swap_armed;
    bit swap_switched;
    longint hypothesis_change_cycle;
    int pairs_since_change;

    // restart on a symbol the bench does not know, somewhere in a landing window
    bit floating;
    longint landed_cycle;
    longint lock_cycle;
    longint landing_first;
    longint landing_last;
    int landing_mask;
    int landing_hypothesis [$];
    longint take_cycle [$];
    longint candidate_restart [$];
    int candidate_window [$];
    longint candidate_window_end [$];
    longint candidate_period [$];
    int candidate_input [$];

    function new(int index);
      carrier = index;
      bank = new();
      checking = 1;
      state = CARRIER_IDLE;
      restart_pending = 1;
      segment_start = -1;
      segment_mask = 0;
      expected_from_channel = -1;
      windows_done = 0;
      expected_hypothesis = -1;
      lock_window = -1;
      window_end_cycle = 0;
      due_cycle = 0;
      locked_hypothesis = 0;
      bad_windows = 0;
      pause_request = 0;
      resume_cycle = 0;
      locks = 0;
      locks_at_core_reset = 0;
      lock_latency_worst = 0;
      lock_latency_last = 0;
      last_lock_window = -1;
      decisions_refused = 0;
      replay_phase = 0;
      replay_rate = 0;
      period_start = 0;
      input_index = 0;
      pairs_checked = 0;
      pairs_at_lock = 0;
      overflow_seen = 0;
      overflows = 0;
      resyncing = 0;
      swap_armed = 0;
      swap_switched = 0;
      hypothesis_change_cycle = 0;
      pairs_since_change = 0;
      floating = 0;
      landed_cycle = -1;
      lock_cycle = 0;
      landing_first = 0;
      landing_last = -1;
      landing_mask = 0;
    endfunction

    function void error(string message);
      if (!checking) return;
      fail($sformatf("carrier %0d: %s", carrier, message));
      checking = 0;
    endfunction

    function longint written();
      return stream.size();
    endfunction

    function longint consumed();
      return period_start / 2;
    endfunction

    function longint backlog();
      return written() - consumed();
    endfunction

    // Symbols and windows

    // channel: the hypothesis that a restart on this symbol gives, while a landing window is open
    function void take(logic [7:0] symbol, longint cycle, int channel = -1);
      stream.push_back(symbol);
      take_cycle.push_back(cycle);
      if (landing_open()) landing_hypothesis.push_back(channel);
      if (restart_pending) begin
        restart_pending = 0;
        floating = 0;
        drop_candidates();
        segment_start = stream.size() - 1;
        segment_mask = rate_mask_register[carrier];
        bank.restart(segment_mask);
        windows_done = 0;
        bad_windows = 0;
        overflow_seen = 0;
        state = CARRIER_SEARCH;
        checking = 1;
      end
      if (floating || state == CARRIER_IDLE) return;
      if (bank.push(symbol[3], symbol[7])) window_end(cycle);
    endfunction

    function void window_end(longint cycle);
      int scores [NUM_HYPOTHESES];
      decision_t decision;
      recent[0] = recent[1];
      recent[1] = recent[2];
      recent[2] = bank.window_counts;
      windows_done++;

      case (state)
        CARRIER_SEARCH: begin
          if (windows_done < 3) return;
          foreach (scores[h]) begin
            scores[h] = SCALE2[rate_of_hypothesis(h)] * (recent[0][h] + recent[1][h] + recent[2][h]);
          end

          // older counts come back from the score SRAM, through its stuck bit
          if (faulty_score_hypothesis(carrier) >= 0) begin
            int h = faulty_score_hypothesis(carrier);
            int older = fault_bit < 10 ? recent[0][h] | (1 << fault_bit) : recent[0][h] | (1 << (fault_bit - 10));
            int previous = fault_bit < 10 ? recent[1][h] | (1 << fault_bit) : recent[1][h];
            scores[h] = SCALE2[rate_of_hypothesis(h)] * (older + previous + recent[2][h]);
          end
          decision = decide(scores, segment_mask, lock_threshold, lock_margin);
          if (!decision.locked) begin
            decisions_refused++;
            note($sformatf("carrier %0d window %0d: no lock, best %0d score %0d, second score %0d",
                           carrier, windows_done - 1, decision.best, decision.best_score, decision.second_score));
            return;
          end
          if (expected_from_channel >= 0 && decision.best != expected_from_channel) begin
            error($sformatf("reference decides %0d, the channel gives %0d", decision.best, expected_from_channel));
          end
          state = CARRIER_LOCK_DUE;
          expected_hypothesis = decision.best;
          lock_window = windows_done - 1;
          window_end_cycle = cycle;
          due_cycle = cycle + LOCK_DEADLINE;
          note($sformatf("carrier %0d window %0d: lock due to %0d, score %0d, second score %0d",
                         carrier, lock_window, decision.best, decision.best_score, decision.second_score));
        end
        CARRIER_LOCKED: begin
          int scaled = recent[2][locked_hypothesis] * SCALE2[rate_of_hypothesis(locked_hypothesis)];
          bad_windows = scaled > loss_threshold ? bad_windows + 1 : 0;
          if (bad_windows >= (loss_windows == 0 ? 1 : loss_windows)) begin
            state = CARRIER_FALL_DUE;
            due_cycle = cycle + WINDOW_SYMBOLS;
            pause_request = 1;
            resume_cycle = -1;
            note($sformatf("carrier %0d window %0d: loss of lock due", carrier, windows_done - 1));
          end
        end
        CARRIER_LOCK_DUE: error("a window ended before the lock of the previous one");
        default: ;
      endcase
    endfunction

    // Events from the bench

    function void stop(longint due);
      if (state == CARRIER_LOCKED || state == CARRIER_LOCK_DUE || state == CARRIER_FALL_DUE) begin
        state = CARRIER_FALL_DUE;
        due_cycle = due;
      end else begin
        state = CARRIER_IDLE;
      end
      swap_armed = 0;
      resyncing = 0;
    endfunction

    function void core_reset();
      state = CARRIER_IDLE;
      restart_pending = 1;
      floating = 0;
      drop_candidates();
      pause_request = 0;
      swap_armed = 0;
      resyncing = 0;
      locks_at_core_reset = locks;
    endfunction

    function void restart_at_next_symbol(int expected);
      restart_pending = 1;
      expected_from_channel = expected;
    endfunction

    function void tick(longint cycle);
      if (state == CARRIER_LOCK_DUE && cycle > due_cycle) begin
        error($sformatf("no lock within %0d cycles of window %0d's last symbol (expected %0d)",
                        LOCK_DEADLINE, lock_window, expected_hypothesis));
        state = CARRIER_IDLE;
      end
      if (state == CARRIER_FALL_DUE && cycle > due_cycle) begin
        error("lock not dropped");
        state = CARRIER_IDLE;
      end
      if (swap_armed && !swap_switched && hypothesis_change_cycle == 0 && cycle > due_cycle) begin
        error("twin swap not done");
        swap_armed = 0;
      end
    endfunction

    function void lock_rose(int hypothesis, longint cycle);
      int latency = int'(cycle - window_end_cycle);
      if (floating && state == CARRIER_IDLE) begin
        land(hypothesis, cycle);
        return;
      end
      if (state != CARRIER_LOCK_DUE) begin
        error($sformatf("lock to %0d without a decision (state %s, %0d windows since restart)",
                        hypothesis, state.name(), windows_done));
        return;
      end
      if (hypothesis != expected_hypothesis) begin
        error($sformatf("locked to %0d, expected %0d", hypothesis, expected_hypothesis));
        return;
      end
      state = CARRIER_LOCKED;
      locked_hypothesis = hypothesis;
      locks++;
      last_lock_window = lock_window;
      if (latency > lock_latency_worst) lock_latency_worst = latency;
      lock_latency_last = latency;
      note($sformatf("carrier %0d locked to %0d at window %0d, %0d cycles after its last symbol",
                     carrier, hypothesis, lock_window, latency));

      // replay from the oldest window of the deciding three
      begin
        longint start = segment_start + longint'(WINDOW_SYMBOLS) * (lock_window - 2);
        start_replay(start);
      end
      pairs_at_lock = pairs_checked;
      bad_windows = 0;
      resyncing = 0;
      pending_pairs.delete();
      matched_recent.delete();
    endfunction

    function void start_replay(longint start);
      int n;
      int m;
      replay_phase = locked_hypothesis / NUM_OFFSETS;
      replay_rate = rate_of_hypothesis(locked_hypothesis);
      n = period_bits[replay_rate];
      m = int'((start - segment_start) % PHASE_CYCLE);
      period_start = 2 * start + ((alignment_of_hypothesis(locked_hypothesis) - 2 * m) % n + 2 * n) % n;
      input_index = 0;
    endfunction

    function void lock_fell(longint cycle);
      if (state != CARRIER_FALL_DUE) begin
        error($sformatf("lock dropped without cause (state %s)", state.name()));
        return;
      end
      state = CARRIER_IDLE;
      swap_armed = 0;
      if (pause_request) resume_cycle = cycle + 32;
    endfunction

    function void hypothesis_changed(int hypothesis, longint cycle);
      if (!swap_armed || swap_switched || hypothesis != twin_of(locked_hypothesis)) begin
        error($sformatf("lock_hyp changed from %0d to %0d while locked", locked_hypothesis, hypothesis));
        return;
      end
      locked_hypothesis = hypothesis;
      hypothesis_change_cycle = cycle;
      pairs_since_change = 0;
    endfunction

    function void arm_swap(longint due);
      if (state != CARRIER_LOCKED || replay_rate != RATE_5_6) return;
      swap_armed = 1;
      swap_switched = 0;
      hypothesis_change_cycle = 0;
      due_cycle = due;
    endfunction

    // Replay pairs

    function pair_t expected_at(longint start, int index, int phase);
      pair_t pair;
      int rate = replay_rate;
      int position [2];
      int value [2];
      bit erase [2];
      position[0] = serial_x[rate][index];
      position[1] = serial_y[rate][index];
      pair.available = 1;
      for (int k = 0; k < 2; k++) begin
        value[k] = 0;
        erase[k] = 1;
        if (position[k] >= 0) begin
          longint serial = start + position[k];
          longint symbol = serial / 2;
          erase[k] = 0;
          if (symbol >= stream.size()) begin
            pair.available = 0;
          end else begin
            int derotated_i;
            int derotated_q;
            logic [7:0] stored = stream[symbol];
            if (macro_faulty(carrier) && (symbol - segment_start) % BUFFER_SYMBOLS == fault_address * 4 + fault_bit / 8) begin
              stored[fault_bit % 8] = 1'b1;
            end
            if (read_faulty(carrier) && (symbol - segment_start) % BUFFER_SYMBOLS == read_fault_address * 4 + read_fault_bit / 8) begin
              stored[read_fault_bit % 8] = 1'b1;
            end
            derotate(stored, phase, derotated_i, derotated_q);
            value[k] = (serial % 2 == 0) ? derotated_i : derotated_q;
          end
        end
      end
      pair.x = value[0];
      pair.y = value[1];
      pair.x_erase = erase[0];
      pair.y_erase = erase[1];
      return pair;
    endfunction

    function bit same(pair_t a, pair_t b);
      return a.available && a.x == b.x && a.y == b.y && a.x_erase == b.x_erase && a.y_erase == b.y_erase;
    endfunction

    function void advance();
      input_index++;
      if (input_index == PERIOD_INPUTS[replay_rate]) begin
        input_index = 0;
        period_start += period_bits[replay_rate];
      end
    endfunction

    function string show(pair_t pair);
      string x = pair.x_erase ? "erased" : $sformatf("%0d", pair.x);
      string y = pair.y_erase ? "erased" : $sformatf("%0d", pair.y);
      return {"(", x, ", ", y, ")"};
    endfunction

    function void pair_seen(pair_t seen, longint cycle);
      pair_t expected;
      if (!checking) return;
      if (state != CARRIER_LOCKED && state != CARRIER_FALL_DUE) begin
        error("pair offered while not locked");
        return;
      end
      if (candidate_restart.size() > 0) begin
        choose(seen);
        return;
      end
      if (resyncing) begin
        pending_pairs.push_back(seen);
        if (pending_pairs.size() >= 8) resync();
        return;
      end

      // twin swap in progress
      if (swap_armed) begin
        pair_t twin = expected_at(period_start, input_index, replay_phase ^ 2);
        expected = expected_at(period_start, input_index, replay_phase);
        if (hypothesis_change_cycle != 0) pairs_since_change++;
        if (!swap_switched) begin
          if (same(expected, seen) && (hypothesis_change_cycle == 0 || pairs_since_change <= 4)) begin
            pairs_checked++;
            advance();
            return;
          end
          if (!same(twin, seen)) begin
            error($sformatf("pair %0d during twin swap: saw %s, expected %s or the twin's %s",
                            pairs_checked, show(seen), show(expected), show(twin)));
            return;
          end
          if (hypothesis_change_cycle == 0) begin
            error("replay switched to the twin before lock_hyp changed");
            return;
          end
          swap_switched = 1;
        end
        if (!same(twin, seen)) begin
          error($sformatf("pair %0d after twin swap: saw %s, expected %s", pairs_checked, show(seen), show(twin)));
          return;
        end
        pairs_checked++;
        advance();
        if (pairs_since_change >= 16) begin
          replay_phase = replay_phase ^ 2;
          swap_armed = 0;
          note($sformatf("carrier %0d replays the twin %0d", carrier, locked_hypothesis));
        end
        return;
      end

      expected = expected_at(period_start, input_index, replay_phase);
      if (!expected.available) begin
        error($sformatf("pair %0d offered before its symbols were taken", pairs_checked));
        return;
      end
      if (same(expected, seen)) begin
        matched_recent.push_back(seen);
        if (matched_recent.size() > 2) void'(matched_recent.pop_front());
        pairs_checked++;
        advance();
        return;
      end
      if (backlog() >= BUFFER_SYMBOLS - 8) begin
        resyncing = 1;
        pending_pairs.delete();
        pending_pairs.push_back(seen);
        return;
      end
      error($sformatf("pair %0d (symbol %0d, %0d behind the writer): saw %s, expected %s",
                      pairs_checked, consumed() - segment_start, backlog(), show(seen), show(expected)));
    endfunction

    // Restarts that land while symbols flow

    // The landing window opens with the first symbol taken after byte 6 of the command's frame, before
    // its request can rise, and closes a few cycles after its status is back
    function void restart_in_traffic(longint due);
      stop(due);
      if (state != CARRIER_FALL_DUE) state = CARRIER_IDLE;
      restart_pending = 0;
      floating = 1;
      landing_first = stream.size();
      landing_last = -1;
      landing_mask = rate_mask_register[carrier];
      landing_hypothesis.delete();
      drop_candidates();
    endfunction

    function void drop_candidates();
      candidate_restart.delete();
      candidate_window.delete();
      candidate_window_end.delete();
      candidate_period.delete();
      candidate_input.delete();
    endfunction

    function bit landing_open();
      return floating && landing_last < 0;
    endfunction

    function void close_landing();
      if (landing_open()) landing_last = stream.size() - 1;
    endfunction

    // First window at which the reference bank, restarted on symbol restart, decides to lock: its index,
    // the hypothesis and the index of its last symbol; -1 if no such window has ended yet
    function int reference_lock(longint restart, output int hypothesis, output longint last_symbol);
      reference_bank probe = new();
      int counts [3][NUM_HYPOTHESES];
      int window = 0;
      hypothesis = -1;
      last_symbol = -1;
      probe.restart(landing_mask);
      for (longint k = restart; k < stream.size(); k++) begin
        int scores [NUM_HYPOTHESES];
        decision_t decision;
        if (!probe.push(stream[k][3], stream[k][7])) continue;
        counts[0] = counts[1];
        counts[1] = counts[2];
        counts[2] = probe.window_counts;
        window++;
        if (window < 3) continue;
        foreach (scores[h]) scores[h] = SCALE2[rate_of_hypothesis(h)] * (counts[0][h] + counts[1][h] + counts[2][h]);
        decision = decide(scores, landing_mask, lock_threshold, lock_margin);
        if (decision.locked) begin
          hypothesis = decision.best;
          last_symbol = k;
          return window - 1;
        end
      end
      return -1;
    endfunction

    // At the lock, a restart symbol of the landing window stays a candidate when its channel gives the
    // locked hypothesis and the lock came at most LOCK_DEADLINE cycles after the last symbol of its window
    // 2 or a later one. The replay then has to pick one of them, and the reference bank from that symbol
    // has to decide the same lock at the same window.
    function void land(int hypothesis, longint cycle);
      int matching = 0;
      int early = 0;
      if (landing_last < 0) begin
        error($sformatf("locked to %0d before the restart command's status was back", hypothesis));
        return;
      end
      for (longint restart = landing_first; restart <= landing_last; restart++) begin
        int window = -1;
        longint window_end = 0;
        longint last = restart + 3 * WINDOW_SYMBOLS - 1;
        if (landing_hypothesis[restart - landing_first] != hypothesis) continue;
        matching++;
        if (last >= stream.size() || take_cycle[last] >= cycle) early++;
        for (int w = 2; last < stream.size(); w++) begin
          longint latency = cycle - take_cycle[last];
          if (latency > 0 && latency <= LOCK_DEADLINE) begin
            window = w;
            window_end = take_cycle[last];
          end
          last += WINDOW_SYMBOLS;
        end
        if (window < 0) continue;
        segment_start = restart;
        locked_hypothesis = hypothesis;
        start_replay(restart + longint'(WINDOW_SYMBOLS) * (window - 2));
        candidate_restart.push_back(restart);
        candidate_window.push_back(window);
        candidate_window_end.push_back(window_end);
        candidate_period.push_back(period_start);
        candidate_input.push_back(input_index);
      end
      if (candidate_restart.size() == 0) begin
        error($sformatf("locked to %0d at cycle %0d, which no restart on symbols %0d to %0d explains (%0d give that hypothesis, %0d had not finished their third window)",
                        hypothesis, cycle, landing_first, landing_last, matching, early));
        floating = 0;
        state = CARRIER_IDLE;
        return;
      end

      state = CARRIER_LOCKED;
      expected_hypothesis = hypothesis;
      locked_hypothesis = hypothesis;
      lock_window = candidate_window[0];
      lock_cycle = cycle;
      locks++;
      period_start = candidate_period[0];
      input_index = candidate_input[0];
      pairs_at_lock = pairs_checked;
      bad_windows = 0;
      resyncing = 0;
      pending_pairs.delete();
      matched_recent.delete();
      note($sformatf("carrier %0d locked to %0d after a restart in traffic, %0d candidate restart symbols",
                     carrier, hypothesis, candidate_restart.size()));
      if (candidate_restart.size() == 1) settle(0);
    endfunction

    // Each replayed pair keeps the candidates that expect it
    function void choose(pair_t seen);
      int kept = 0;
      pair_t first_expected = expected_at(candidate_period[0], candidate_input[0], replay_phase);
      for (int k = 0; k < candidate_restart.size(); k++) begin
        if (same(expected_at(candidate_period[k], candidate_input[k], replay_phase), seen)) begin
          period_start = candidate_period[k];
          input_index = candidate_input[k];
          advance();
          candidate_restart[kept] = candidate_restart[k];
          candidate_window[kept] = candidate_window[k];
          candidate_window_end[kept] = candidate_window_end[k];
          candidate_period[kept] = period_start;
          candidate_input[kept] = input_index;
          kept++;
        end
      end
      if (kept == 0) begin
        error($sformatf("pair %0d after a restart in traffic (%0d since the lock): saw %s, expected %s from a restart on symbol %0d, and no other restart symbol from %0d to %0d gives it",
                        pairs_checked, pairs_checked - pairs_at_lock, show(seen), show(first_expected),
                        candidate_restart[0], landing_first, landing_last));
        drop_candidates();
        return;
      end
      while (candidate_restart.size() > kept) begin
        void'(candidate_restart.pop_back());
        void'(candidate_window.pop_back());
        void'(candidate_window_end.pop_back());
        void'(candidate_period.pop_back());
        void'(candidate_input.pop_back());
      end
      period_start = candidate_period[0];
      input_index = candidate_input[0];
      pairs_checked++;
      if (kept == 1) settle(0);
    endfunction

    // The restart symbol is known: the segment's windows are counted again from it
    function void settle(int k);
      longint restart = candidate_restart[k];
      landed_cycle = take_cycle[restart];
      segment_start = restart;
      segment_mask = landing_mask;
      lock_window = candidate_window[k];
      last_lock_window = lock_window;
      window_end_cycle = candidate_window_end[k];
      if (lock_cycle - window_end_cycle > lock_latency_worst) lock_latency_worst = int'(lock_cycle - window_end_cycle);
      period_start = candidate_period[k];
      input_index = candidate_input[k];
      floating = 0;
      drop_candidates();
      begin
        int decided;
        longint last_symbol;
        int window = reference_lock(restart, decided, last_symbol);
        if (window != lock_window || decided != locked_hypothesis) begin
          error($sformatf("the reference restarted on symbol %0d first locks to %0d at window %0d, the design to %0d at window %0d",
                          restart, decided, window, locked_hypothesis, lock_window));
        end
      end
      bank.restart(segment_mask);
      windows_done = 0;
      for (longint s = restart; s < stream.size(); s++) begin
        if (!bank.push(stream[s][3], stream[s][7])) continue;
        if (windows_done <= lock_window) begin
          recent[0] = recent[1];
          recent[1] = recent[2];
          recent[2] = bank.window_counts;
          windows_done++;
        end else begin
          window_end(take_cycle[s]);
        end
      end
      note($sformatf("carrier %0d: the restart landed on symbol %0d of %0d to %0d (cycle %0d), lock at window %0d, %0d cycles after its last symbol",
                     carrier, restart, landing_first, landing_last, take_cycle[restart], lock_window, lock_cycle - window_end_cycle));
    endfunction

    // After an overflow the replay restarts at the newest recorded window start
    function void resync();
      longint newest = segment_start + ((written() - segment_start) / WINDOW_SYMBOLS) * WINDOW_SYMBOLS;
      longint old_consumed = consumed();
      pair_t observed [$];
      for (int back = 0; back <= matched_recent.size(); back++) begin
        observed.delete();
        for (int k = matched_recent.size() - back; k < matched_recent.size(); k++) observed.push_back(matched_recent[k]);
        foreach (pending_pairs[k]) observed.push_back(pending_pairs[k]);
        // the record before the newest only if the newest is a few symbols old
        for (int age = 0; age < 2; age++) begin
          longint start = newest - age * WINDOW_SYMBOLS;
          bit match = 1;
          if (start <= old_consumed || (age == 1 && written() - newest > 64)) continue;
          start_replay(start);
          foreach (observed[k]) begin
            if (match && !same(expected_at(period_start, input_index, replay_phase), observed[k])) match = 0;
            advance();
          end
          if (match) begin
            overflow_seen = 1;
            overflows++;
            pairs_checked += pending_pairs.size();
            note($sformatf("carrier %0d: replay jumped to window start %0d after an overflow (%0d pairs back)",
                           carrier, start - segment_start, back));
            resyncing = 0;
            pending_pairs.delete();
            matched_recent.delete();
            return;
          end
        end
      end
      error($sformatf("pairs after pair %0d match neither the stream nor a recent window start (%0d behind the writer)",
                      pairs_checked, written() - old_consumed));
      resyncing = 0;
    endfunction
  endclass

endpackage
