diff -ruN a/tb/acq_tb.sv b/tb/acq_tb.sv
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -130,6 +130,8 @@
   int source_budget [NUM_CARRIERS];
   longint aim_cycle [NUM_CARRIERS];
   bit aim_hold [NUM_CARRIERS];
+  bit symbol_hold [NUM_CARRIERS];
+  bit third_window_bad [NUM_CARRIERS];
   longint landing_latency;
   localparam int SLOW_TAIL_SYMBOLS = 16;
   localparam int SLOW_TAIL_SPACING = 32;
@@ -339,7 +341,8 @@
       m.restart_pending = 1;
     end
 
-    send = source_on[c] && !aim_hold[c] && !m.pause_request && source_budget[c] != 0 && (landing || source_fires(c));
+    send = source_on[c] && !aim_hold[c] && !symbol_hold[c] && !m.pause_request && source_budget[c] != 0 &&
+           (landing || source_fires(c));
     if (send && source_budget[c] > 0) source_budget[c]--;
     if (!send) begin
       logic [7:0] noise = bench_random.next();
@@ -362,6 +365,11 @@
     end
     m.take(symbol, core_cycle + 1, m.landing_open() ? tx[c].expected_hypothesis(tx[c].symbols_sent - 1) : -1);
 
+    // window 3 of a search in a turned channel, so a lock at window 2 is lost at window 3
+    if (third_window_bad[c] && m.bank.window_symbols == 0 && m.windows_done == 3 && m.state != CARRIER_IDLE) begin
+      tx[c].set_channel((tx[c].rotation + 1) % 4, tx[c].conjugate);
+    end
+
     // a new channel from the next window on
     if (channel_change_due[c] && m.bank.window_symbols == 0 && m.state == CARRIER_LOCKED) begin
       tx[c].set_channel(channel_change_rotation[c], channel_change_conjugate[c]);
@@ -536,9 +544,14 @@
     endcase
   endfunction
 
+  function automatic bit is_loss_count(int register_address);
+    return register_address >= REG_LOSS_COUNT && register_address < REG_LOSS_COUNT + NUM_CARRIERS;
+  endfunction
+
   function automatic bit is_writable(int register_address);
     return (register_address >= REG_LOCK_THRESHOLD && register_address <= REG_COMMAND) ||
-           (register_address >= REG_RATE_MASK && register_address < REG_RATE_MASK + NUM_CARRIERS);
+           (register_address >= REG_RATE_MASK && register_address < REG_RATE_MASK + NUM_CARRIERS) ||
+           is_loss_count(register_address);
   endfunction
 
   function automatic void register_written(int register_address, logic [31:0] value);
@@ -552,6 +565,7 @@
         if (register_address >= REG_RATE_MASK && register_address < REG_RATE_MASK + NUM_CARRIERS) begin
           rate_mask_register[register_address - REG_RATE_MASK] = int'(kept);
         end
+        if (is_loss_count(register_address)) model[register_address - REG_LOSS_COUNT].loss_count = 0;
       end
     endcase
   endfunction
@@ -595,10 +609,43 @@
       REG_LOSS_THRESHOLD: return loss_threshold;
       REG_LOSS_WINDOWS: return loss_windows;
       REG_COMMAND: return 0;
-      default: return rate_mask_register[register_address - REG_RATE_MASK];
+      default: begin
+        if (is_loss_count(register_address)) return model[register_address - REG_LOSS_COUNT].loss_count;
+        return rate_mask_register[register_address - REG_RATE_MASK];
+      end
     endcase
   endfunction
 
+  // LOSS_COUNT against the model. A loss decided while the frame is on the ring may be counted or not
+  // yet, because the count rises a cycle before lock_locked falls.
+  task automatic check_loss_count(int c);
+    int lowest = model[c].loss_count;
+    int highest;
+    logic [31:0] value;
+    ring_read(REG_LOSS_COUNT + c, value);
+    highest = model[c].loss_count;
+    if (highest < lowest) lowest = highest;
+    if (model[c].state == CARRIER_FALL_DUE && model[c].pause_request && highest < LOSS_COUNT_LIMIT) highest++;
+    if (value < lowest || value > highest) begin
+      fail($sformatf("carrier %0d: LOSS_COUNT reads %0d, expected %0d", c, value, model[c].loss_count));
+    end
+  endtask
+
+  task automatic check_loss_counts();
+    for (int c = 0; c < NUM_CARRIERS; c++) check_loss_count(c);
+  endtask
+
+  // A write of any value clears the count, with status 0x01 and no data
+  task automatic clear_loss_count(int c);
+    int tag;
+    int status;
+    logic [31:0] reply;
+    ring_frame(1, NODE_ADDRESS, REG_LOSS_COUNT + c, bench_random.next(), 0, 20, tag);
+    ring_wait(tag, status, reply);
+    if (status != STATUS_DONE || reply != 0) fail($sformatf("write of LOSS_COUNT%0d: status %0d, data %h", c, status, reply));
+    model[c].loss_count = 0;
+  endtask
+
   // CARRIER_STATUS against the model, where nothing changed while the frame was on the ring
   task automatic check_carrier_status(int c);
     carrier_state_t state_before = model[c].state;
