// Self-checking top-level testbench of acq_top
`timescale 1ns / 1ps

module acq_tb;

  import acq_tb_pkg::*;

  localparam int NODE_ADDRESS = 'h51;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_NO_RESPONSE = 3;
  localparam int STATUS_UNKNOWN = 4;
  localparam int NO_STATUS = -1;
  localparam string CASES_FILE = "tests/cases/reference_cases.hex";
  localparam int CASES_WORDS = 32768;

  // Ports

  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic [3:0] sym_i [NUM_CARRIERS];
  logic [3:0] sym_q [NUM_CARRIERS];
  logic sym_valid [NUM_CARRIERS];
  logic [3:0] vit_x [NUM_CARRIERS];
  logic [3:0] vit_y [NUM_CARRIERS];
  logic vit_x_erase [NUM_CARRIERS];
  logic vit_y_erase [NUM_CARRIERS];
  logic vit_valid [NUM_CARRIERS];
  logic vit_ready [NUM_CARRIERS];
  logic [6:0] lock_hyp [NUM_CARRIERS];
  logic lock_locked [NUM_CARRIERS];
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [19:0] scan_in;
  logic [19:0] scan_out;
  logic scan_en;
  logic test_mode;

  acq_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .sym0_i(sym_i[0]),
    .sym0_q(sym_q[0]),
    .sym0_valid(sym_valid[0]),
    .sym1_i(sym_i[1]),
    .sym1_q(sym_q[1]),
    .sym1_valid(sym_valid[1]),
    .sym2_i(sym_i[2]),
    .sym2_q(sym_q[2]),
    .sym2_valid(sym_valid[2]),
    .sym3_i(sym_i[3]),
    .sym3_q(sym_q[3]),
    .sym3_valid(sym_valid[3]),
    .vit0_x(vit_x[0]),
    .vit0_y(vit_y[0]),
    .vit0_x_erase(vit_x_erase[0]),
    .vit0_y_erase(vit_y_erase[0]),
    .vit0_valid(vit_valid[0]),
    .vit0_ready(vit_ready[0]),
    .vit1_x(vit_x[1]),
    .vit1_y(vit_y[1]),
    .vit1_x_erase(vit_x_erase[1]),
    .vit1_y_erase(vit_y_erase[1]),
    .vit1_valid(vit_valid[1]),
    .vit1_ready(vit_ready[1]),
    .vit2_x(vit_x[2]),
    .vit2_y(vit_y[2]),
    .vit2_x_erase(vit_x_erase[2]),
    .vit2_y_erase(vit_y_erase[2]),
    .vit2_valid(vit_valid[2]),
    .vit2_ready(vit_ready[2]),
    .vit3_x(vit_x[3]),
    .vit3_y(vit_y[3]),
    .vit3_x_erase(vit_x_erase[3]),
    .vit3_y_erase(vit_y_erase[3]),
    .vit3_valid(vit_valid[3]),
    .vit3_ready(vit_ready[3]),
    .lock0_hyp(lock_hyp[0]),
    .lock0_locked(lock_locked[0]),
    .lock1_hyp(lock_hyp[1]),
    .lock1_locked(lock_locked[1]),
    .lock2_hyp(lock_hyp[2]),
    .lock2_locked(lock_locked[2]),
    .lock3_hyp(lock_hyp[3]),
    .lock3_locked(lock_locked[3]),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Run settings

  string test_name;
  int seed;
  real period_ns;
  real ring_phase_ns;
  longint watchdog_cycles;
  random_source bench_random;
  int sweeps_running;
  int decision_owner;

  // Per carrier stimulus and models
  transmitter tx [NUM_CARRIERS];
  carrier_model model [NUM_CARRIERS];
  bit source_on [NUM_CARRIERS];
  int source_numerator [NUM_CARRIERS];
  int source_denominator [NUM_CARRIERS];
  int source_accumulator [NUM_CARRIERS];
  int locked_numerator [NUM_CARRIERS];
  int locked_denominator [NUM_CARRIERS];
  bit source_random [NUM_CARRIERS];
  int ready_low_per_million [NUM_CARRIERS];
  int ready_period [NUM_CARRIERS];
  int channel_change_rotation [NUM_CARRIERS];
  bit channel_change_conjugate [NUM_CARRIERS];
  bit channel_change_due [NUM_CARRIERS];
  int forced_expectation [NUM_CARRIERS];
  bit slow_tail [NUM_CARRIERS];
  int source_budget [NUM_CARRIERS];
  longint aim_cycle [NUM_CARRIERS];
  bit aim_hold [NUM_CARRIERS];
  longint landing_latency;
  localparam int SLOW_TAIL_SYMBOLS = 16;
  localparam int SLOW_TAIL_SPACING = 32;

  // Output monitor state
  bit previous_valid [NUM_CARRIERS];
  bit previous_ready [NUM_CARRIERS];
  logic [9:0] previous_pair [NUM_CARRIERS];
  bit previous_locked [NUM_CARRIERS];
  int previous_hypothesis [NUM_CARRIERS];
  longint throughput_cycles [NUM_CARRIERS];
  longint throughput_pairs [NUM_CARRIERS];
  bit held_for_bist;

  // Reset state
  int core_edges_since_release;
  int core_reset_edges;
  bit core_reset_acted;
  int ring_edges_since_release;
  int ring_reset_edges;
  bit ring_reset_acted;
  longint ring_cycle;
  longint ring_released_at;

  // Clocks

  initial begin
    clk_core = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_ring = 1'b0;
    wait (ring_phase_ns > 0.0);
    #(ring_phase_ns);
    forever begin
      #20.0;
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      core_edges_since_release = 0;
      core_reset_edges++;
      if (core_reset_edges >= 2) core_reset_acted = 1;
    end else if (core_edges_since_release < 1000) begin
      core_edges_since_release++;
    end
  end

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (!rst_ring_n) begin
      ring_edges_since_release = 0;
      ring_reset_edges++;
      if (ring_reset_edges >= 2) ring_reset_acted = 1;
    end else if (ring_edges_since_release < 1000) begin
      ring_edges_since_release++;
    end
  end

  function automatic bit core_in_reset();
    return !rst_core_n || core_edges_since_release < 2;
  endfunction

  // A symbol driven now is sampled at the next edge; the core takes it from the third edge after release
  function automatic bit core_takes_next();
    return core_reset_acted && rst_core_n && core_edges_since_release + 1 >= 3;
  endfunction

  // Carrier outputs and inputs, once a cycle

  always @(negedge clk_core) begin
    if (period_ns > 0.0) begin
      for (int c = 0; c < NUM_CARRIERS; c++) carrier_cycle(c);
    end
  end

  function automatic void carrier_cycle(int c);
    bit locked = lock_locked[c];
    int hypothesis = int'(lock_hyp[c]);
    bit valid = vit_valid[c];
    logic [9:0] pair_bits = {vit_x_erase[c], vit_y_erase[c], vit_y[c], vit_x[c]};
    bit ready;
    bit transfer;

    // known control outputs once reset has acted
    if (core_reset_acted) begin
      if ($isunknown({lock_locked[c], lock_hyp[c], vit_valid[c]})) begin
        fail($sformatf("carrier %0d: lock or valid output unknown", c));
      end
      if (vit_valid[c] === 1'b1 && $isunknown(pair_bits)) fail($sformatf("carrier %0d: pair unknown while valid", c));
    end

    // a core reset clears the replay, its output pair included
    if (core_reset_acted && core_in_reset()) begin
      if (locked || valid || hypothesis != 0 || pair_bits != 0) begin
        fail($sformatf("carrier %0d: locked %0d, valid %0d, hypothesis %0d, pair %h in core reset", c, locked, valid,
                       hypothesis, pair_bits));
      end
    end else if (core_reset_acted) begin
      monitor_lock(c, locked, hypothesis);
      if (valid && !locked) model[c].error("vit_valid high while not locked");
      if (held_for_bist && (valid || locked)) model[c].error("valid or locked high while held for BIST");
      if (previous_valid[c] && !previous_ready[c] && locked && previous_locked[c]) begin
        if (!valid || pair_bits != previous_pair[c]) model[c].error("offered pair not held while ready was low");
      end
      model[c].tick(core_cycle);
    end

    // ready for the next edge, and the pair that moves at it
    if (ready_period[c] > 0) begin
      ready = (core_cycle % ready_period[c]) != 0;
    end else begin
      ready = !bench_random.chance(ready_low_per_million[c]);
    end
    vit_ready[c] = ready;
    transfer = core_reset_acted && valid && ready && !core_in_reset();
    if (transfer) begin
      pair_t seen;
      seen.x = signed_value(vit_x[c]);
      seen.y = signed_value(vit_y[c]);
      seen.x_erase = vit_x_erase[c];
      seen.y_erase = vit_y_erase[c];
      seen.available = 1;
      model[c].pair_seen(seen, core_cycle + 1);
    end
    count_throughput(c, locked, ready, transfer);

    previous_valid[c] = valid;
    previous_ready[c] = ready;
    previous_pair[c] = pair_bits;
    previous_locked[c] = locked;
    previous_hypothesis[c] = hypothesis;

    drive_symbol(c);
  endfunction

  function automatic void monitor_lock(int c, bit locked, int hypothesis);
    if (!locked && hypothesis != 0) begin
      model[c].error($sformatf("lock_hyp %0d while not locked", hypothesis));
    end
    if (locked && !previous_locked[c]) begin
      model[c].lock_rose(hypothesis, core_cycle);
    end else if (!locked && previous_locked[c]) begin
      model[c].lock_fell(core_cycle);
    end else if (locked && hypothesis != previous_hypothesis[c]) begin
      model[c].hypothesis_changed(hypothesis, core_cycle);
    end
  endfunction

  // Pairs per cycle while ready and well behind the writer, from the first pair of a lock
  function automatic void count_throughput(int c, bit locked, bit ready, bit transfer);
    carrier_model m = model[c];
    if (!locked || !ready || m.state != CARRIER_LOCKED || m.resyncing) return;
    if (m.pairs_checked <= m.pairs_at_lock || m.backlog() < 64) return;
    throughput_cycles[c]++;
    if (transfer) throughput_pairs[c]++;
  endfunction

  function automatic bit source_fires(int c);
    int numerator = source_numerator[c];
    int denominator = source_denominator[c];

    // the last symbols of a window that may decide come slowly, so a decision taken early shows
    if (slow_tail[c] && model[c].state == CARRIER_SEARCH && model[c].windows_done >= 2 &&
        model[c].bank.window_symbols >= WINDOW_SYMBOLS - SLOW_TAIL_SYMBOLS) begin
      return core_cycle % SLOW_TAIL_SPACING == 0;
    end
    if (model[c].state == CARRIER_LOCKED && locked_denominator[c] > 0) begin
      numerator = locked_numerator[c];
      denominator = locked_denominator[c];
    end
    if (denominator == 0) return 0;
    if (source_random[c]) return bench_random.below(denominator) < numerator;
    source_accumulator[c] += numerator;
    if (source_accumulator[c] < denominator) return 0;
    source_accumulator[c] -= denominator;
    return 1;
  endfunction

  function automatic void drive_symbol(int c);
    carrier_model m = model[c];
    bit send;
    bit landing = 0;
    logic [7:0] symbol;

    // after a loss of lock the bench stops the carrier until the restart is done
    if (m.pause_request && m.state == CARRIER_IDLE && m.resume_cycle >= 0 && core_cycle >= m.resume_cycle) begin
      m.pause_request = 0;
      m.restart_pending = 1;
    end

    // an aimed restart makes the symbol taken in aim_cycle the first of window 0, or the next one if no
    // symbol is taken then; a held carrier sends nothing before it
    if (aim_cycle[c] >= 0 && core_cycle + 1 >= aim_cycle[c]) begin
      landing = aim_hold[c];
      aim_cycle[c] = -1;
      aim_hold[c] = 0;
      m.state = CARRIER_IDLE;
      m.restart_pending = 1;
    end

    send = source_on[c] && !aim_hold[c] && !m.pause_request && source_budget[c] != 0 && (landing || source_fires(c));
    if (send && source_budget[c] > 0) source_budget[c]--;
    if (!send) begin
      logic [7:0] noise = bench_random.next();
      sym_valid[c] = 1'b0;
      sym_i[c] = noise[3:0];
      sym_q[c] = noise[7:4];
      return;
    end

    symbol = tx[c].next_symbol();
    sym_valid[c] = 1'b1;
    sym_i[c] = symbol[3:0];
    sym_q[c] = symbol[7:4];
    if (!core_takes_next()) return;

    // expected hypothesis from the channel, unless the test gives one or none (-2)
    if (m.restart_pending) begin
      m.expected_from_channel = forced_expectation[c] == -2 ? -1 : forced_expectation[c];
      if (forced_expectation[c] == -1) m.expected_from_channel = tx[c].expected_hypothesis(tx[c].symbols_sent - 1);
    end
    m.take(symbol, core_cycle + 1, m.landing_open() ? tx[c].expected_hypothesis(tx[c].symbols_sent - 1) : -1);

    // a new channel from the next window on
    if (channel_change_due[c] && m.bank.window_symbols == 0 && m.state == CARRIER_LOCKED) begin
      tx[c].set_channel(channel_change_rotation[c], channel_change_conjugate[c]);
      channel_change_due[c] = 0;
      note($sformatf("carrier %0d: channel now rotation %0d, conjugate %0d", c, tx[c].rotation, tx[c].conjugate));
    end
  endfunction

  // Ring driver and monitor

  typedef struct packed {
    logic frame;
    logic [7:0] data;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  int ring_queue_tag [$];
  ring_byte_t ring_history [8];
  int ring_history_tag [8];
  bit ring_history_dropped [8];
  bit ring_idle_random;
  int next_tag;
  longint ring_tag_edge [int];
  int ring_status_of [int];
  logic [31:0] ring_value_of [int];
  bit ring_cut_of [int];

  // input-side frame being tracked
  bit frame_active;
  int frame_position;
  int frame_tag;
  logic [7:0] frame_command;
  logic [7:0] frame_node;
  logic [31:0] frame_value;
  longint ring_bytes_checked;

  always @(negedge clk_ring) begin
    if (period_ns > 0.0) begin
      ring_monitor();
      ring_drive();
    end
  end

  function automatic void frame_lost();
    if (frame_active && frame_tag > 0) ring_cut_of[frame_tag] = 1;
    frame_active = 0;
  endfunction

  function automatic void ring_monitor();
    int slot = int'((ring_cycle + 6) % 8);
    ring_byte_t expected = ring_history[slot];
    ring_byte_t seen = {ring_out_frame, ring_out_data};

    if (ring_reset_acted && $isunknown({ring_out_frame, ring_out_data})) fail("ring output unknown");
    if (!ring_reset_acted) return;

    if (!rst_ring_n) begin
      if (seen != '0) fail($sformatf("ring output %h in ring reset", seen));
      foreach (ring_history_dropped[k]) ring_history_dropped[k] = 1;
      frame_lost();
      return;
    end
    if (ring_history_dropped[slot]) begin
      if (seen != '0) fail($sformatf("ring output %h for a byte dropped in ring reset", seen));
      frame_lost();
      return;
    end
    ring_bytes_checked++;

    // frame position of the byte now at the output
    if (expected.frame) begin
      frame_lost();
      frame_active = 1;
      frame_position = 0;
      frame_tag = ring_history_tag[slot];
      frame_command = expected.data;
      frame_value = '0;
    end else if (frame_active) begin
      frame_position++;
    end
    if (frame_active && frame_position == 1) frame_node = expected.data;

    if (frame_active && frame_position >= 15 && (frame_command == 1 || frame_command == 2) && frame_node == NODE_ADDRESS) begin
      if (seen.frame) fail("ring_out_frame high in a reply byte");
      if (frame_position < 19) begin
        frame_value[8 * (frame_position - 15) +: 8] = seen.data;
      end else begin
        if (frame_tag > 0) begin
          ring_status_of[frame_tag] = int'(seen.data);
          ring_value_of[frame_tag] = frame_value;
        end
        frame_active = 0;
      end
      return;
    end
    if (frame_active && frame_position >= 19) frame_active = 0;
    if (seen != expected) begin
      fail($sformatf("ring byte not forwarded: out %h, expected %h (frame byte %0d)", seen, expected,
                     frame_active ? frame_position : -1));
    end
  endfunction

  function automatic void ring_drive();
    int slot = int'(ring_cycle % 8);
    ring_byte_t next_byte = '0;
    int tag = 0;
    bit settled = ring_reset_acted && rst_ring_n && (test_mode || ring_edges_since_release >= 4);

    if (!settled) begin
      ring_history_dropped[slot] = 1;
    end else begin
      ring_history_dropped[slot] = 0;
      if (ring_queue.size() > 0) begin
        next_byte = ring_queue.pop_front();
        tag = ring_queue_tag.pop_front();
        if (tag > 0) ring_tag_edge[tag] = ring_cycle + 1;
      end else if (ring_idle_random) begin
        next_byte.data = bench_random.next();
      end
    end
    ring_history[slot] = next_byte;
    ring_history_tag[slot] = tag;
    ring_in_frame = next_byte.frame;
    ring_in_data = next_byte.data;
  endfunction

  // Queue one frame, cut to length bytes, and idle bytes after it
  task automatic ring_frame(input int command, input int node, input int register_address, input logic [31:0] data,
                            input int idle_after, input int length, output int tag);
    logic [7:0] bytes [20];
    bit addressed = (command == 1 || command == 2) && node == NODE_ADDRESS;
    for (int k = 0; k < 20; k++) bytes[k] = bench_random.next();
    bytes[0] = command;
    bytes[1] = node;
    bytes[2] = register_address;
    for (int k = 0; k < 4; k++) bytes[3 + k] = data[8 * k +: 8];
    if (addressed) bytes[19] = 8'h00;
    next_tag++;
    tag = next_tag;
    @(posedge clk_ring);
    for (int k = 0; k < length; k++) begin
      ring_queue.push_back({k == 0, bytes[k]});
      ring_queue_tag.push_back(k == 0 ? tag : 0);
    end
    for (int k = 0; k < idle_after; k++) begin
      ring_queue.push_back({1'b0, 8'(bench_random.next())});
      ring_queue_tag.push_back(0);
    end
  endtask

  task automatic ring_wait(input int tag, output int status, output logic [31:0] value);
    longint limit = ring_cycle + 40 + ring_queue.size();
    status = NO_STATUS;
    value = '0;
    while (ring_cycle < limit) begin
      @(posedge clk_ring);
      if (ring_status_of.exists(tag)) begin
        status = ring_status_of[tag];
        value = ring_value_of[tag];
        return;
      end
      if (ring_cut_of.exists(tag)) return;
    end
    fail($sformatf("ring frame %0d got no reply", tag));
  endtask

  function automatic logic [31:0] register_width_mask(int register_address);
    case (register_address)
      REG_LOCK_THRESHOLD, REG_LOCK_MARGIN, REG_LOSS_THRESHOLD: return 32'h0000_0FFF;
      REG_LOSS_WINDOWS: return 32'h0000_0007;
      default: return 32'h0000_001F;
    endcase
  endfunction

  function automatic bit is_writable(int register_address);
    return (register_address >= REG_LOCK_THRESHOLD && register_address <= REG_COMMAND) ||
           (register_address >= REG_RATE_MASK && register_address < REG_RATE_MASK + NUM_CARRIERS);
  endfunction

  function automatic void register_written(int register_address, logic [31:0] value);
    logic [31:0] kept = value & register_width_mask(register_address);
    case (register_address)
      REG_LOCK_THRESHOLD: lock_threshold = int'(kept);
      REG_LOCK_MARGIN: lock_margin = int'(kept);
      REG_LOSS_THRESHOLD: loss_threshold = int'(kept);
      REG_LOSS_WINDOWS: loss_windows = int'(kept);
      default: begin
        if (register_address >= REG_RATE_MASK && register_address < REG_RATE_MASK + NUM_CARRIERS) begin
          rate_mask_register[register_address - REG_RATE_MASK] = int'(kept);
        end
      end
    endcase
  endfunction

  task automatic ring_write(input int register_address, input logic [31:0] value, input int expected_status = STATUS_DONE);
    int tag;
    int status;
    logic [31:0] reply;
    ring_frame(1, NODE_ADDRESS, register_address, value, 0, 20, tag);
    ring_wait(tag, status, reply);
    if (status != expected_status) begin
      fail($sformatf("write of %h to register %h: status %0d, expected %0d", value, register_address, status, expected_status));
    end
    if (status == STATUS_DONE) register_written(register_address, value);
  endtask

  task automatic ring_read(input int register_address, output logic [31:0] value, input int expected_status = STATUS_DONE);
    int tag;
    int status;
    ring_frame(2, NODE_ADDRESS, register_address, bench_random.next(), 0, 20, tag);
    ring_wait(tag, status, value);
    if (status != expected_status) begin
      fail($sformatf("read of register %h: status %0d, expected %0d", register_address, status, expected_status));
    end
    if (status != STATUS_DONE && status != NO_STATUS && value != 0) begin
      fail($sformatf("read of register %h with status %0d gave data %h", register_address, status, value));
    end
  endtask

  task automatic expect_register(int register_address, logic [31:0] expected);
    logic [31:0] value;
    ring_read(register_address, value);
    if (value != expected) fail($sformatf("register %h reads %h, expected %h", register_address, value, expected));
  endtask

  function automatic logic [31:0] register_expected(int register_address);
    case (register_address)
      REG_ID: return ID_VALUE;
      REG_LOCK_THRESHOLD: return lock_threshold;
      REG_LOCK_MARGIN: return lock_margin;
      REG_LOSS_THRESHOLD: return loss_threshold;
      REG_LOSS_WINDOWS: return loss_windows;
      REG_COMMAND: return 0;
      default: return rate_mask_register[register_address - REG_RATE_MASK];
    endcase
  endfunction

  // CARRIER_STATUS against the model, where nothing changed while the frame was on the ring
  task automatic check_carrier_status(int c);
    carrier_state_t state_before = model[c].state;
    int windows_before = model[c].windows_done;
    int overflows_before = model[c].overflows;
    bit overflow_near = model[c].backlog() >= BUFFER_SYMBOLS - 64;
    bit locked_since_reset = model[c].locks != model[c].locks_at_core_reset;
    logic [31:0] value;
    ring_read(REG_CARRIER_STATUS + c, value);
    if (model[c].state != state_before || model[c].overflows != overflows_before || model[c].resyncing) return;
    overflow_near |= model[c].backlog() >= BUFFER_SYMBOLS - 64;
    if (value[4] != held_for_bist) model[c].error($sformatf("CARRIER_STATUS %h: held bit, expected %0d", value, held_for_bist));
    if (value[3]) model[c].error($sformatf("CARRIER_STATUS %h: bank overrun", value));
    if (value[1] && !locked_since_reset) begin
      model[c].error($sformatf("CARRIER_STATUS %h: conjugation bit set with no lock since the core reset", value));
    end
    if (value[0] != (state_before == CARRIER_LOCKED)) begin
      model[c].error($sformatf("CARRIER_STATUS %h: locked bit, model state %s", value, state_before.name()));
    end
    if (state_before == CARRIER_LOCKED) begin
      if (int'(value[14:8]) != model[c].locked_hypothesis) model[c].error($sformatf("CARRIER_STATUS %h: hypothesis", value));
      if (value[1] != (model[c].replay_rate == RATE_5_6) && model[c].locked_hypothesis < 2 * NUM_OFFSETS) begin
        model[c].error($sformatf("CARRIER_STATUS %h: conjugation bit", value));
      end
      if (value[2] != model[c].overflow_seen && !overflow_near) begin
        model[c].error($sformatf("CARRIER_STATUS %h: overflow bit", value));
      end
      if (value[17:16] != 3) model[c].error($sformatf("CARRIER_STATUS %h: valid windows", value));
    end else if (state_before == CARRIER_SEARCH && model[c].windows_done == windows_before) begin
      int windows = windows_before > 3 ? 3 : windows_before;
      if (int'(value[17:16]) != windows) begin
        model[c].error($sformatf("CARRIER_STATUS %h: valid windows, expected %0d", value, windows));
      end
      if (value[2]) model[c].error($sformatf("CARRIER_STATUS %h: overflow bit while searching", value));
    end
  endtask

  // Stuck-at-1 bits that the SRAM models plant in every macro whose instance path holds NAME: from
  // +sram_fault=NAME:ADDRESS:BIT on both ports, and from +sram_read_fault=NAME:ADDRESS:BIT on port 1
  task automatic read_setting(input string plusarg, input string label, output bit [NUM_MACROS-1:0] macros,
                              output int address, output int bit_index);
    string fault;
    string name;
    int separator [2];
    int found = 0;
    macros = '0;
    address = 0;
    bit_index = 0;
    if (!$value$plusargs(plusarg, fault)) return;
    for (int k = 0; k < fault.len(); k++) begin
      if (fault[k] == ":" && found < 2) separator[found++] = k;
    end
    if (found != 2 || separator[0] == 0) begin
      fail($sformatf("cannot read +%s=%s", label, fault));
      return;
    end
    name = fault.substr(0, separator[0] - 1);
    address = fault.substr(separator[0] + 1, separator[1] - 1).atoi();
    bit_index = fault.substr(separator[1] + 1, fault.len() - 1).atoi();
    for (int m = 0; m < NUM_MACROS; m++) begin
      string path = m < NUM_CARRIERS ? $sformatf("acq_tb.dut.u_replay%0d.u_collar.g_sram.u_sram.u_macro", m)
                                     : $sformatf("acq_tb.dut.u_score%0d.u_collar.g_sram.u_sram.u_macro", m - NUM_CARRIERS);
      for (int k = 0; k + name.len() <= path.len(); k++) begin
        if (path.substr(k, k + name.len() - 1) == name) macros[m] = 1'b1;
      end
    end
    if (macros == '0) fail($sformatf("+%s=%s names no macro", label, fault));
    note($sformatf("%s planted in macros %b, address %0d, bit %0d", label, macros, address, bit_index));
  endtask

  task automatic read_fault();
    read_setting("sram_fault=%s", "sram_fault", fault_macros, fault_address, fault_bit);
    read_setting("sram_read_fault=%s", "sram_read_fault", read_fault_macros, read_fault_address, read_fault_bit);

    // a read fault in a score word in use would change decisions, which the model does not follow
    for (int m = NUM_CARRIERS; m < NUM_MACROS; m++) begin
      if (read_faulty(m) && read_fault_address % 128 < NUM_HYPOTHESES && read_fault_bit < 20) begin
        fail($sformatf("+sram_read_fault hits score word %0d, which is in use", read_fault_address));
      end
    end
  endtask

  initial begin
    test_name = "";
    seed = 1;
    period_ns = 0.0;
    ring_phase_ns = 0.0;
    core_cycle = 0;
    failures = 0;
    watchdog_cycles = 200_000;
    held_for_bist = 0;
    core_edges_since_release = 0;
    core_reset_edges = 0;
    core_reset_acted = 0;
    ring_edges_since_release = 0;
    ring_reset_edges = 0;
    ring_reset_acted = 0;
    ring_cycle = 0;
    ring_released_at = 0;
    ring_idle_random = 1;
    next_tag = 0;
    frame_active = 0;
    frame_position = 0;
    frame_tag = 0;
    frame_command = '0;
    frame_node = '0;
    frame_value = '0;
    ring_bytes_checked = 0;
    landing_latency = -1;
    foreach (ring_history[k]) begin
      ring_history[k] = '0;
      ring_history_tag[k] = 0;
      ring_history_dropped[k] = 1;
    end
    reset_registers();
    build_tables();

    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    ring_in_data = '0;
    ring_in_frame = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    bench_random = new(seed * 7919 + 17);
    ring_phase_ns = 1.0 + bench_random.below(3800) / 100.0;

    for (int c = 0; c < NUM_CARRIERS; c++) begin
      tx[c] = new(seed * 1000 + c);
      model[c] = new(c);
      source_on[c] = 0;
      source_numerator[c] = 1;
      source_denominator[c] = 1;
      source_accumulator[c] = 0;
      locked_numerator[c] = 0;
      locked_denominator[c] = 0;
      source_random[c] = 0;
      ready_low_per_million[c] = 0;
      ready_period[c] = 0;
      channel_change_due[c] = 0;
      channel_change_rotation[c] = 0;
      channel_change_conjugate[c] = 0;
      forced_expectation[c] = -1;
      slow_tail[c] = 0;
      source_budget[c] = -1;
      aim_cycle[c] = -1;
      aim_hold[c] = 0;
      previous_valid[c] = 0;
      previous_ready[c] = 0;
      previous_pair[c] = '0;
      previous_locked[c] = 0;
      previous_hypothesis[c] = 0;
      throughput_cycles[c] = 0;
      throughput_pairs[c] = 0;
      sym_valid[c] = 1'b0;
      sym_i[c] = '0;
      sym_q[c] = '0;
      vit_ready[c] = 1'b0;
    end

    $display("test %s, seed %0d, core period %0.3f ns, ring phase %0.2f ns", test_name, seed, period_ns, ring_phase_ns);
    read_fault();

    case (test_name)
      "workload": test_workload();
      "acquire": test_acquire();
      "margin": test_margin();
      "restart": test_restart();
      "follow": test_follow();
      "bist": test_bist();
      "ring": test_ring();
      "backlog": test_backlog();
      "resets": test_resets();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    wait (period_ns > 0.0);
    forever begin
      @(posedge clk_core);
      if (core_cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
        finish_run();
      end
      if (failures > FAILURE_LIMIT) finish_run();
    end
  end

  task automatic finish_run();
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      $display("carrier %0d: %0d locks, %0d pairs checked, %0d overflows, %0d symbols, worst lock latency %0d",
               c, model[c].locks, model[c].pairs_checked, model[c].overflows, model[c].stream.size(),
               model[c].lock_latency_worst);
    end
    $display("ring: %0d bytes checked", ring_bytes_checked);
    $display("cycles %0d", core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks", failures);
    end
    $finish;
  endtask

  // Building blocks of the tests

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Both resets start high and fall after a few edges of their clocks. A reset that is low from time
  // zero never gives the asynchronous reset of a gated flop an edge in simulation, while its gated
  // clock does not run, so such a flop would keep its starting value.
  task automatic power_up();
    wait_cycles(4);
    while (ring_cycle < 3) @(posedge clk_ring);
    @(posedge clk_core);
    #3.0;
    core_reset_begin();
    rst_ring_n = 1'b0;
    while (ring_reset_edges < 3) @(posedge clk_ring);
    wait_cycles(2);
    #3.0;
    rst_core_n = 1'b1;
    @(posedge clk_ring);
    #5.0;
    rst_ring_n = 1'b1;
    while (ring_edges_since_release < 6) @(posedge clk_ring);
    wait_cycles(2);
  endtask

  // Both resets fall before the first clock edge, so no edge acts on the starting state before the reset
  // does. A flop that the reset misses then keeps its starting value, which the reset values read later
  // can show.
  task automatic power_up_at_start();
    #1.0;
    core_reset_begin();
    rst_ring_n = 1'b0;
    while (ring_reset_edges < 3) @(posedge clk_ring);
    wait_cycles(2);
    #3.0;
    rst_core_n = 1'b1;
    @(posedge clk_ring);
    #5.0;
    rst_ring_n = 1'b1;
    while (ring_edges_since_release < 6) @(posedge clk_ring);
    wait_cycles(2);
  endtask

  // A new stream with a random alignment; the carrier restarts at its first symbol
  task automatic configure_carrier(int c, int rate, int rotation, bit conjugate, int error_per_million = 0);
    int lead = bench_random.below(period_bits[rate]);
    tx[c].configure(rate, rotation, conjugate, lead, error_per_million);
    note($sformatf("carrier %0d: rate %0d, rotation %0d, conjugate %0d, lead %0d, error %0d ppm",
                   c, rate, rotation, conjugate, lead, error_per_million));
  endtask

  task automatic set_source(int c, int numerator, int denominator, bit random_gaps = 0);
    source_numerator[c] = numerator;
    source_denominator[c] = denominator;
    source_random[c] = random_gaps;
    source_accumulator[c] = 0;
  endtask

  task automatic set_locked_source(int c, int numerator, int denominator);
    locked_numerator[c] = numerator;
    locked_denominator[c] = denominator;
  endtask

  task automatic wait_locked(int carriers, int limit_cycles);
    longint limit = core_cycle + limit_cycles;
    bit all;
    do begin
      @(posedge clk_core);
      all = 1;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (carriers[c] && model[c].state != CARRIER_LOCKED) all = 0;
      end
    end while (!all && core_cycle < limit);
    if (!all) fail($sformatf("carriers %b not all locked within %0d cycles", carriers, limit_cycles));
  endtask

  task automatic pause_sources(int carriers);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carriers[c]) source_on[c] = 0;
    end
    wait_cycles(16);
  endtask

  task automatic resume_sources(int carriers);
    @(posedge clk_core);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carriers[c]) begin
        source_accumulator[c] = 0;
        source_on[c] = 1;
      end
    end
  endtask

  // Restart command with the carriers' symbols stopped, so the next symbol starts window 0
  task automatic restart_carriers(int carriers);
    pause_sources(carriers);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carriers[c]) model[c].stop(core_cycle + 400);
    end
    ring_write(REG_COMMAND, carriers);
    wait_cycles(48);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carriers[c]) begin
        if (lock_locked[c]) model[c].error("still locked after a restart command");
        model[c].state = CARRIER_IDLE;
        model[c].restart_pending = 1;
      end
    end
  endtask

  task automatic check_all_status();
    for (int c = 0; c < NUM_CARRIERS; c++) check_carrier_status(c);
  endtask

  // Restart command with the carriers' symbols flowing. The bench cannot tell which symbol it lands on,
  // only that it is taken after byte 6 of the frame and before the status comes back. Returns the cycle
  // of the edge that takes byte 7, at which the node raises its request.
  task automatic restart_in_traffic(int carriers, output longint request_cycle);
    int tag;
    int status;
    logic [31:0] value;
    ring_frame(1, NODE_ADDRESS, REG_COMMAND, carriers, 0, 20, tag);
    wait_frame_byte(tag, 6);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carriers[c]) model[c].restart_in_traffic(core_cycle + 400);
    end
    wait_frame_byte(tag, 7);
    request_cycle = core_cycle;
    ring_wait(tag, status, value);
    if (status != STATUS_DONE) fail($sformatf("restart command in traffic: status %0d", status));
    wait_cycles(8);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carriers[c]) model[c].close_landing();
    end
  endtask

  // One more lock on each carrier than it had, and pairs checked from each
  task automatic wait_next_lock(int carriers, int locks_before [NUM_CARRIERS], int pairs, int limit_cycles);
    longint limit = core_cycle + limit_cycles;
    bit all;
    do begin
      @(posedge clk_core);
      all = 1;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (carriers[c] && (model[c].locks <= locks_before[c] || model[c].state != CARRIER_LOCKED ||
                            model[c].floating || model[c].pairs_checked < model[c].pairs_at_lock + pairs)) begin
          all = 0;
        end
      end
    end while (!all && core_cycle < limit);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (!carriers[c]) continue;
      if (model[c].locks <= locks_before[c] || model[c].state != CARRIER_LOCKED) begin
        model[c].error($sformatf("no lock within %0d cycles", limit_cycles));
      end else if (model[c].floating) begin
        model[c].error("the replay did not single out one restart symbol");
      end else if (model[c].pairs_checked < model[c].pairs_at_lock + pairs) begin
        model[c].error($sformatf("%0d pairs checked since the lock, expected %0d", model[c].pairs_checked - model[c].pairs_at_lock, pairs));
      end
    end
  endtask

  // Swap every carrier; only those locked at rate 5/6 may follow
  task automatic swap_carriers(int carriers);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carriers[c]) model[c].arm_swap(core_cycle + 600);
    end
    ring_write(REG_COMMAND, carriers << 4);
  endtask

  task automatic wait_swaps();
    longint limit = core_cycle + 2000;
    bit busy;
    do begin
      @(posedge clk_core);
      busy = 0;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (model[c].swap_armed && model[c].checking) busy = 1;
      end
    end while (busy && core_cycle < limit);
    if (busy) fail("twin swaps not finished");
  endtask

  // Reference cross-check against the model's cases

  task automatic check_reference_cases();
    logic [31:0] words [CASES_WORDS];
    int cursor = 1;
    int cases;
    foreach (words[k]) words[k] = 32'hFFFF_FFFF;
    $readmemh(CASES_FILE, words);
    cases = int'(words[0]);
    if (cases <= 0 || cases > 32) begin
      fail($sformatf("%s: no cases", CASES_FILE));
      return;
    end
    for (int k = 0; k < cases; k++) begin
      int symbols = int'(words[cursor + 4]);
      int windows = int'(words[cursor + 5]);
      int pairs = int'(words[cursor + 6]);
      int hypothesis = int'(words[cursor + 7]);
      int window = int'(words[cursor + 8]);
      int start = int'(words[cursor + 9]);
      int base = cursor + 10;
      int counts_base = base + symbols;
      int decisions_base = counts_base + windows * NUM_HYPOTHESES;
      int pairs_base = decisions_base + windows;
      carrier_model check = new(NUM_CARRIERS + k);
      int first_lock = -1;
      int mismatches = 0;
      int recent_counts [3][NUM_HYPOTHESES];
      check.restart_pending = 1;
      check.checking = 0;
      for (int s = 0; s < symbols; s++) begin
        logic [7:0] symbol = words[base + s][7:0];
        check.stream.push_back(symbol);
        if (check.bank.push(symbol[3], symbol[7])) begin
          int w = (s + 1) / WINDOW_SYMBOLS - 1;
          int scores [NUM_HYPOTHESES];
          decision_t decision;
          logic [31:0] packed_decision;
          recent_counts[0] = recent_counts[1];
          recent_counts[1] = recent_counts[2];
          recent_counts[2] = check.bank.window_counts;
          for (int h = 0; h < NUM_HYPOTHESES; h++) begin
            if (check.bank.window_counts[h] != int'(words[counts_base + w * NUM_HYPOTHESES + h])) mismatches++;
          end
          if (w >= 2) begin
            foreach (scores[h]) begin
              scores[h] = SCALE2[rate_of_hypothesis(h)] * (recent_counts[0][h] + recent_counts[1][h] + recent_counts[2][h]);
            end
            decision = decide(scores, 0, DEFAULT_LOCK_THRESHOLD, DEFAULT_LOCK_MARGIN);
            packed_decision = {decision.locked, 7'(decision.best), 12'(decision.second_score), 12'(decision.best_score)};
            if (packed_decision != words[decisions_base + w]) begin
              fail($sformatf("reference case %0d window %0d: decision %h, model %h", k, w, packed_decision,
                             words[decisions_base + w]));
            end
            if (decision.locked && first_lock < 0) first_lock = w;
          end
        end
      end
      if (mismatches > 0) fail($sformatf("reference case %0d: %0d window counts differ from the model", k, mismatches));
      if ((first_lock >= 0) != (hypothesis != 'h7F) || (first_lock >= 0 && first_lock != window)) begin
        fail($sformatf("reference case %0d: first lock at window %0d, model %0d", k, first_lock, window));
      end
      if (first_lock >= 0) begin
        check.segment_start = 0;
        check.locked_hypothesis = hypothesis;
        check.start_replay(start);
        for (int p = 0; p < pairs; p++) begin
          pair_t expected = check.expected_at(check.period_start, check.input_index, check.replay_phase);
          logic [31:0] word = words[pairs_base + p];
          if (!expected.available || expected.x != signed_value(word[3:0]) || expected.y != signed_value(word[7:4]) ||
              expected.y_erase != word[8] || expected.x_erase != word[9]) begin
            fail($sformatf("reference case %0d pair %0d differs from the model", k, p));
            break;
          end
          check.advance();
        end
      end
      cursor = pairs_base + pairs;
    end
    note($sformatf("reference agrees with the model on %0d cases", cases));
  endtask

  // Symbols of a model case, for feeding the design
  task automatic load_case_stream(int index, output logic [7:0] symbols [$]);
    logic [31:0] words [CASES_WORDS];
    int cursor = 1;
    foreach (words[k]) words[k] = 32'hFFFF_FFFF;
    $readmemh(CASES_FILE, words);
    for (int k = 0; k < index; k++) begin
      int count = int'(words[cursor + 4]);
      int windows = int'(words[cursor + 5]);
      int pairs = int'(words[cursor + 6]);
      cursor += 10 + count + windows * (NUM_HYPOTHESES + 1) + pairs;
    end
    symbols.delete();
    for (int s = 0; s < int'(words[cursor + 4]); s++) symbols.push_back(words[cursor + 10 + s][7:0]);
  endtask

  // Tests

  // Workload: four carriers locked and replaying, the throughput and lock latency figures
  task automatic test_workload();
    int rates [NUM_CARRIERS] = '{0, 2, 3, 4};
    int kept [NUM_CARRIERS] = '{97, 64, 58, 55};
    int lowest = 1000;
    int latency = 0;
    bit measured = 1;
    watchdog_cycles = 30_000;

    // all four start together, so both carriers of each score SRAM end windows in the same cycle
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      configure_carrier(c, rates[c], c, 0);
      set_source(c, 1, 1);
      set_locked_source(c, kept[c], 100);
      ready_low_per_million[c] = 10_000;
      source_on[c] = 1;
    end
    power_up();
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS + 400);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (model[c].lock_latency_worst > latency) latency = model[c].lock_latency_worst;
      if (model[c].last_lock_window != 2) model[c].error("first lock not at window 2");
      if (model[c].window_end_cycle != model[c ^ 1].window_end_cycle) begin
        model[c].error("deciding window did not end in the same cycle as its partner's");
      end
    end

    for (int k = 0; k < 5; k++) begin
      wait_cycles(4000);
      check_all_status();
    end

    // figures only from what was measured on all four carriers
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      int rate = throughput_cycles[c] == 0 ? 0 : int'(throughput_pairs[c] * 1000 / throughput_cycles[c]);
      note($sformatf("carrier %0d: %0d pairs in %0d ready cycles", c, throughput_pairs[c], throughput_cycles[c]));
      if (throughput_cycles[c] < 10_000) model[c].error("too few cycles measured for the throughput figure");
      if (rate < lowest) lowest = rate;
      if (model[c].locks == 0) measured = 0;
      if (throughput_cycles[c] == 0) measured = 0;
    end
    if (measured) begin
      $display("FIGURE pairs_per_kcycle %0d", lowest);
      $display("FIGURE lock_latency_cycles %0d", latency);
    end
  endtask

  // Every hypothesis on every carrier, half of them in each of seeds 1 and 2. Each lock is held for one
  // more window with LOSS_THRESHOLD at 0, so the locked hypothesis must count no violation at all. At rate
  // 5/6 the replay swaps to the twin for a window, and for a conjugated channel swaps back for another.
  task automatic test_acquire();
    int first = seed % 2 == 1 ? 0 : NUM_HYPOTHESES / 2;
    watchdog_cycles = 200_000;
    check_reference_cases();
    for (int c = 0; c < NUM_CARRIERS; c++) ready_low_per_million[c] = 20_000;
    power_up();
    ring_write(REG_LOSS_THRESHOLD, 0);
    ring_write(REG_LOSS_WINDOWS, 1);

    decision_owner = -1;
    sweeps_running = NUM_CARRIERS;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      fork
        automatic int carrier = c;
        begin
          sweep_carrier(carrier, first, first + NUM_HYPOTHESES / 2);
          sweeps_running--;
        end
      join_none
    end
    while (sweeps_running > 0) @(posedge clk_core);
  endtask

  // Highest sustained input rates, a little lowered for ready held low now and then
  localparam int LOCKED_NUMERATOR [NUM_RATES] = '{19, 7, 5, 11, 1};
  localparam int LOCKED_DENOMINATOR [NUM_RATES] = '{20, 10, 8, 20, 2};

  task automatic sweep_carrier(int c, int first_round, int end_round);
    for (int round = first_round; round < end_round; round++) begin
      int hypothesis = ((round + NUM_OFFSETS * c) * 37) % NUM_HYPOTHESES;
      int rate = rate_of_hypothesis(hypothesis);
      int phase = hypothesis / NUM_OFFSETS;
      bit conjugate = phase >= 2;
      int rotation = phase % 2 + 2 * bench_random.below(2);
      longint limit;

      tx[c].configure(rate, rotation, conjugate, alignment_of_hypothesis(hypothesis), 0);
      note($sformatf("carrier %0d: hypothesis %0d, rotation %0d, conjugate %0d", c, hypothesis, rotation, conjugate));
      set_source(c, 1, 1);
      set_locked_source(c, LOCKED_NUMERATOR[rate], LOCKED_DENOMINATOR[rate]);
      source_budget[c] = 3 * WINDOW_SYMBOLS - 1;
      resume_sources(1 << c);
      limit = core_cycle + 3 * WINDOW_SYMBOLS + 400;
      while (!(model[c].windows_done == 2 && model[c].bank.window_symbols == WINDOW_SYMBOLS - 1) && core_cycle < limit) begin
        @(posedge clk_core);
      end
      exact_decision(c);
      limit = core_cycle + LOCK_DEADLINE + 100;
      while (model[c].state != CARRIER_LOCKED && model[c].checking && core_cycle < limit) @(posedge clk_core);
      decision_owner = -1;
      if (model[c].state != CARRIER_LOCKED) begin
        model[c].error($sformatf("no lock to hypothesis %0d within %0d cycles", hypothesis, 3 * WINDOW_SYMBOLS + 400));
      end else begin
        check_carrier_status(c);
        hold_window(c);

        // a swap command is ignored below rate 5/6
        swap_carriers(1 << c);
        if (rate == RATE_5_6) begin
          wait_swap(c);
          hold_window(c);
          if (conjugate) begin
            swap_carriers(1 << c);
            wait_swap(c);
            hold_window(c);
          end
        end
      end
      restart_carriers(1 << c);
    end
  endtask

  // Before the last symbol of the deciding window, LOCK_THRESHOLD is set to the best score and LOCK_MARGIN
  // to the gap to the second best that the reference gives, so a count off by one in either refuses the
  // lock. The registers serve every carrier, so one carrier decides at a time.
  task automatic exact_decision(int c);
    decision_t decision;
    while (decision_owner >= 0) @(posedge clk_core);
    decision_owner = c;
    decision = predict_decision(c);
    ring_write(REG_LOCK_THRESHOLD, decision.best_score);
    ring_write(REG_LOCK_MARGIN, decision.second_score - decision.best_score);
    source_budget[c] = -1;
  endtask

  // The decision at the end of the current window, from the symbol that will end it, which is then sent
  function automatic decision_t predict_decision(int c);
    reference_bank probe = new model[c].bank;
    logic [7:0] last = tx[c].next_symbol();
    int scores [NUM_HYPOTHESES];
    tx[c].load('{last});
    void'(probe.push(last[3], last[7]));
    foreach (scores[h]) begin
      scores[h] = SCALE2[rate_of_hypothesis(h)] * (model[c].recent[1][h] + model[c].recent[2][h] + probe.window_counts[h]);
    end
    return decide(scores, model[c].segment_mask, 4095, 0);
  endfunction

  // Until a window has ended and the lock decision time after it has passed
  task automatic hold_window(int c);
    int target = model[c].windows_done + 1;
    longint limit = core_cycle + 4 * WINDOW_SYMBOLS;
    while (model[c].windows_done < target && model[c].state == CARRIER_LOCKED && core_cycle < limit) @(posedge clk_core);
    wait_cycles(LOCK_DEADLINE);
  endtask

  task automatic wait_swap(int c);
    longint limit = core_cycle + 2000;
    while (model[c].swap_armed && model[c].checking && core_cycle < limit) @(posedge clk_core);
    if (model[c].swap_armed && model[c].checking) model[c].error("twin swap not finished");
  endtask

  // Noise at the rate 1/2 limit, and locks after decisions refused by the margin register
  task automatic test_margin();
    logic [7:0] noisy [$];
    longint start;
    watchdog_cycles = 30_000;
    check_reference_cases();
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      ready_low_per_million[c] = 50_000;
      set_source(c, 1, 1);
      set_locked_source(c, 1, 2);
    end
    power_up();
    ring_write(REG_LOCK_MARGIN, 4000);

    // rate 3/4 removed from carrier 3's search
    ring_write(REG_RATE_MASK + 3, 32'b00100);
    restart_carriers(4'b1000);
    configure_carrier(3, 2, 0, 0);
    forced_expectation[3] = -2;

    // the model's stream at a hard-decision error rate of 0.046 must lock to hypothesis 0
    load_case_stream(0, noisy);
    tx[0].configure(0, 0, 0, 0, 46_000);
    tx[0].load(noisy);
    forced_expectation[0] = 0;
    configure_carrier(1, 1, 2, 0);
    configure_carrier(2, 3, 1, 1);

    start = core_cycle;
    resume_sources(4'b1110);
    while (!(core_cycle >= start + 1100)) @(posedge clk_core);
    resume_sources(4'b0001);

    // decisions of carriers 1 and 2 at windows 2 and 3 are refused, so their replays start at window 2,
    // whose first symbol has period counter value 4
    while (!(model[2].windows_done >= 4)) @(posedge clk_core);
    wait_cycles(LOCK_DEADLINE + 40);
    if (model[2].decisions_refused != 2 || model[1].decisions_refused != 2) begin
      fail($sformatf("margin register refused %0d and %0d decisions, expected 2 and 2",
                     model[2].decisions_refused, model[1].decisions_refused));
    end
    ring_write(REG_LOCK_MARGIN, DEFAULT_LOCK_MARGIN);
    wait_locked(4'b0111, 3 * WINDOW_SYMBOLS);
    if (model[0].last_lock_window != 2 || model[0].locked_hypothesis != 0) model[0].error("not locked to 0 at window 2");
    if (model[1].last_lock_window != 4) model[1].error("rate 2/3 not locked at window 4");
    if (model[2].last_lock_window != 4) model[2].error("rate 5/6 not locked at window 4");

    // carrier 3 searched five windows without its rate, and now searches that rate alone
    while (!(model[3].windows_done >= 5)) @(posedge clk_core);
    if (model[3].state != CARRIER_SEARCH || model[3].locks != 0) model[3].error("locked with its rate masked");
    ring_write(REG_RATE_MASK + 3, 32'b11011);
    restart_carriers(4'b1000);
    forced_expectation[3] = -1;
    resume_sources(4'b1000);
    wait_locked(4'b1000, 3 * WINDOW_SYMBOLS + 400);
    check_all_status();
    wait_cycles(2500);
    check_all_status();
    for (int c = 1; c < 3; c++) begin
      if (model[c].pairs_checked < 2000) model[c].error("fewer than 2000 pairs checked");
    end
    full_counts();
  endtask

  // Each carrier locks to a hypothesis of its own rate, and then a repeated pattern of hard decisions that
  // fails every check of that hypothesis drives its window count to the most a window holds (512, 341,
  // 256, 171 or 128 checks at rates 1/2 to 7/8), through the counters' upper bits. LOSS_THRESHOLD one
  // below the smallest of those counts, scaled, must then lose every lock in the first window made of the
  // pattern alone.
  task automatic full_counts();
    int hypotheses [NUM_CARRIERS] = '{47, 3, 87, 37};
    logic [1:0] pattern [NUM_CARRIERS][PHASE_CYCLE];
    int scaled [NUM_CARRIERS];
    int threshold = 4095;
    int loaded = 0;
    longint limit;
    ring_write(REG_RATE_MASK + 3, 0);
    restart_carriers(4'hF);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      int h = hypotheses[c];
      int phase = h / NUM_OFFSETS;
      tx[c].configure(rate_of_hypothesis(h), phase % 2, phase >= 2, alignment_of_hypothesis(h), 0);
      forced_expectation[c] = -1;
      set_source(c, 1, 1);
      set_locked_source(c, 1, 2);
    end
    resume_sources(4'hF);
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS + 400);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (model[c].locked_hypothesis != hypotheses[c]) model[c].error($sformatf("not locked to %0d", hypotheses[c]));
      if (!violating_pattern(hypotheses[c], pattern[c])) model[c].error($sformatf("no pattern fails every check of %0d", hypotheses[c]));
    end

    // the pattern from the first symbol of a window on, two windows and a little more
    limit = core_cycle + 4 * WINDOW_SYMBOLS;
    while (loaded != 4'hF && core_cycle < limit) begin
      @(posedge clk_core);
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        logic [7:0] symbols [$];
        int first = model[c].bank.m;
        if (loaded[c] || model[c].bank.window_symbols != 0) continue;
        for (int k = 0; k < 2 * WINDOW_SYMBOLS + 2 * PHASE_CYCLE; k++) begin
          logic [1:0] hard = pattern[c][(first + k) % PHASE_CYCLE];
          symbols.push_back(pack_symbol(tx[c].sent_value(hard[0]), tx[c].sent_value(hard[1])));
        end
        tx[c].load(symbols);
        scaled[c] = SCALE2[rate_of_hypothesis(hypotheses[c])] * checks_in_window(hypotheses[c], (first + WINDOW_SYMBOLS) % PHASE_CYCLE);
        if (scaled[c] < threshold) threshold = scaled[c];
        loaded[c] = 1;
      end
    end
    if (loaded != 4'hF) fail("no window start found for the violating patterns");
    ring_write(REG_LOSS_WINDOWS, 1);
    ring_write(REG_LOSS_THRESHOLD, threshold - 1);
    note($sformatf("violating patterns give scaled counts %0d, %0d, %0d and %0d; LOSS_THRESHOLD %0d", scaled[0],
                   scaled[1], scaled[2], scaled[3], threshold - 1));

    // every lock falls after the second pattern window
    limit = core_cycle + 6 * WINDOW_SYMBOLS;
    while (core_cycle < limit) begin
      bit any_locked = 0;
      @(posedge clk_core);
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (model[c].checking && (model[c].state == CARRIER_LOCKED || model[c].state == CARRIER_FALL_DUE)) any_locked = 1;
      end
      if (!any_locked) break;
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (lock_locked[c]) model[c].error("lock kept through a window that fails every check");
    end
    restart_carriers(4'hF);
    ring_write(REG_LOSS_THRESHOLD, DEFAULT_LOSS_THRESHOLD);
    ring_write(REG_LOSS_WINDOWS, DEFAULT_LOSS_WINDOWS);
  endtask

  // Hard decisions (Q, I) at each period counter value, repeating with the hypothesis's period, that fail
  // every check of the hypothesis once the history holds only the pattern
  function automatic bit violating_pattern(int hypothesis, output logic [1:0] pattern [PHASE_CYCLE]);
    int rate = rate_of_hypothesis(hypothesis);
    int length = period_bits[rate] % 2 == 1 ? period_bits[rate] : period_bits[rate] / 2;
    for (int value = 0; value < (1 << (2 * length)); value++) begin
      reference_bank probe = new();
      int counted;
      for (int m = 0; m < PHASE_CYCLE; m++) pattern[m] = 2'(value >> (2 * (m % length)));
      for (int k = 0; k < 4 * PHASE_CYCLE; k++) begin
        if (k == 2 * PHASE_CYCLE) counted = probe.counts[hypothesis];
        void'(probe.push(pattern[k % PHASE_CYCLE][0], pattern[k % PHASE_CYCLE][1]));
      end
      if (probe.counts[hypothesis] - counted == checks_in_window(hypothesis, 0, 2 * PHASE_CYCLE)) return 1;
    end
    return 0;
  endfunction

  // Checks of a hypothesis among this many symbols from period counter value first
  function automatic int checks_in_window(int hypothesis, int first, int symbols = WINDOW_SYMBOLS);
    int offset = hypothesis % NUM_OFFSETS;
    int checks = 0;
    for (int k = 0; k < symbols; k++) begin
      int m = (first + k) % PHASE_CYCLE;
      if (end_mask[offset][0][m] || end_mask[offset][1][m]) checks++;
    end
    return checks;
  endfunction

  // Power-up, and losses of lock followed by a new hypothesis after three windows
  task automatic test_restart();
    int rates [NUM_CARRIERS] = '{0, 1, 2, 4};
    int rotations [NUM_CARRIERS] = '{0, 1, 0, 2};
    int first [NUM_CARRIERS];
    watchdog_cycles = 150_000;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      configure_carrier(c, rates[c], rotations[c], c == 2);
      set_source(c, 1, 1);
      set_locked_source(c, 1, 2);
      ready_low_per_million[c] = 20_000;
      source_on[c] = 1;
    end
    power_up();
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS + 400);
    for (int c = 0; c < NUM_CARRIERS; c++) first[c] = model[c].locked_hypothesis;

    // two bad windows on carriers 0 and 1
    for (int c = 0; c < 2; c++) begin
      channel_change_rotation[c] = (rotations[c] + 1) % 4;
      channel_change_conjugate[c] = 0;
      channel_change_due[c] = 1;
    end
    while (!(model[0].state == CARRIER_SEARCH || core_cycle > watchdog_cycles)) @(posedge clk_core);
    while (!(model[0].windows_done == 0 && model[0].stream.size() > model[0].segment_start + 64)) @(posedge clk_core);
    check_carrier_status(0);
    wait_relock(4'b0011, 2, 9000);

    // one bad window loses the lock with LOSS_WINDOWS at 0
    ring_write(REG_LOSS_WINDOWS, 0);
    channel_change_rotation[2] = 0;
    channel_change_conjugate[2] = 0;
    channel_change_due[2] = 1;
    wait_relock(4'b0100, 2, 6000);

    // three with LOSS_WINDOWS at 3
    ring_write(REG_LOSS_WINDOWS, 3);
    channel_change_rotation[3] = 3;
    channel_change_conjugate[3] = 1;
    channel_change_due[3] = 1;
    wait_relock(4'b1000, 2, 9000);

    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (model[c].locked_hypothesis == first[c]) model[c].error("relocked to the hypothesis it lost");
    end
    wait_cycles(1000);
    check_all_status();

    restart_while_flowing();
    restart_on_window_end();
    restart_on_first_check();
    restart_before_decision();
    restart_into_drains();

    // Noisy rate 1/2 carriers, about 11 violations a window, against LOSS_THRESHOLD 23: a window of 12
    // to 15 violations (scaled 24 to 30) loses the lock and one of 11 (scaled 22) keeps it
    restart_carriers(4'hF);
    ring_write(REG_LOSS_THRESHOLD, 23);
    ring_write(REG_LOSS_WINDOWS, 1);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      first[c] = model[c].locks;
      configure_carrier(c, 0, c, c >= 2, 2150);
      set_locked_source(c, 19, 20);
    end
    resume_sources(4'hF);
    wait_cycles(16 * WINDOW_SYMBOLS);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      note($sformatf("carrier %0d: %0d locks on the noisy stream", c, model[c].locks - first[c]));
      if (model[c].locks == first[c]) model[c].error("never locked on the noisy stream");
    end
  endtask

  // Restart commands landing on symbols in flow at rates 3/4 (carriers 0 and 1) and 2/3 (2 and 3), one
  // symbol a cycle on carriers 0 and 2 and random gaps on 1 and 3, twice while locked, each followed by
  // the relock and its replay. A bank and a replay writer that cleared their period counters one symbol
  // apart would still lock, but replay every pair off its puncture position.
  task automatic restart_while_flowing();
    int locks [NUM_CARRIERS];
    longint request_cycle;
    restart_carriers(4'hF);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      configure_carrier(c, c < 2 ? 2 : 1, c, c % 2);
      if (c % 2 == 0) set_source(c, 1, 1);
      else set_source(c, 3, 4, 1);
      set_locked_source(c, 1, 2);
    end
    resume_sources(4'hF);
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS * 4 / 3 + 400);
    for (int k = 0; k < 2; k++) begin
      wait_cycles(300 + bench_random.below(700));
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        locks[c] = model[c].locks;
        model[c].landed_cycle = -1;
      end
      restart_in_traffic(4'hF, request_cycle);
      wait_next_lock(4'hF, locks, 1500, 3 * WINDOW_SYMBOLS * 4 / 3 + 2500);

      // carriers 0 and 2 send a symbol every cycle, so their restart symbols give the landing latency
      for (int c = 0; c < NUM_CARRIERS; c += 2) begin
        longint latency = model[c].landed_cycle - request_cycle;
        if (model[c].landed_cycle < 0) begin
          model[c].error("no restart symbol found after a restart in traffic");
        end else if (landing_latency >= 0 && latency != landing_latency) begin
          model[c].error($sformatf("restart landed %0d cycles after its request, another %0d", latency, landing_latency));
        end else begin
          landing_latency = latency;
        end
      end
    end
    note($sformatf("a restart lands on the symbol taken %0d cycles after its request rises", landing_latency));
  endtask

  // Restart command whose landing cycle the bench knows, from the landing latency of the restarts in
  // traffic. Every carrier in carriers starts window 0 at the symbol taken in the landing cycle, or at
  // the next one if none is taken then. Held carriers send their next symbol exactly then.
  task automatic aimed_restart(int carriers, output longint landing);
    int tag;
    int status;
    logic [31:0] value;
    landing = -1;
    if (landing_latency < 2) begin
      fail($sformatf("aimed restart without a usable landing latency (%0d)", landing_latency));
      return;
    end
    ring_frame(1, NODE_ADDRESS, REG_COMMAND, carriers, 0, 20, tag);
    wait_frame_byte(tag, 7);
    landing = core_cycle + landing_latency;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (carriers[c]) aim_cycle[c] = landing;
    end
    ring_wait(tag, status, value);
    if (status != STATUS_DONE) fail($sformatf("aimed restart command: status %0d", status));
  endtask

  // Core cycle whose rising edge is the last one at or before time t
  function automatic longint core_cycle_at(realtime t);
    return longint'($floor((t - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  // The cycle in which a command frame queued now, with the ring idle, raises its request
  function automatic longint request_if_queued_now();
    realtime first_edge = ring_phase_ns + 20.0;
    realtime next_edge = first_edge;
    if ($realtime >= first_edge) next_edge = first_edge + 40.0 * ($floor(($realtime - first_edge) / 40.0) + 1.0);
    return core_cycle_at(next_edge + 8 * 40.0 + 0.5);
  endfunction

  // A restart that lands on a window's last symbol wins, and that window's snapshot is not taken. Every
  // carrier holds back the last symbol of its window 1 and sends it in the landing cycle. A snapshot
  // taken there would be drained as a valid window, so the status would show one and the lock would come
  // a window early.
  task automatic restart_on_window_end();
    int rates [NUM_CARRIERS] = '{4, 3, 1, 0};
    int held = 0;
    longint landing;
    longint limit;
    restart_carriers(4'hF);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      configure_carrier(c, rates[c], 3 - c, c >= 2);
      if (c % 2 == 0) set_source(c, 1, 1);
      else set_source(c, 2, 3, 1);
      set_locked_source(c, 1, 2);
    end
    resume_sources(4'hF);
    limit = core_cycle + 4 * WINDOW_SYMBOLS;
    while (held != 4'hF && core_cycle < limit) begin
      @(posedge clk_core);
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (!held[c] && model[c].windows_done == 1 && model[c].bank.window_symbols == WINDOW_SYMBOLS - 1) begin
          aim_hold[c] = 1;
          held[c] = 1;
        end
      end
    end
    if (held != 4'hF) fail("not every carrier reached the last symbol of window 1");
    aimed_restart(4'hF, landing);
    note($sformatf("restart aimed at the last symbol of window 1 on every carrier, landing in cycle %0d", landing));
    while (core_cycle < landing + 200) @(posedge clk_core);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      logic [31:0] value;
      if (model[c].take_cycle[model[c].segment_start] != landing) model[c].error("window 0 did not start in the landing cycle");
      ring_read(REG_CARRIER_STATUS + c, value);
      if (value[0] || value[17:16] != 0) begin
        model[c].error($sformatf("CARRIER_STATUS %h after a restart on a window's last symbol", value));
      end
    end
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS * 3 / 2 + 400);
  endtask

  // The history is cleared at a restart, so a check that reaches back before the restart reads zeros.
  // Each carrier, once per rate, holds back a symbol on which a restart gives the carrier's hypothesis and
  // whose own first check then counts a violation, where the same check over the real history would not.
  // The restart is aimed at that symbol, and LOCK_THRESHOLD one below the hypothesis's score refuses the
  // decision of window 2. Carriers 0 and 1 use the straight formers, 2 and 3 the swapped ones, and carriers
  // 1 and 3 checks that end on Q. The score register serves every carrier, so one carrier decides at a time.
  task automatic restart_on_first_check();
    decision_owner = -1;
    sweeps_running = NUM_CARRIERS;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      fork
        automatic int carrier = c;
        begin
          first_check_lane(carrier);
          sweeps_running--;
        end
      join_none
    end
    while (sweeps_running > 0) @(posedge clk_core);
    ring_write(REG_LOCK_THRESHOLD, DEFAULT_LOCK_THRESHOLD);
  endtask

  task automatic first_check_lane(int c);
    for (int rate = 0; rate < NUM_RATES; rate++) begin
      int n = period_bits[rate];
      int alignment = ((c % 2 - (CHECK_LENGTH[rate] - 1)) % n + n) % n;
      int phase = (c >= 2 ? 1 : 0) + (rate % 2 == 1 && rate != RATE_5_6 ? 2 : 0);
      int hypothesis = phase * NUM_OFFSETS + FIRST_OFFSET[rate] + alignment;
      int refused;
      longint landing;
      longint limit;
      decision_t decision;

      tx[c].configure(rate, phase % 2 + 2 * bench_random.below(2), phase >= 2, alignment, 0);
      restart_carriers(1 << c);
      set_source(c, 1, 1);
      set_locked_source(c, LOCKED_NUMERATOR[rate], LOCKED_DENOMINATOR[rate]);
      resume_sources(1 << c);
      while (model[c].stream.size() < model[c].segment_start + 64) @(posedge clk_core);

      // hold back the first symbol that fits
      limit = core_cycle + 200;
      while (!aim_hold[c] && core_cycle < limit) begin
        @(posedge clk_core);
        if (tx[c].expected_hypothesis(tx[c].symbols_sent) == hypothesis && first_check_fails(tx[c].peek(), hypothesis)) begin
          aim_hold[c] = 1;
        end
      end
      if (!aim_hold[c]) begin
        model[c].error($sformatf("no symbol found whose first check fails for hypothesis %0d", hypothesis));
        return;
      end
      aimed_restart(1 << c, landing);
      while (core_cycle <= landing) @(posedge clk_core);
      if (model[c].take_cycle[model[c].segment_start] != landing) model[c].error("window 0 did not start in the landing cycle");
      source_budget[c] = 3 * WINDOW_SYMBOLS - 1 - int'(model[c].stream.size() - model[c].segment_start);

      // window 2 refused by a threshold one below the hypothesis's score, window 3 locks
      limit = core_cycle + 3 * WINDOW_SYMBOLS + 400;
      while (!(model[c].windows_done == 2 && model[c].bank.window_symbols == WINDOW_SYMBOLS - 1) && core_cycle < limit) begin
        @(posedge clk_core);
      end
      while (decision_owner >= 0) @(posedge clk_core);
      decision_owner = c;
      decision = predict_decision(c);
      if (decision.best != hypothesis) model[c].error($sformatf("reference best %0d, expected %0d", decision.best, hypothesis));
      note($sformatf("carrier %0d: hypothesis %0d restarted on a symbol, window 2 score %0d", c, hypothesis, decision.best_score));
      ring_write(REG_LOCK_THRESHOLD, decision.best_score - 1);
      refused = model[c].decisions_refused;
      source_budget[c] = -1;
      while (model[c].windows_done < 3 && core_cycle < limit) @(posedge clk_core);
      wait_cycles(LOCK_DEADLINE);
      decision_owner = -1;
      if (model[c].decisions_refused != refused + 1) model[c].error("window 2 decision not refused by the model");
      limit = core_cycle + WINDOW_SYMBOLS + 400;
      while (model[c].state != CARRIER_LOCKED && model[c].checking && core_cycle < limit) @(posedge clk_core);
      if (model[c].state != CARRIER_LOCKED || model[c].last_lock_window != 3) begin
        model[c].error($sformatf("no lock to %0d at window 3", hypothesis));
      end
    end
  endtask

  // Whether the first check of a hypothesis after a restart on this symbol counts a violation
  function automatic bit first_check_fails(logic [7:0] symbol, int hypothesis);
    reference_bank probe = new();
    void'(probe.push(symbol[3], symbol[7]));
    return probe.counts[hypothesis] == 1;
  endfunction

  // Decisions that arrive within 16 cycles of a restart belong to the previous search. Each carrier
  // decides alone, its windows 256 cycles from its engine partner's, once to measure its lock latency
  // and then again with a restart aimed a few cycles before that lock would rise, after the score of its
  // last count has left the engine. No lock may follow until window 2 of the new search.
  localparam int DECISION_AIM_FIRST = 5;
  localparam int DECISION_AIM_LAST = 2;

  task automatic restart_before_decision();
    int rates [NUM_CARRIERS] = '{0, 4, 2, 3};
    int latency [NUM_CARRIERS];
    restart_carriers(4'hF);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      configure_carrier(c, rates[c], c, c % 2);
      set_source(c, 1, 1);
      set_locked_source(c, 1, 2);
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      resume_sources(1 << c);
      wait_cycles(WINDOW_SYMBOLS / 2 - 1);
    end
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS + 400);
    foreach (latency[c]) latency[c] = model[c].lock_latency_last;

    restart_carriers(4'hF);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      resume_sources(1 << c);
      wait_cycles(WINDOW_SYMBOLS / 2 - 1);
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      longint limit = core_cycle + 3 * WINDOW_SYMBOLS + 400;
      longint rise;
      longint landing;
      longint request;
      while (model[c].state != CARRIER_LOCK_DUE && core_cycle < limit) @(posedge clk_core);
      if (model[c].state != CARRIER_LOCK_DUE) begin
        model[c].error("no lock decision due");
        continue;
      end
      rise = model[c].window_end_cycle + latency[c];
      while (request_if_queued_now() + landing_latency < rise - DECISION_AIM_FIRST) @(posedge clk_core);
      request = request_if_queued_now();
      if (request + landing_latency > rise - DECISION_AIM_LAST || ring_queue.size() != 0) begin
        model[c].error("cannot aim a restart just before the lock decision");
        continue;
      end
      aimed_restart(1 << c, landing);
      note($sformatf("carrier %0d: restart landed %0d cycles before the lock would rise", c, rise - landing));
      if (landing != request + landing_latency) model[c].error("aimed restart off its request cycle");
    end
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS + 400);
  endtask

  // Restart commands aimed into drains. Every carrier sends one symbol a cycle, so their windows end
  // together and each score engine drains two banks for about 190 cycles after a window's last symbol.
  // The first restart lands in a drain while locked, the others in the drains of the windows 0 and 1
  // that follow a restart. Each time the valid windows read 0 and nothing locks until three whole windows
  // after the last restart; a stale pending snapshot would count as a valid window and lock a window early.
  localparam int DRAIN_OFFSETS [4] = '{40, 80, 120, 160};

  // These two only aim the commands, from the request's synchronizer and the frame's first eight bytes;
  // no check depends on them
  localparam int REQUEST_TO_LANDING = 4;
  localparam int RING_REQUEST_LEAD = 34;

  task automatic restart_into_drains();
    int rates [NUM_CARRIERS] = '{0, 0, 0, 2};
    int locks [NUM_CARRIERS];
    longint window_end;
    longint request_cycle;
    longint landing;
    restart_carriers(4'hF);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      configure_carrier(c, rates[c], (c + 2) % 4, c == 1);
      set_source(c, 1, 1);
      set_locked_source(c, c == 3 ? 1 : 0, c == 3 ? 2 : 0);
    end
    resume_sources(4'hF);
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS + 400);
    for (int c = 0; c < NUM_CARRIERS; c++) locks[c] = model[c].locks;

    // a window's last symbol while locked
    begin
      int windows = model[0].windows_done;
      while (model[0].windows_done == windows) @(posedge clk_core);
      window_end = model[0].take_cycle[model[0].take_cycle.size() - 1];
    end
    for (int k = 0; k < 4; k++) begin
      longint target = window_end + DRAIN_OFFSETS[k];
      while (core_cycle < target - RING_REQUEST_LEAD) @(posedge clk_core);
      restart_in_traffic(4'hF, request_cycle);
      landing = request_cycle + REQUEST_TO_LANDING;
      note($sformatf("restart aimed %0d cycles after a window's last symbol, landing about %0d after it",
                     DRAIN_OFFSETS[k], landing - window_end));
      while (core_cycle < landing + 200) @(posedge clk_core);
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        logic [31:0] value;
        ring_read(REG_CARRIER_STATUS + c, value);
        if (value[0] || value[17:16] != 0) begin
          model[c].error($sformatf("CARRIER_STATUS %h within window 0 after a restart in a drain", value));
        end
      end
      window_end = landing + WINDOW_SYMBOLS * (k == 1 ? 2 : 1) - 1;
    end
    wait_next_lock(4'hF, locks, 1500, 3 * WINDOW_SYMBOLS + 2500);
  endtask

  task automatic wait_relock(int carriers, int locks, int limit_cycles);
    longint limit = core_cycle + limit_cycles;
    bit all;
    do begin
      @(posedge clk_core);
      all = 1;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (carriers[c] && (model[c].locks < locks || model[c].state != CARRIER_LOCKED)) all = 0;
      end
    end while (!all && core_cycle < limit);
    if (!all) fail($sformatf("carriers %b not relocked within %0d cycles", carriers, limit_cycles));
  endtask

  // The reader following the writer closely, every pair checked
  task automatic test_follow();
    longint locked_at;
    longint closest [NUM_CARRIERS];
    watchdog_cycles = 30_000;
    configure_carrier(0, 2, 1, 0);
    set_source(0, 3, 8);
    configure_carrier(1, 0, 2, 1);
    set_source(1, 60, 100, 1);
    ready_low_per_million[1] = 200_000;
    configure_carrier(2, 4, 3, 0);
    set_source(2, 30, 100, 1);
    ready_low_per_million[2] = 100_000;
    configure_carrier(3, 1, 0, 1);
    set_source(3, 50, 100, 1);
    ready_low_per_million[3] = 50_000;
    foreach (slow_tail[c]) slow_tail[c] = 1;
    power_up();
    resume_sources(4'hF);
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS * 10 / 3 + 600 + SLOW_TAIL_SYMBOLS * SLOW_TAIL_SPACING);
    locked_at = core_cycle;
    foreach (closest[c]) closest[c] = BUFFER_SYMBOLS;
    while (core_cycle < locked_at + 12_000) begin
      @(posedge clk_core);
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (model[c].backlog() < closest[c]) closest[c] = model[c].backlog();
      end
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      note($sformatf("carrier %0d: closest %0d symbols behind the writer", c, closest[c]));
      if (closest[c] > 16) model[c].error("the reader never caught up with the writer");
    end
    check_all_status();
  endtask

  // MBIST in mid-traffic, optionally with a planted fault
  task automatic test_bist();
    longint started;
    longint finished;
    logic [31:0] value;
    int rates [NUM_CARRIERS] = '{0, 1, 2, 4};
    int kept [NUM_CARRIERS] = '{97, 72, 64, 55};
    int relocking = 4'hF;
    bit finished_seen;
    watchdog_cycles = 50_000;

    for (int c = 0; c < NUM_CARRIERS; c++) begin
      configure_carrier(c, rates[c], 3 - c, c % 2);
      set_source(c, 1, 1);
      set_locked_source(c, kept[c], 100);
      ready_low_per_million[c] = 20_000;
    end
    // a fault in a score word in use may keep its carrier from locking, as the reference then shows
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (faulty_score_hypothesis(c) >= 0) relocking[c] = 0;
    end
    power_up();
    resume_sources(4'hF);
    wait_locked(relocking, 3 * WINDOW_SYMBOLS + 400);
    wait_cycles(1000);

    // start, with every carrier held
    started = core_cycle;
    for (int c = 0; c < NUM_CARRIERS; c++) model[c].stop(core_cycle + 200);
    ring_write(REG_COMMAND, 32'h100);
    wait_cycles(16);
    held_for_bist = 1;
    ring_read(REG_BIST_STATUS, value);
    if (value[2:0] != 3'b001) fail($sformatf("BIST_STATUS %h while running", value));
    check_all_status();

    // registers during BIST; a second start and a restart change nothing
    ring_write(REG_LOSS_THRESHOLD, 400);
    expect_register(REG_LOSS_THRESHOLD, 400);
    ring_write(REG_LOSS_THRESHOLD, DEFAULT_LOSS_THRESHOLD);
    ring_write(REG_COMMAND, 32'h100);
    ring_write(REG_COMMAND, 32'h00F);

    // symbols stop before the run ends, so each carrier's window 0 starts at a known symbol
    while (!(core_cycle >= started + 6000)) @(posedge clk_core);
    ring_read(REG_BIST_STATUS, value);
    if (value[1]) fail("BIST done within 6,000 cycles, against about 10,300 in the specification");
    pause_sources(4'hF);
    do begin
      wait_cycles(200);
      ring_read(REG_BIST_STATUS, value);
    end while (!value[1] && core_cycle < started + 45_000);
    finished = core_cycle;
    finished_seen = value[1];
    if (!value[1]) fail("BIST not done");
    if (value[2:0] != (fault_macros != '0 || read_fault_macros != '0 ? 3'b110 : 3'b010)) begin
      fail($sformatf("BIST_STATUS %h at the end", value));
    end

    wait_cycles(64);
    held_for_bist = 0;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      model[c].state = CARRIER_IDLE;
      model[c].restart_pending = 1;
    end
    resume_sources(4'hF);

    ring_read(REG_BIST_CYCLES, value);
    if (finished_seen) $display("FIGURE mbist_cycles %0d", value);
    if (value < 2 * 10 * 512 || value >= 40_000 || value > finished - started) begin
      fail($sformatf("BIST_CYCLES %0d, the bench saw %0d cycles from start to done", value, finished - started));
    end
    for (int m = 0; m < 6; m++) begin
      logic [31:0] expected = '0;
      // the port 0 pass runs first, so a fault seen on both ports is the one reported
      if (macro_faulty(m)) expected = 32'h8000_0000 | fault_address;
      else if (read_faulty(m)) expected = 32'h8001_0000 | read_fault_address;
      expect_register(REG_BIST_RESULT + m, expected);
      ring_read(REG_COLLAR_OBSERVE + m, value);
    end

    // every carrier relocks after one dwell
    wait_locked(relocking, 3 * WINDOW_SYMBOLS + 400);
    check_all_status();
    wait_cycles(1500);
    check_all_status();
  endtask

  // Register ring: back-to-back frames, status and value of every access
  task automatic test_ring();
    int registers [$];
    int tags [$];
    int expected_status [$];
    logic [31:0] expected_value [$];
    int status;
    logic [31:0] value;
    int tag;
    int other;
    int unknown_registers [8] = '{'h08, 'h0F, 'h18, 'h1F, 'h26, 'h2E, 'h30, 'hFF};
    bit value_checked [$];
    watchdog_cycles = 20_000;
    power_up_at_start();

    // reset values
    expect_register(REG_ID, ID_VALUE);
    for (int r = REG_LOCK_THRESHOLD; r <= REG_BIST_CYCLES; r++) begin
      logic [31:0] reset_value = r <= REG_COMMAND ? register_expected(r) : 0;
      expect_register(r, reset_value);
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      expect_register(REG_CARRIER_STATUS + c, 0);
      expect_register(REG_RATE_MASK + c, 0);
    end
    for (int m = 0; m < 6; m++) expect_register(REG_BIST_RESULT + m, 0);

    // sixteen back-to-back writes with 0 to 3 idle bytes, then read back
    for (int k = 0; k < 16; k++) begin
      int r = k % 8;
      registers.push_back(r < 4 ? REG_LOCK_THRESHOLD + r : REG_RATE_MASK + r - 4);
    end
    for (int k = 15; k > 0; k--) begin
      other = bench_random.below(k + 1);
      tag = registers[k];
      registers[k] = registers[other];
      registers[other] = tag;
    end
    foreach (registers[k]) begin
      value = bench_random.next();
      expected_value.push_back(value);
      ring_frame(1, NODE_ADDRESS, registers[k], value, bench_random.below(4), 20, tag);
      tags.push_back(tag);
    end
    foreach (tags[k]) begin
      logic [31:0] reply;
      ring_wait(tags[k], status, reply);
      if (status != STATUS_DONE) fail($sformatf("back-to-back write %0d: status %0d", k, status));
      else register_written(registers[k], expected_value[k]);
    end
    tags.delete();
    for (int r = 0; r < 8; r++) begin
      ring_frame(2, NODE_ADDRESS, r < 4 ? REG_LOCK_THRESHOLD + r : REG_RATE_MASK + r - 4, 0, 0, 20, tag);
      tags.push_back(tag);
    end
    foreach (tags[r]) begin
      int address = r < 4 ? REG_LOCK_THRESHOLD + r : REG_RATE_MASK + r - 4;
      ring_wait(tags[r], status, value);
      if (status != STATUS_DONE || value != register_expected(address)) begin
        fail($sformatf("read back of register %h: status %0d, value %h, expected %h", address, status, value,
                       register_expected(address)));
      end
    end

    // unknown registers and writes to read-only ones
    foreach (unknown_registers[k]) begin
      int address = unknown_registers[k];
      ring_read(address, value, STATUS_UNKNOWN);
      ring_write(address, bench_random.next(), STATUS_UNKNOWN);
    end
    ring_write(REG_ID, 32'h1234_5678, STATUS_UNKNOWN);
    ring_write(REG_BIST_STATUS, 32'h7, STATUS_UNKNOWN);
    ring_write(REG_BIST_CYCLES, 32'hFFFF, STATUS_UNKNOWN);
    ring_write(REG_CARRIER_STATUS + 1, 32'h1F, STATUS_UNKNOWN);
    ring_write(REG_BIST_RESULT + 2, 32'h8000_0001, STATUS_UNKNOWN);
    ring_write(REG_COLLAR_OBSERVE + 3, 32'hFF, STATUS_UNKNOWN);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_BIST_STATUS, 0);
    expect_register(REG_COMMAND, 0);

    // frames for other nodes or with other commands pass unchanged
    ring_frame(1, 8'h50, REG_LOCK_THRESHOLD, 32'h0000_0123, 0, 20, tag);
    ring_frame(2, 8'h52, REG_ID, 0, 1, 20, tag);
    ring_frame(0, NODE_ADDRESS, REG_LOCK_MARGIN, 32'h0000_0045, 0, 20, tag);
    ring_frame(3, NODE_ADDRESS, REG_LOCK_MARGIN, 32'h0000_0046, 2, 20, tag);
    ring_frame(8'h81, NODE_ADDRESS, REG_LOCK_MARGIN, 32'h0000_0047, 0, 20, tag);
    expect_register(REG_LOCK_THRESHOLD, register_expected(REG_LOCK_THRESHOLD));
    expect_register(REG_LOCK_MARGIN, register_expected(REG_LOCK_MARGIN));

    // a frame whose request is due nine ring cycles after a cut frame's finds the handshake idle again
    ring_frame(2, NODE_ADDRESS, REG_ID, 0, 0, 9, other);
    ring_frame(1, NODE_ADDRESS, REG_LOCK_MARGIN, 32'h0000_00AB, 0, 20, tag);
    ring_wait(tag, status, value);
    if (status != STATUS_DONE || value != 0) fail($sformatf("frame after a cut frame: status %0d, data %h", status, value));
    else register_written(REG_LOCK_MARGIN, 32'h0000_00AB);
    if (ring_status_of.exists(other)) fail("a cut frame sent a status");
    expect_register(REG_LOCK_MARGIN, register_expected(REG_LOCK_MARGIN));

    // with the core in reset a cut frame's request stays up, so the next frame is busy until its byte 19
    ring_busy_in_core_reset();

    // a frame cut after its handshake sends no status, and the next one is served
    ring_frame(2, NODE_ADDRESS, REG_ID, 0, 0, 17, other);
    ring_frame(2, NODE_ADDRESS, REG_LOCK_THRESHOLD, 0, 0, 20, tag);
    ring_wait(tag, status, value);
    if (status != STATUS_DONE || value != register_expected(REG_LOCK_THRESHOLD)) begin
      fail($sformatf("frame after a cut frame: status %0d, value %h", status, value));
    end
    if (ring_status_of.exists(other)) fail("a cut frame sent a status");

    // random accesses, back to back
    tags.delete();
    registers.delete();
    expected_status.delete();
    expected_value.delete();
    for (int k = 0; k < 32; k++) begin
      int address = bench_random.below(10) < 8 ? bench_random.below(8) : bench_random.below(64);
      bit write = bench_random.below(2) == 1;
      logic [31:0] data = bench_random.next();
      bit known = address <= REG_BIST_CYCLES || (address >= REG_CARRIER_STATUS && address < REG_RATE_MASK + 4) ||
                  (address >= REG_BIST_RESULT && address < REG_BIST_RESULT + 6) ||
                  (address >= REG_COLLAR_OBSERVE && address < REG_COLLAR_OBSERVE + 6);
      if (address == REG_COMMAND && write) data = 0;
      ring_frame(write ? 1 : 2, NODE_ADDRESS, address, data, bench_random.below(4), 20, tag);
      tags.push_back(tag);
      registers.push_back(address);
      value_checked.push_back(!write && !(address >= REG_COLLAR_OBSERVE && address < REG_COLLAR_OBSERVE + 6));
      if (write) begin
        expected_status.push_back(is_writable(address) ? STATUS_DONE : STATUS_UNKNOWN);
        if (is_writable(address)) register_written(address, data);
        expected_value.push_back(0);
      end else begin
        expected_status.push_back(known ? STATUS_DONE : STATUS_UNKNOWN);
        if (is_writable(address) || address == REG_ID) expected_value.push_back(register_expected(address));
        else expected_value.push_back(0);
      end
    end
    foreach (tags[k]) begin
      ring_wait(tags[k], status, value);
      if (status != expected_status[k]) begin
        fail($sformatf("random access %0d to register %h: status %0d, expected %0d", k, registers[k], status,
                       expected_status[k]));
      end
      if (value_checked[k] && value != expected_value[k]) begin
        fail($sformatf("random read %0d of register %h: %h, expected %h", k, registers[k], value, expected_value[k]));
      end
    end
    wait_cycles(200);

    // in scan test mode the ring reset comes straight from its pin, so the byte sampled at the first edge
    // after the release is forwarded
    test_mode = 1'b1;
    @(posedge clk_ring);
    #5.0;
    rst_ring_n = 1'b0;
    ring_frame(1, NODE_ADDRESS - 1, REG_LOCK_THRESHOLD, 32'h0000_0321, 0, 20, tag);
    @(posedge clk_ring);
    #5.0;
    rst_ring_n = 1'b1;
    ring_released_at = ring_cycle;
    repeat (24) @(posedge clk_ring);
    if (!ring_tag_edge.exists(tag) || ring_tag_edge[tag] != ring_released_at + 1) begin
      fail("the frame after a ring reset in test mode did not start at the first edge");
    end
    @(posedge clk_ring);
    test_mode = 1'b0;
    expect_register(REG_LOCK_THRESHOLD, register_expected(REG_LOCK_THRESHOLD));
    wait_cycles(100);
  endtask

  // A cut frame leaves its request up while the core is in reset. The next frame's request is due before its
  // own byte 19, so it gets busy and no data, and the core leaves reset during that frame to show that the
  // frame had no effect. Byte 19 drops the old request, and the access after it is served.
  task automatic ring_busy_in_core_reset();
    int status;
    logic [31:0] value;
    int cut;
    int tag;
    int late_tag;
    for (int k = 0; k < 2; k++) begin
      @(posedge clk_core);
      #3.0;
      core_reset_begin();
      wait_cycles(4);
      ring_frame(2, NODE_ADDRESS, REG_LOCK_THRESHOLD, 0, 0, 8 + k, cut);
      if (k == 0) ring_frame(1, NODE_ADDRESS, REG_LOSS_THRESHOLD, 32'h0000_0155, 0, 20, tag);
      else ring_frame(2, NODE_ADDRESS, REG_ID, 0, 0, 20, tag);
      ring_frame(1, NODE_ADDRESS, REG_LOSS_WINDOWS, 32'(5 + k), 0, 20, late_tag);
      wait_frame_byte(tag, 9);
      @(posedge clk_core);
      #3.0;
      rst_core_n = 1'b1;
      ring_wait(tag, status, value);
      if (status != STATUS_BUSY || value != 0) begin
        fail($sformatf("frame behind a request left up by a cut frame: status %0d, data %h, expected busy", status, value));
      end
      ring_wait(late_tag, status, value);
      if (status != STATUS_DONE) fail($sformatf("access after a dropped request: status %0d", status));
      else register_written(REG_LOSS_WINDOWS, 32'(5 + k));
      if (ring_status_of.exists(cut)) fail("a cut frame sent a status");
      expect_register(REG_LOSS_THRESHOLD, register_expected(REG_LOSS_THRESHOLD));
      expect_register(REG_LOSS_WINDOWS, register_expected(REG_LOSS_WINDOWS));
    end
  endtask

  // Backlog at the rate limits: ready low one cycle in 100 at 80 Msym/s, and rate 7/8 at one symbol a cycle
  task automatic test_backlog();
    longint locked_at;
    watchdog_cycles = 60_000;
    configure_carrier(0, 0, 0, 0);
    set_source(0, 1, 1);
    ready_period[0] = 100;
    configure_carrier(1, 1, 1, 0);
    set_source(1, 3, 4);
    configure_carrier(2, 3, 2, 0);
    set_source(2, 3, 5);
    configure_carrier(3, 4, 3, 0);
    set_source(3, 1, 1);
    power_up();
    resume_sources(4'hF);
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS * 5 / 3 + 400);
    locked_at = core_cycle;
    for (int k = 0; k < 4; k++) begin
      while (core_cycle < locked_at + (k + 1) * 10_000) @(posedge clk_core);
      check_all_status();
    end

    // the spare at lock depends on the decision latency, so carrier 0 runs on to its overflow
    while (model[0].overflows == 0 && core_cycle < locked_at + 50_000) @(posedge clk_core);
    wait_cycles(500);
    check_all_status();
    if (model[0].overflows < 1) model[0].error("no overflow after 400 cycles of ready low");
    if (model[1].overflows != 0 || model[2].overflows != 0) fail("overflow at the highest sustained input rate");
    if (model[3].overflows < 2) model[3].error("rate 7/8 at one symbol a cycle did not overflow repeatedly");

    // ready held low on the other two until the writer is a little past a full buffer ahead, and each
    // overflow flag reads back set
    ready_low_per_million[1] = 1_000_000;
    ready_low_per_million[2] = 1_000_000;
    while ((ready_low_per_million[1] > 0 || ready_low_per_million[2] > 0) && core_cycle < locked_at + 56_000) begin
      @(posedge clk_core);
      for (int c = 1; c < 3; c++) begin
        if (model[c].backlog() >= BUFFER_SYMBOLS + 24) ready_low_per_million[c] = 0;
      end
    end
    while ((model[1].overflows == 0 || model[2].overflows == 0) && core_cycle < locked_at + 57_000) @(posedge clk_core);
    wait_cycles(200);
    check_all_status();
    for (int c = 1; c < 3; c++) begin
      if (model[c].overflows != 1) model[c].error("no overflow with ready held low");
    end
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (model[c].locks != 1) model[c].error("lock not kept");
    end
  endtask

  // Resets: ring alone, core alone, a core reset shorter than a ring cycle, and accesses right after each
  task automatic test_resets();
    int rates [NUM_CARRIERS] = '{0, 2, 1, 4};
    int status;
    logic [31:0] value;
    int write_tag;
    int read_tag;
    int late_tag;
    watchdog_cycles = 80_000;
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      configure_carrier(c, rates[c], (c + 1) % 4, c == 3);
      set_source(c, 1, 1);
      set_locked_source(c, 1, 2);
      ready_low_per_million[c] = 50_000;
      source_on[c] = 1;
    end
    power_up();
    wait_locked(4'hF, 3 * WINDOW_SYMBOLS + 400);
    wait_cycles(500);

    // ring reset in the handshake of a write; the core keeps its locks
    ring_frame(1, NODE_ADDRESS, REG_LOSS_THRESHOLD, 300, 0, 20, write_tag);
    wait_frame_byte(write_tag, 5 + bench_random.below(8));
    #4.5;
    rst_ring_n = 1'b0;
    ring_queue.delete();
    ring_queue_tag.delete();
    repeat (4) @(posedge clk_ring);
    #10.0;
    rst_ring_n = 1'b1;
    ring_released_at = ring_cycle;
    ring_frame(2, NODE_ADDRESS, REG_LOSS_THRESHOLD, 0, 0, 20, read_tag);
    ring_wait(read_tag, status, value);
    if (ring_tag_edge[read_tag] != ring_released_at + 5) begin
      fail("the frame after the ring reset did not start in the first cycle the ring takes");
    end
    if (status != STATUS_DONE || (value != 300 && value != DEFAULT_LOSS_THRESHOLD)) begin
      fail($sformatf("write met by a ring reset: status %0d, value %0d", status, value));
    end
    if (value == 300) note("the write met by the ring reset was done");
    else note("the write met by the ring reset was not done");
    if (value == 300) ring_write(REG_LOSS_THRESHOLD, DEFAULT_LOSS_THRESHOLD);
    expect_register(REG_LOCK_THRESHOLD, DEFAULT_LOCK_THRESHOLD);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      if (model[c].state != CARRIER_LOCKED || model[c].locks != 1) model[c].error("lock not kept through a ring reset");
    end
    wait_cycles(300);

    // core reset in mid-traffic, met by two accesses; a third meets the first cycles after it
    ring_frame(1, NODE_ADDRESS, REG_LOCK_THRESHOLD, 1000, 0, 20, write_tag);
    ring_frame(2, NODE_ADDRESS, REG_ID, 0, 0, 20, read_tag);
    ring_frame(1, NODE_ADDRESS, REG_LOCK_MARGIN, 32'h155, 0, 20, late_tag);
    wait_frame_byte(write_tag, 3);
    #4.5;
    core_reset_begin();
    // release between 100 ns before and 20 ns after the third access raises its request
    wait_frame_byte(late_tag, 4);
    #(19.5 + bench_random.below(120));
    @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b1;
    ring_wait(write_tag, status, value);
    if (status != STATUS_NO_RESPONSE) fail($sformatf("write met by a core reset: status %0d", status));
    ring_wait(read_tag, status, value);
    if (status != STATUS_NO_RESPONSE || value != 0) fail($sformatf("read in a core reset: status %0d, data %h", status, value));
    ring_wait(late_tag, status, value);
    if (status == STATUS_DONE) register_written(REG_LOCK_MARGIN, 32'h155);
    else if (status != STATUS_NO_RESPONSE) fail($sformatf("write right after a core reset: status %0d", status));
    note($sformatf("the write right after the core reset got status %0d", status));
    expect_register(REG_LOCK_MARGIN, register_expected(REG_LOCK_MARGIN));
    expect_register(REG_LOCK_THRESHOLD, DEFAULT_LOCK_THRESHOLD);
    ring_write(REG_LOCK_MARGIN, DEFAULT_LOCK_MARGIN);
    wait_relock(4'hF, 2, 3 * WINDOW_SYMBOLS + 600);
    wait_cycles(500);

    // core reset shorter than a ring cycle, from the rise of an access's request
    ring_frame(1, NODE_ADDRESS, REG_LOSS_THRESHOLD, 200, 0, 20, write_tag);
    wait_frame_byte(write_tag, 7);
    #1.5;
    core_reset_begin();
    repeat (2) @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b1;
    ring_wait(write_tag, status, value);
    if (status != STATUS_NO_RESPONSE) fail($sformatf("write met by a short core reset: status %0d", status));
    expect_register(REG_LOSS_THRESHOLD, DEFAULT_LOSS_THRESHOLD);
    wait_relock(4'hF, 3, 3 * WINDOW_SYMBOLS + 600);
    wait_cycles(1000);
    check_all_status();

    // core resets of five cycles from the rise of a write's request, on a register and on a BIST start
    five_cycle_reset(REG_LOCK_MARGIN, 32'h0000_00AB);
    five_cycle_reset(REG_COMMAND, 32'h0000_0100);
    expect_register(REG_BIST_STATUS, 0);
    wait_relock(4'hF, 4, 3 * WINDOW_SYMBOLS + 600);
    expect_register(REG_BIST_STATUS, 0);
    expect_register(REG_BIST_CYCLES, 0);
    check_all_status();

    // core resets in mid-window, each followed by new hypotheses, half of them in each of seeds 1 and 2
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      reset_round((seed % 2 == 1 ? 0 : RESET_ROUNDS) + round);
    end
  endtask

  // The core leaves reset with the request still up and must not take it, so the access gets no
  // response and has no effect
  task automatic five_cycle_reset(int register_address, logic [31:0] data);
    int tag;
    int status;
    logic [31:0] value;
    ring_frame(1, NODE_ADDRESS, register_address, data, 0, 20, tag);
    wait_frame_byte(tag, 7);
    @(posedge clk_core);
    #3.0;
    core_reset_begin();
    repeat (5) @(posedge clk_core);
    #3.0;
    rst_core_n = 1'b1;
    ring_wait(tag, status, value);
    if (status != STATUS_NO_RESPONSE) begin
      fail($sformatf("write of %h to register %h met by a five-cycle core reset: status %0d", data, register_address, status));
    end
    if (register_address != REG_COMMAND) expect_register(register_address, register_expected(register_address));
  endtask

  localparam int RESET_ROUNDS = 12;

  // A core reset in the middle of a window, after which every carrier sends a new hypothesis. Counters
  // that the reset did not clear would carry counts of the old stream into window 0, so the first decision
  // is made with LOCK_THRESHOLD at the highest best score of the four and LOCK_MARGIN at the smallest gap.
  task automatic reset_round(int round);
    decision_t decision;
    int threshold = 0;
    int margin = 4095;
    longint limit;
    bit all;
    while (model[0].bank.window_symbols < WINDOW_SYMBOLS / 2) @(posedge clk_core);
    @(posedge clk_core);
    #3.0;
    core_reset_begin();
    for (int c = 0; c < NUM_CARRIERS; c++) source_on[c] = 0;
    wait_cycles(2);
    #3.0;
    rst_core_n = 1'b1;
    wait_cycles(4);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      int hypothesis = ((round + 2 * RESET_ROUNDS * c) * 37 + 11) % NUM_HYPOTHESES;
      int rate = rate_of_hypothesis(hypothesis);
      int phase = hypothesis / NUM_OFFSETS;
      tx[c].configure(rate, phase % 2 + 2 * bench_random.below(2), phase >= 2, alignment_of_hypothesis(hypothesis), 0);
      note($sformatf("carrier %0d: hypothesis %0d after the core reset", c, hypothesis));
      set_source(c, 1, 1);
      set_locked_source(c, LOCKED_NUMERATOR[rate], LOCKED_DENOMINATOR[rate]);
      source_budget[c] = 3 * WINDOW_SYMBOLS - 1;
    end

    // Status before the sources resume. Both seeds have carriers locked at rate 5/6 before some of these
    // resets, so a conjugation bit that the reset missed shows here.
    check_all_status();
    resume_sources(4'hF);

    limit = core_cycle + 3 * WINDOW_SYMBOLS + 100;
    do begin
      @(posedge clk_core);
      all = 1;
      for (int c = 0; c < NUM_CARRIERS; c++) begin
        if (!(model[c].windows_done == 2 && model[c].bank.window_symbols == WINDOW_SYMBOLS - 1)) all = 0;
      end
    end while (!all && core_cycle < limit);
    for (int c = 0; c < NUM_CARRIERS; c++) begin
      decision = predict_decision(c);
      if (decision.best_score > threshold) threshold = decision.best_score;
      if (decision.second_score - decision.best_score < margin) margin = decision.second_score - decision.best_score;
    end
    ring_write(REG_LOCK_THRESHOLD, threshold);
    ring_write(REG_LOCK_MARGIN, margin);
    for (int c = 0; c < NUM_CARRIERS; c++) source_budget[c] = -1;
    wait_locked(4'hF, LOCK_DEADLINE + 100);
  endtask

  // Returns half a nanosecond after the edge that samples byte byte_index of a frame
  task automatic wait_frame_byte(int tag, int byte_index);
    while (!ring_tag_edge.exists(tag)) @(posedge clk_ring);
    while (ring_cycle < ring_tag_edge[tag] + byte_index) begin
      @(posedge clk_ring);
      #0.5;
    end
  endtask

  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    for (int c = 0; c < NUM_CARRIERS; c++) model[c].core_reset();
    reset_registers();
    held_for_bist = 0;
  endtask

endmodule