@@ -746,6 +793,8 @@
       source_budget[c] = -1;
       aim_cycle[c] = -1;
       aim_hold[c] = 0;
+      symbol_hold[c] = 0;
+      third_window_bad[c] = 0;
       previous_valid[c] = 0;
       previous_ready[c] = 0;
       previous_pair[c] = '0;
@@ -772,6 +821,7 @@
       "ring": test_ring();
       "backlog": test_backlog();
       "resets": test_resets();
+      "saturation": test_saturation();
       default: fail($sformatf("unknown test '%s'", test_name));
     endcase
     finish_run();
@@ -1162,6 +1212,9 @@
       join_none
     end
     while (sweeps_running > 0) @(posedge clk_core);
+
+    // restart commands and twin swaps are not losses
+    check_loss_counts();
   endtask
 
   // Highest sustained input rates, a little lowered for ready held low now and then
@@ -1444,6 +1497,7 @@
     while (!(model[0].windows_done == 0 && model[0].stream.size() > model[0].segment_start + 64)) @(posedge clk_core);
     check_carrier_status(0);
     wait_relock(4'b0011, 2, 9000);
+    check_loss_counts();
 
     // one bad window loses the lock with LOSS_WINDOWS at 0
     ring_write(REG_LOSS_WINDOWS, 0);
@@ -1464,12 +1518,20 @@
     end
     wait_cycles(1000);
     check_all_status();
+    check_loss_counts();
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      if (model[c].loss_count != 1) model[c].error($sformatf("%0d losses of lock, expected 1", model[c].loss_count));
+    end
 
+    // restart commands, in traffic or not, leave the counts
     restart_while_flowing();
     restart_on_window_end();
     restart_on_first_check();
     restart_before_decision();
     restart_into_drains();
+    check_loss_counts();
+    clear_loss_count(1);
+    expect_register(REG_LOSS_COUNT + 1, 0);
 
     // Noisy rate 1/2 carriers, about 11 violations a window, against LOSS_THRESHOLD 23: a window of 12
     // to 15 violations (scaled 24 to 30) loses the lock and one of 11 (scaled 22) keeps it
@@ -1487,6 +1549,13 @@
       note($sformatf("carrier %0d: %0d locks on the noisy stream", c, model[c].locks - first[c]));
       if (model[c].locks == first[c]) model[c].error("never locked on the noisy stream");
     end
+
+    // every loss counted, once the last decisions are out
+    pause_sources(4'hF);
+    wait_cycles(LOCK_DEADLINE + 64);
+    check_loss_counts();
+    ring_write(REG_LOSS_THRESHOLD, DEFAULT_LOSS_THRESHOLD);
+    loss_count_timing();
   endtask
 
   // Restart commands landing on symbols in flow at rates 3/4 (carriers 0 and 1) and 2/3 (2 and 3), one
@@ -1801,6 +1870,294 @@
     wait_next_lock(4'hF, locks, 1500, 3 * WINDOW_SYMBOLS + 2500);
   endtask
 
+  // Same-cycle outcomes of LOSS_COUNT, at cycles found from the ports. lock_locked falls two cycles after
+  // the loss cycle, so a first loss of each hypothesis gives the latency from the take cycle of the bad
+  // window's last symbol to the loss cycle. A restart command reaches the lock control one cycle after its
+  // write cycle and, like a loss there, drops lock_locked two cycles later, which gives the latency from a
+  // frame's request cycle to its write cycle. Each later loss is then aimed: the bad window's last symbol
+  // is held back, and it and the frame are sent so that the write cycle falls offset cycles after the
+  // loss cycle.
+  localparam int TIMED_LOSS = 0;
+  localparam int TIMED_RESTART = 1;
+  localparam int TIMED_CLEAR = 2;
+  localparam int TIMED_BIST = 3;
+
+  longint write_latency;
+  longint bist_latency;
+  int decision_latency [int];
+
+  function automatic realtime next_ring_edge(realtime t);
+    realtime first_edge = ring_phase_ns + 20.0;
+    if (t < first_edge) return first_edge;
+    return first_edge + 40.0 * ($floor((t - first_edge) / 40.0) + 1.0);
+  endfunction
+
+  // Core cycle of the request of a frame whose byte 0 is queued at the ring edge at time start_edge
+  function automatic longint request_from_edge(realtime start_edge);
+    return core_cycle_at(start_edge + 8 * 40.0 + 0.5);
+  endfunction
+
+  task automatic wait_lock_fall(int c, longint start);
+    longint limit = core_cycle + 2 * WINDOW_SYMBOLS;
+    while (model[c].fall_cycle <= start && core_cycle < limit) @(posedge clk_core);
+    if (model[c].fall_cycle <= start) model[c].error("lock_locked did not fall");
+  endtask
+
+  task automatic wait_timed_lock(int c);
+    longint limit = core_cycle + 4 * WINDOW_SYMBOLS + 600;
+    while (model[c].state != CARRIER_LOCKED && core_cycle < limit) @(posedge clk_core);
+    if (model[c].state != CARRIER_LOCKED) model[c].error("no lock for a timed loss");
+  endtask
+
+  task automatic measure_write_latency(int c);
+    int tag;
+    int status;
+    logic [31:0] reply;
+    longint request;
+    wait_timed_lock(c);
+    wait_cycles(32);
+    source_on[c] = 0;
+    wait_cycles(16);
+    model[c].stop(core_cycle + 400);
+    ring_frame(1, NODE_ADDRESS, REG_COMMAND, 1 << c, 0, 20, tag);
+    wait_frame_byte(tag, 7);
+    request = core_cycle;
+    ring_wait(tag, status, reply);
+    if (status != STATUS_DONE) fail($sformatf("restart command: status %0d", status));
+    wait_lock_fall(c, request);
+    write_latency = model[c].fall_cycle - 3 - request;
+    note($sformatf("a frame writes %0d cycles after its request rises", write_latency));
+    model[c].state = CARRIER_IDLE;
+    model[c].restart_pending = 1;
+    resume_sources(1 << c);
+  endtask
+
+  // A BIST start is assumed to hold the carrier like a restart, dropping lock_locked two cycles after the
+  // hold reaches the lock control, so its latency from the write cycle to that fall is measured here
+  task automatic measure_bist_latency(int c);
+    int tag;
+    int status;
+    logic [31:0] reply;
+    longint request;
+    wait_timed_lock(c);
+    wait_cycles(32);
+    source_on[c] = 0;
+    wait_cycles(16);
+    foreach (model[k]) model[k].stop(core_cycle + 400);
+    ring_frame(1, NODE_ADDRESS, REG_COMMAND, 32'h100, 0, 20, tag);
+    wait_frame_byte(tag, 7);
+    request = core_cycle;
+    ring_wait(tag, status, reply);
+    if (status != STATUS_DONE) fail($sformatf("BIST start: status %0d", status));
+    wait_lock_fall(c, request);
+    bist_latency = model[c].fall_cycle - request - write_latency;
+    note($sformatf("a BIST start drops lock_locked %0d cycles after its write cycle", bist_latency));
+    wait_bist_end(c);
+  endtask
+
+  // The carrier restarts when BIST ends, with its next symbol the first of window 0
+  task automatic wait_bist_end(int c);
+    logic [31:0] value;
+    longint limit = core_cycle + 45_000;
+    held_for_bist = 1;
+    do begin
+      wait_cycles(200);
+      ring_read(REG_BIST_STATUS, value);
+    end while (!value[1] && core_cycle < limit);
+    if (!value[1]) fail("BIST not done");
+    wait_cycles(64);
+    held_for_bist = 0;
+    foreach (model[k]) begin
+      model[k].state = CARRIER_IDLE;
+      model[k].restart_pending = 1;
+    end
+    resume_sources(1 << c);
+  endtask
+
+  task automatic timed_loss(int c, int kind, int offset, int target = -1);
+    longint limit = core_cycle + 4 * WINDOW_SYMBOLS + 600;
+    longint now;
+    longint take = 0;
+    longint loss = 0;
+    longint write = 0;
+    longint request = 0;
+    longint fall;
+    realtime start_edge = 0.0;
+    int hypothesis;
+    int count_before = model[c].loss_count;
+    int expected;
+    int expected_target = 0;
+    int tag = 0;
+    int status;
+    logic [31:0] reply;
+    bit found = 0;
+
+    wait_timed_lock(c);
+    while (!(model[c].windows_done == 3 && model[c].bank.window_symbols == WINDOW_SYMBOLS - 1) && core_cycle < limit) begin
+      @(posedge clk_core);
+    end
+    symbol_hold[c] = 1;
+    #1.0;
+    now = core_cycle;
+    hypothesis = model[c].locked_hypothesis;
+    if (model[c].state != CARRIER_LOCKED || model[c].windows_done != 3) begin
+      model[c].error("not locked at the end of window 3");
+      symbol_hold[c] = 0;
+      return;
+    end
+
+    // the take cycle of the last symbol, and the ring edge that starts the frame
+    if (kind == TIMED_LOSS) begin
+      take = now + 2;
+      found = 1;
+    end else if (!decision_latency.exists(hypothesis)) begin
+      fail($sformatf("no decision latency measured for hypothesis %0d", hypothesis));
+    end else begin
+      for (int delay = 2; delay < 6 && !found; delay++) begin
+        take = now + delay;
+        loss = take + decision_latency[hypothesis];
+        write = loss + offset;
+        if (kind == TIMED_BIST) write -= bist_latency - 2;
+        start_edge = next_ring_edge($realtime);
+        for (int k = 0; k < 200 && !found; k++) begin
+          if (request_from_edge(start_edge) + write_latency == write) found = 1;
+          else start_edge += 40.0;
+        end
+      end
+    end
+    if (!found) begin
+      fail($sformatf("no ring edge gives a write %0d cycles from the loss", offset));
+      symbol_hold[c] = 0;
+      return;
+    end
+    fork
+      begin
+        while (core_cycle < take - 1) begin
+          @(posedge clk_core);
+          #1.0;
+        end
+        symbol_hold[c] = 0;
+      end
+      begin
+        if (kind != TIMED_LOSS) begin
+          if (start_edge - 39.0 > $realtime) #(start_edge - 39.0 - $realtime);
+          if (kind == TIMED_RESTART) ring_frame(1, NODE_ADDRESS, REG_COMMAND, 1 << c, 0, 20, tag);
+          else if (kind == TIMED_BIST) begin
+            foreach (model[k]) if (k != c) model[k].stop(core_cycle + 400);
+            ring_frame(1, NODE_ADDRESS, REG_COMMAND, 32'h100, 0, 20, tag);
+          end
+          else ring_frame(1, NODE_ADDRESS, REG_LOSS_COUNT + (target < 0 ? c : target), bench_random.next(), 0, 20, tag);
+          wait_frame_byte(tag, 7);
+          request = core_cycle;
+        end
+      end
+    join
+    while (core_cycle < take) begin
+      @(posedge clk_core);
+      #1.0;
+    end
+    if (kind == TIMED_BIST) source_on[c] = 0;
+    if (model[c].take_cycle[model[c].take_cycle.size() - 1] != take || model[c].state != CARRIER_FALL_DUE) begin
+      model[c].error($sformatf("the last symbol of the bad window was not taken in cycle %0d", take));
+    end
+    wait_lock_fall(c, take);
+    fall = model[c].fall_cycle;
+
+    if (kind == TIMED_LOSS) begin
+      decision_latency[hypothesis] = int'(fall - 2 - take);
+      expected = count_before < LOSS_COUNT_LIMIT ? count_before + 1 : count_before;
+      note($sformatf("carrier %0d: hypothesis %0d loses its lock %0d cycles after the last symbol of its bad window",
+                     c, hypothesis, decision_latency[hypothesis]));
+    end else begin
+      longint fall_expected = loss + 2;
+      if (kind == TIMED_RESTART && write + 1 < loss) fall_expected = write + 3;
+      if (kind == TIMED_BIST && offset <= 0) fall_expected = write + bist_latency;
+      ring_wait(tag, status, reply);
+      if (status != STATUS_DONE || reply != 0) fail($sformatf("timed write: status %0d, data %h", status, reply));
+      if (request + write_latency != write) fail($sformatf("request in cycle %0d, aimed at %0d", request, write - write_latency));
+      if (fall != fall_expected) begin
+        fail($sformatf("carrier %0d: lock_locked fell in cycle %0d, expected %0d from loss cycle %0d and write cycle %0d",
+                       c, fall, fall_expected, loss, write));
+      end
+      if (kind == TIMED_RESTART) begin
+        expected = offset >= -1 && count_before < LOSS_COUNT_LIMIT ? count_before + 1 : count_before;
+      end else if (kind == TIMED_BIST) begin
+        expected = offset >= 1 && count_before < LOSS_COUNT_LIMIT ? count_before + 1 : count_before;
+        wait_bist_end(c);
+      end else if (target < 0) begin
+        expected = offset <= 0 ? 1 : 0;
+      end else begin
+        expected = count_before < LOSS_COUNT_LIMIT ? count_before + 1 : count_before;
+        expected_target = 0;
+        model[target].loss_count = 0;
+      end
+      if (kind == TIMED_BIST) note($sformatf("carrier %0d: BIST hold %0d cycles from the loss cycle", c, offset));
+      else note($sformatf("carrier %0d: %s written %0d cycles from the loss cycle", c,
+                          kind == TIMED_RESTART ? "restart command" : $sformatf("LOSS_COUNT%0d", target < 0 ? c : target), offset));
+    end
+    model[c].loss_count = expected;
+    expect_register(REG_LOSS_COUNT + c, expected);
+    if (target >= 0) expect_register(REG_LOSS_COUNT + target, expected_target);
+  endtask
+
+  task automatic loss_count_timing();
+    int other;
+
+    // one write latency serves every ring edge only if none falls on a core edge or just before one
+    for (int k = 0; k < 5; k++) begin
+      realtime lead = ring_phase_ns + 20.0 + 40.0 * k - period_ns / 2.0;
+      lead -= period_ns * $floor(lead / period_ns);
+      if (lead < 0.01 || lead > period_ns - 0.5) fail($sformatf("ring phase %0.2f ns puts a ring edge on a core edge", ring_phase_ns));
+    end
+
+    restart_carriers(4'hF);
+    ring_write(REG_LOSS_WINDOWS, 1);
+    // carriers 2 and 3, on the other score engine, lose their locks freely so their counts climb
+    for (int c = 0; c < NUM_CARRIERS; c += c == 0 ? 2 : 1) begin
+      configure_carrier(c, c == 3 ? 2 : 0, c, 0);
+      forced_expectation[c] = -1;
+      set_source(c, 1, 1);
+      set_locked_source(c, 1, 1);
+      third_window_bad[c] = 1;
+    end
+    resume_sources(4'b1101);
+
+    measure_write_latency(0);
+    timed_loss(0, TIMED_LOSS, 0);
+    timed_loss(0, TIMED_LOSS, 0);
+
+    // a restart command meets the loss when it reaches the lock control in the loss cycle
+    for (int offset = -2; offset <= 0; offset++) timed_loss(0, TIMED_RESTART, offset);
+
+    // a clearing write in the loss cycle leaves 1
+    for (int offset = -1; offset <= 1; offset++) timed_loss(0, TIMED_CLEAR, offset);
+
+    // a clearing write to another carrier in the loss cycle
+    other = 1;
+    if (model[other].loss_count == 0) fail("no count to clear on carrier 1");
+    timed_loss(0, TIMED_CLEAR, 0, other);
+
+    // a BIST hold in the loss cycle takes the carrier to HELD uncounted; BIST holds every carrier, so
+    // carriers 2 and 3 stop first
+    pause_sources(4'b1100);
+    wait_cycles(LOCK_DEADLINE + 64);
+    third_window_bad[2] = 0;
+    third_window_bad[3] = 0;
+    measure_bist_latency(0);
+    for (int offset = 0; offset <= 1; offset++) timed_loss(0, TIMED_BIST, offset);
+
+    foreach (third_window_bad[c]) third_window_bad[c] = 0;
+    restart_carriers(4'hF);
+    wait_cycles(LOCK_DEADLINE + 64);
+    ring_write(REG_LOSS_WINDOWS, DEFAULT_LOSS_WINDOWS);
+    check_loss_counts();
+    for (int c = 2; c < NUM_CARRIERS; c++) begin
+      note($sformatf("carrier %0d: LOSS_COUNT at %0d", c, model[c].loss_count));
+      clear_loss_count(c);
+      expect_register(REG_LOSS_COUNT + c, 0);
+    end
+  endtask
+
   task automatic wait_relock(int carriers, int locks, int limit_cycles);
     longint limit = core_cycle + limit_cycles;
     bit all;
@@ -1875,6 +2232,16 @@
     wait_locked(relocking, 3 * WINDOW_SYMBOLS + 400);
     wait_cycles(1000);
 
+    // a loss on carrier 0 first, whose count BIST must leave as it is
+    ring_write(REG_LOSS_WINDOWS, 1);
+    channel_change_rotation[0] = (tx[0].rotation + 1) % 4;
+    channel_change_conjugate[0] = tx[0].conjugate;
+    channel_change_due[0] = 1;
+    while (model[0].losses == 0 && core_cycle < watchdog_cycles) @(posedge clk_core);
+    ring_write(REG_LOSS_WINDOWS, DEFAULT_LOSS_WINDOWS);
+    check_loss_counts();
+    if (model[0].loss_count != 1) model[0].error("no loss of lock before BIST");
+
     // start, with every carrier held
     started = core_cycle;
     for (int c = 0; c < NUM_CARRIERS; c++) model[c].stop(core_cycle + 200);
@@ -1930,9 +2297,10 @@
       ring_read(REG_COLLAR_OBSERVE + m, value);
     end
 
-    // every carrier relocks after one dwell
+    // every carrier relocks after one dwell, and holding them for BIST was no loss
     wait_locked(relocking, 3 * WINDOW_SYMBOLS + 400);
     check_all_status();
+    check_loss_counts();
     wait_cycles(1500);
     check_all_status();
   endtask
@@ -1947,7 +2315,7 @@
     logic [31:0] value;
     int tag;
     int other;
-    int unknown_registers [8] = '{'h08, 'h0F, 'h18, 'h1F, 'h26, 'h2E, 'h30, 'hFF};
+    int unknown_registers [8] = '{'h08, 'h0F, 'h1C, 'h1F, 'h26, 'h2E, 'h30, 'hFF};
     bit value_checked [$];
     watchdog_cycles = 20_000;
     power_up_at_start();
@@ -1961,9 +2329,16 @@
     for (int c = 0; c < NUM_CARRIERS; c++) begin
       expect_register(REG_CARRIER_STATUS + c, 0);
       expect_register(REG_RATE_MASK + c, 0);
+      expect_register(REG_LOSS_COUNT + c, 0);
     end
     for (int m = 0; m < 6; m++) expect_register(REG_BIST_RESULT + m, 0);
 
+    // a write of any value to a lock-loss count is done, returns no data and leaves it at 0
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      clear_loss_count(c);
+      expect_register(REG_LOSS_COUNT + c, 0);
+    end
+
     // sixteen back-to-back writes with 0 to 3 idle bytes, then read back
     for (int k = 0; k < 16; k++) begin
       int r = k % 8;
@@ -2056,7 +2431,7 @@
       int address = bench_random.below(10) < 8 ? bench_random.below(8) : bench_random.below(64);
       bit write = bench_random.below(2) == 1;
       logic [31:0] data = bench_random.next();
-      bit known = address <= REG_BIST_CYCLES || (address >= REG_CARRIER_STATUS && address < REG_RATE_MASK + 4) ||
+      bit known = address <= REG_BIST_CYCLES || (address >= REG_CARRIER_STATUS && address < REG_LOSS_COUNT + 4) ||
                   (address >= REG_BIST_RESULT && address < REG_BIST_RESULT + 6) ||
                   (address >= REG_COLLAR_OBSERVE && address < REG_COLLAR_OBSERVE + 6);
       if (address == REG_COMMAND && write) data = 0;
@@ -2191,6 +2566,9 @@
     for (int c = 0; c < NUM_CARRIERS; c++) begin
       if (model[c].locks != 1) model[c].error("lock not kept");
     end
+
+    // overflows are not losses
+    check_loss_counts();
   endtask
 
   // Resets: ring alone, core alone, a core reset shorter than a ring cycle, and accesses right after each
@@ -2213,6 +2591,20 @@
     wait_locked(4'hF, 3 * WINDOW_SYMBOLS + 400);
     wait_cycles(500);
 
+    // a loss on every carrier, so the counts show what each reset does to them
+    ring_write(REG_LOSS_WINDOWS, 1);
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      channel_change_rotation[c] = (tx[c].rotation + 1) % 4;
+      channel_change_conjugate[c] = tx[c].conjugate;
+      channel_change_due[c] = 1;
+    end
+    wait_relock(4'hF, 2, 3 * WINDOW_SYMBOLS + 2000);
+    ring_write(REG_LOSS_WINDOWS, DEFAULT_LOSS_WINDOWS);
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      if (model[c].loss_count != 1) model[c].error($sformatf("%0d losses of lock, expected 1", model[c].loss_count));
+    end
+    wait_cycles(300);
+
     // ring reset in the handshake of a write; the core keeps its locks
     ring_frame(1, NODE_ADDRESS, REG_LOSS_THRESHOLD, 300, 0, 20, write_tag);
     wait_frame_byte(write_tag, 5 + bench_random.below(8));
@@ -2237,8 +2629,11 @@
     if (value == 300) ring_write(REG_LOSS_THRESHOLD, DEFAULT_LOSS_THRESHOLD);
     expect_register(REG_LOCK_THRESHOLD, DEFAULT_LOCK_THRESHOLD);
     for (int c = 0; c < NUM_CARRIERS; c++) begin
-      if (model[c].state != CARRIER_LOCKED || model[c].locks != 1) model[c].error("lock not kept through a ring reset");
+      if (model[c].state != CARRIER_LOCKED || model[c].locks != 2) model[c].error("lock not kept through a ring reset");
     end
+
+    // each count read by the first frame after a ring reset of its own
+    for (int c = 0; c < NUM_CARRIERS; c++) ring_reset_then_read(c);
     wait_cycles(300);
 
     // core reset in mid-traffic, met by two accesses; a third meets the first cycles after it
@@ -2265,7 +2660,8 @@
     expect_register(REG_LOCK_MARGIN, register_expected(REG_LOCK_MARGIN));
     expect_register(REG_LOCK_THRESHOLD, DEFAULT_LOCK_THRESHOLD);
     ring_write(REG_LOCK_MARGIN, DEFAULT_LOCK_MARGIN);
-    wait_relock(4'hF, 2, 3 * WINDOW_SYMBOLS + 600);
+    wait_relock(4'hF, 3, 3 * WINDOW_SYMBOLS + 600);
+    for (int c = 0; c < NUM_CARRIERS; c++) expect_register(REG_LOSS_COUNT + c, 0);
     wait_cycles(500);
 
     // core reset shorter than a ring cycle, from the rise of an access's request
@@ -2279,7 +2675,7 @@
     ring_wait(write_tag, status, value);
     if (status != STATUS_NO_RESPONSE) fail($sformatf("write met by a short core reset: status %0d", status));
     expect_register(REG_LOSS_THRESHOLD, DEFAULT_LOSS_THRESHOLD);
-    wait_relock(4'hF, 3, 3 * WINDOW_SYMBOLS + 600);
+    wait_relock(4'hF, 4, 3 * WINDOW_SYMBOLS + 600);
     wait_cycles(1000);
     check_all_status();
 
@@ -2287,7 +2683,7 @@
     five_cycle_reset(REG_LOCK_MARGIN, 32'h0000_00AB);
     five_cycle_reset(REG_COMMAND, 32'h0000_0100);
     expect_register(REG_BIST_STATUS, 0);
-    wait_relock(4'hF, 4, 3 * WINDOW_SYMBOLS + 600);
+    wait_relock(4'hF, 5, 3 * WINDOW_SYMBOLS + 600);
     expect_register(REG_BIST_STATUS, 0);
     expect_register(REG_BIST_CYCLES, 0);
     check_all_status();
@@ -2298,6 +2694,77 @@
     end
   endtask
 
+  task automatic ring_reset_then_read(int c);
+    int tag;
+    int status;
+    logic [31:0] value;
+    @(posedge clk_ring);
+    #5.0;
+    rst_ring_n = 1'b0;
+    repeat (3) @(posedge clk_ring);
+    #10.0;
+    rst_ring_n = 1'b1;
+    ring_released_at = ring_cycle;
+    ring_frame(2, NODE_ADDRESS, REG_LOSS_COUNT + c, 0, 0, 20, tag);
+    ring_wait(tag, status, value);
+    if (ring_tag_edge[tag] != ring_released_at + 5) fail("the frame after a ring reset did not start in the first cycle the ring takes");
+    if (status != STATUS_DONE || value != model[c].loss_count) begin
+      fail($sformatf("LOSS_COUNT%0d after a ring reset: status %0d, value %0d, expected %0d", c, status, value, model[c].loss_count));
+    end
+  endtask
+
+  // Every carrier loses its lock at window 3 of each search, until each has lost it 258 times. The counts
+  // stop at 255, and a clearing write takes them to 0 before the next loss. This takes about 600,000
+  // cycles, so it runs outside the short runs.
+  localparam int SATURATION_LOSSES = LOSS_COUNT_LIMIT + 3;
+
+  task automatic test_saturation();
+    int rates [NUM_CARRIERS] = '{0, 1, 0, 2};
+    int fewest;
+    int losses [NUM_CARRIERS];
+    bit all_lost;
+    longint limit;
+    watchdog_cycles = 800_000;
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      configure_carrier(c, rates[c], c, 0);
+      set_source(c, 1, 1);
+      set_locked_source(c, 1, 1);
+      ready_low_per_million[c] = 10_000;
+      third_window_bad[c] = 1;
+      source_on[c] = 1;
+    end
+    power_up();
+    ring_write(REG_LOSS_WINDOWS, 1);
+    do begin
+      wait_cycles(20_000);
+      check_loss_counts();
+      fewest = SATURATION_LOSSES;
+      foreach (model[c]) if (model[c].losses < fewest) fewest = model[c].losses;
+      note($sformatf("at least %0d losses of lock on every carrier", fewest));
+    end while (fewest < SATURATION_LOSSES && core_cycle < watchdog_cycles - 20_000);
+
+    // held at 255, then cleared, then one more loss
+    pause_sources(4'hF);
+    wait_cycles(LOCK_DEADLINE + 64);
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      if (model[c].losses < SATURATION_LOSSES) model[c].error($sformatf("only %0d losses of lock", model[c].losses));
+      expect_register(REG_LOSS_COUNT + c, LOSS_COUNT_LIMIT);
+      clear_loss_count(c);
+      expect_register(REG_LOSS_COUNT + c, 0);
+      losses[c] = model[c].losses;
+    end
+    resume_sources(4'hF);
+    limit = core_cycle + 6 * WINDOW_SYMBOLS;
+    do begin
+      @(posedge clk_core);
+      all_lost = 1;
+      foreach (model[c]) if (model[c].losses == losses[c]) all_lost = 0;
+    end while (!all_lost && core_cycle < limit);
+    pause_sources(4'hF);
+    wait_cycles(LOCK_DEADLINE + 64);
+    for (int c = 0; c < NUM_CARRIERS; c++) expect_register(REG_LOSS_COUNT + c, model[c].losses - losses[c]);
+  endtask
+
   // The core leaves reset with the request still up and must not take it, so the access gets no
   // response and has no effect
   task automatic five_cycle_reset(int register_address, logic [31:0] data);
@@ -2324,20 +2791,55 @@
   // A core reset in the middle of a window, after which every carrier sends a new hypothesis. Counters
   // that the reset did not clear would carry counts of the old stream into window 0, so the first decision
   // is made with LOCK_THRESHOLD at the highest best score of the four and LOCK_MARGIN at the smallest gap.
+  //
+  // In every third round one carrier loses its lock first, and a read of its count meets the end of the
+  // reset. Its release comes 68.75 to 31.25 ns before the read's request, one core cycle later for each
+  // carrier. The earliest are served and the latest get no response, so one of them is the first access
+  // that the core takes after the reset.
   task automatic reset_round(int round);
     decision_t decision;
     int threshold = 0;
     int margin = 4095;
     longint limit;
     bit all;
+    int lost = round % 3 == 0 ? (round / 3) % NUM_CARRIERS : -1;
+    int tag;
+    int status;
+    logic [31:0] value;
+    if (lost >= 0) begin
+      int losses = model[lost].losses;
+      ring_write(REG_LOSS_WINDOWS, 1);
+      channel_change_rotation[lost] = (tx[lost].rotation + 1) % 4;
+      channel_change_conjugate[lost] = tx[lost].conjugate;
+      channel_change_due[lost] = 1;
+      set_locked_source(lost, 1, 1);
+      limit = core_cycle + 4 * WINDOW_SYMBOLS;
+      while (model[lost].losses == losses && core_cycle < limit) @(posedge clk_core);
+      expect_register(REG_LOSS_COUNT + lost, 1);
+    end
     while (model[0].bank.window_symbols < WINDOW_SYMBOLS / 2) @(posedge clk_core);
     @(posedge clk_core);
     #3.0;
     core_reset_begin();
     for (int c = 0; c < NUM_CARRIERS; c++) source_on[c] = 0;
-    wait_cycles(2);
+    if (lost >= 0) begin
+      ring_frame(2, NODE_ADDRESS, REG_LOSS_COUNT + lost, 0, 0, 20, tag);
+      wait_frame_byte(tag, 4);
+      #(119.5 - 68.75 + 12.5 * ((lost + seed) % 4));
+    end else begin
+      wait_cycles(2);
+    end
+    @(posedge clk_core);
     #3.0;
     rst_core_n = 1'b1;
+    if (lost >= 0) begin
+      ring_wait(tag, status, value);
+      if (status != STATUS_DONE && status != STATUS_NO_RESPONSE || value != 0) begin
+        fail($sformatf("LOSS_COUNT%0d read at the end of a core reset: status %0d, value %0d", lost, status, value));
+      end
+      note($sformatf("LOSS_COUNT%0d read at the end of a core reset: status %0d", lost, status));
+      expect_register(REG_LOSS_COUNT + lost, 0);
+    end
     wait_cycles(4);
     for (int c = 0; c < NUM_CARRIERS; c++) begin
       int hypothesis = ((round + 2 * RESET_ROUNDS * c) * 37 + 11) % NUM_HYPOTHESES;
diff -ruN a/tb/acq_tb_pkg.sv b/tb/acq_tb_pkg.sv
--- a/tb/acq_tb_pkg.sv
+++ b/tb/acq_tb_pkg.sv
@@ -32,10 +32,12 @@
   localparam int REG_BIST_CYCLES = 'h07;
   localparam int REG_CARRIER_STATUS = 'h10;
   localparam int REG_RATE_MASK = 'h14;
+  localparam int REG_LOSS_COUNT = 'h18;
   localparam int REG_BIST_RESULT = 'h20;
   localparam int REG_COLLAR_OBSERVE = 'h28;
 
-  localparam logic [31:0] ID_VALUE = 32'h4143_5101;
+  localparam logic [31:0] ID_VALUE = 32'h4143_5102;
+  localparam int LOSS_COUNT_LIMIT = 255;
   localparam int DEFAULT_LOCK_THRESHOLD = 1152;
   localparam int DEFAULT_LOCK_MARGIN = 256;
   localparam int DEFAULT_LOSS_THRESHOLD = 384;
@@ -508,6 +510,11 @@
     int last_lock_window;
     int decisions_refused;
 
+    // lock losses, and the count that LOSS_COUNT should hold
+    int losses;
+    int loss_count;
+    longint fall_cycle;
+
     // replay
     int replay_phase;
     int replay_rate;
@@ -565,6 +572,9 @@
       lock_latency_last = 0;
       last_lock_window = -1;
       decisions_refused = 0;
+      losses = 0;
+      loss_count = 0;
+      fall_cycle = -1;
       replay_phase = 0;
       replay_rate = 0;
       period_start = 0;
@@ -698,6 +708,7 @@
     endfunction
 
     function void core_reset();
+      loss_count = 0;
       state = CARRIER_IDLE;
       restart_pending = 1;
       floating = 0;
@@ -782,7 +793,12 @@
       end
       state = CARRIER_IDLE;
       swap_armed = 0;
-      if (pause_request) resume_cycle = cycle + 32;
+      fall_cycle = cycle;
+      if (pause_request) begin
+        resume_cycle = cycle + 32;
+        losses++;
+        if (loss_count < LOSS_COUNT_LIMIT) loss_count++;
+      end
     endfunction
 
     function void hypothesis_changed(int hypothesis, longint cycle);
