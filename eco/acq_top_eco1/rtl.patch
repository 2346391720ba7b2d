diff -ruN a/rtl/acq_arbiter.sv b/rtl/acq_arbiter.sv
--- a/rtl/acq_arbiter.sv
+++ b/rtl/acq_arbiter.sv
@@ -3,7 +3,10 @@
 // registered first with its eligibility, its threshold test and its sum with
 // the lock margin, then compared with the carrier's best and second best, and
 // the decision is taken from the stored pair one cycle later. Each engine's
-// stream only reaches its own two carriers, so the streams never meet.
+// stream only reaches its own two carriers, so the streams never meet. The
+// loss watch checks only a drain that holds the watched hypothesis, taken at
+// the drain's first count, so that a twin swap during a drain applies from the
+// next drain on.
 module acq_arbiter
   import acq_pkg::*;
   import acq_score_pkg::*;
@@ -53,13 +56,25 @@
   logic [1:0][2:0] stream_rate;
   logic [1:0] stream_eligible;
   logic [1:0] stream_watched;
+  logic [1:0][HYP_WIDTH-1:0] stream_watch_hyp;
+  logic [NUM_CARRIERS-1:0][HYP_WIDTH-1:0] drain_watch_hyp;
 
   always_comb begin
     for (int e = 0; e < 2; e++) begin
       stream_index[e] = {1'(e), score_carrier[e]};
       stream_rate[e] = rate_of(score_hyp[e]);
       stream_eligible[e] = !is_twin(score_hyp[e]) && !rate_mask[stream_index[e]][stream_rate[e]];
-      stream_watched[e] = score_hyp[e] == watch_hyp[stream_index[e]];
+      stream_watch_hyp[e] = score_first[e] ? watch_hyp[stream_index[e]] : drain_watch_hyp[stream_index[e]];
+      stream_watched[e] = score_hyp[e] == stream_watch_hyp[e];
+    end
+  end
+
+  // Watched hypothesis of each drain
+  always_ff @(posedge clk_core) begin
+    for (int c = 0; c < NUM_CARRIERS; c++) begin
+      if (score_valid[c / 2] && score_first[c / 2] && (score_carrier[c / 2] == 1'(c % 2))) begin
+        drain_watch_hyp[c] <= watch_hyp[c];
+      end
     end
   end
 
@@ -95,6 +110,8 @@
   logic [NUM_CARRIERS-1:0][RANK_WIDTH-1:0] second_rank;
   logic [NUM_CARRIERS-1:0][WINDOW_SCORE_WIDTH-1:0] watch_value;
   logic [NUM_CARRIERS-1:0] decide_pending;
+  logic [NUM_CARRIERS-1:0] drain_held;
+  logic [NUM_CARRIERS-1:0] window_held;
 
   logic [NUM_CARRIERS-1:0] hit;
   logic [NUM_CARRIERS-1:0] better_than_best;
@@ -106,6 +123,7 @@
       hit[c] = candidate_valid[c / 2] && (candidate_carrier[c / 2] == 1'(c % 2));
       better_than_best[c] = {candidate_rank[c / 2], candidate_hyp[c / 2]} < {best_rank[c], best_hyp[c]};
       better_than_second[c] = candidate_rank[c / 2] < second_rank[c];
+      window_held[c] = candidate_watched[c / 2] || (drain_held[c] && !candidate_first[c / 2]);
     end
   end
 
@@ -143,6 +161,7 @@
   always_ff @(posedge clk_core or negedge rst_n) begin
     if (!rst_n) begin
       decide_pending <= '0;
+      drain_held <= '0;
       decision_valid <= '0;
       decision_lock <= '0;
       decision_hyp <= '0;
@@ -159,7 +178,11 @@
           decision_hyp[c] <= best_hyp[c];
         end
 
-        window_valid[c] <= hit[c] && candidate_last[c / 2];
+        if (hit[c]) begin
+          drain_held[c] <= window_held[c];
+        end
+
+        window_valid[c] <= hit[c] && candidate_last[c / 2] && window_held[c];
         if (hit[c] && candidate_last[c / 2]) begin
           window_value[c] <= candidate_watched[c / 2] ? candidate_window[c / 2] : watch_value[c];
         end
diff -ruN a/rtl/acq_lock_control.sv b/rtl/acq_lock_control.sv
--- a/rtl/acq_lock_control.sv
+++ b/rtl/acq_lock_control.sv
@@ -36,7 +36,8 @@
   output logic [2:0] replay_alignment,
   output logic [1:0] replay_phase,
   output logic conjugation_unresolved,
-  output logic held
+  output logic held,
+  output logic lock_lost
 );
 
   localparam int BLIND_WIDTH = $clog2(RESTART_BLIND_CYCLES + 1);
@@ -178,4 +179,7 @@
 
   assign held = hold;
 
+  // A loss that meets a BIST hold is not counted, because the carrier goes to HELD
+  assign lock_lost = loss && !bist_hold;
+
 endmodule
diff -ruN a/rtl/acq_pkg.sv b/rtl/acq_pkg.sv
--- a/rtl/acq_pkg.sv
+++ b/rtl/acq_pkg.sv
@@ -30,6 +30,6 @@
   localparam logic [1:0] BIST_READ_PORT1 = 2'd3;
 
   localparam logic [7:0] RING_NODE_ADDRESS = 8'h51;
-  localparam logic [31:0] ID_VALUE = 32'h4143_5101;
+  localparam logic [31:0] ID_VALUE = 32'h4143_5102;
 
 endpackage
diff -ruN a/rtl/acq_regfile.sv b/rtl/acq_regfile.sv
--- a/rtl/acq_regfile.sv
+++ b/rtl/acq_regfile.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic clk_core,
   input  logic rst_n,
+  input  logic scan_en,
 
   input  logic ring_request,
   input  logic ring_write,
@@ -26,6 +27,7 @@
   input  logic [NUM_CARRIERS-1:0] carrier_held,
   input  logic [NUM_CARRIERS-1:0][HYP_WIDTH-1:0] carrier_hyp,
   input  logic [NUM_CARRIERS-1:0][1:0] carrier_valid_windows,
+  input  logic [NUM_CARRIERS-1:0] carrier_lock_lost,
 
   input  logic bist_running,
   input  logic bist_done,
@@ -56,6 +58,7 @@
   localparam logic [7:0] ADDRESS_BIST_CYCLES = 8'h07;
   localparam logic [7:0] ADDRESS_CARRIER_STATUS = 8'h10;
   localparam logic [7:0] ADDRESS_RATE_MASK = 8'h14;
+  localparam logic [7:0] ADDRESS_LOSS_COUNT = 8'h18;
   localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h20;
   localparam logic [7:0] ADDRESS_COLLAR_OBSERVE = 8'h28;
 
@@ -97,6 +100,7 @@
   logic select_bist_cycles_q;
   logic [NUM_CARRIERS-1:0] select_carrier_status_q;
   logic [NUM_CARRIERS-1:0] select_rate_mask_q;
+  logic [NUM_CARRIERS-1:0] select_loss_count_q;
   logic [NUM_MACROS-1:0] select_bist_result_q;
   logic [NUM_MACROS-1:0] select_collar_observe_q;
 
@@ -114,6 +118,9 @@
   logic [NUM_CARRIERS-1:0] command_restart_q;
   logic [NUM_CARRIERS-1:0] command_swap_q;
   logic bist_start_q;
+  logic [NUM_CARRIERS-1:0][7:0] loss_count_q;
+  logic [NUM_CARRIERS-1:0] loss_clear;
+  logic [NUM_CARRIERS-1:0] loss_clk;
 
   logic [31:0] core_read_data_q;
   logic [1:0] core_status_q;
@@ -184,6 +191,7 @@
       for (int carrier = 0; carrier < NUM_CARRIERS; carrier++) begin
         select_carrier_status_q[carrier] <= address_q == ADDRESS_CARRIER_STATUS + 8'(carrier);
         select_rate_mask_q[carrier] <= address_q == ADDRESS_RATE_MASK + 8'(carrier);
+        select_loss_count_q[carrier] <= address_q == ADDRESS_LOSS_COUNT + 8'(carrier);
       end
 
       for (int macro = 0; macro < NUM_MACROS; macro++) begin
@@ -198,7 +206,8 @@
                  || select_loss_threshold_q
                  || select_loss_windows_q
                  || select_command_q
-                 || (|select_rate_mask_q);
+                 || (|select_rate_mask_q)
+                 || (|select_loss_count_q);
 
   assign known = writable
               || select_id_q
@@ -252,6 +261,9 @@
       if (select_rate_mask_q[carrier]) begin
         read_value |= 32'(rate_mask_q[carrier]);
       end
+      if (select_loss_count_q[carrier]) begin
+        read_value |= 32'(loss_count_q[carrier]);
+      end
     end
 
     for (int macro = 0; macro < NUM_MACROS; macro++) begin
@@ -325,6 +337,30 @@
       end
     end
   end
+
+  // Lock-loss counts
+  // A clearing write and a loss in the same cycle leave a count of 1, so
+  // that no loss after the last read is missed.
+  for (genvar carrier = 0; carrier < NUM_CARRIERS; carrier++) begin : g_loss
+    assign loss_clear[carrier] = write_execute && select_loss_count_q[carrier];
+
+    acq_clock_gate u_loss_gate (
+      .clk(clk_core),
+      .enable(loss_clear[carrier] | carrier_lock_lost[carrier]),
+      .test_enable(scan_en),
+      .gated_clk(loss_clk[carrier])
+    );
+
+    always_ff @(posedge loss_clk[carrier] or negedge rst_n) begin
+      if (!rst_n) begin
+        loss_count_q[carrier] <= '0;
+      end else if (loss_clear[carrier]) begin
+        loss_count_q[carrier] <= 8'(carrier_lock_lost[carrier]);
+      end else if (carrier_lock_lost[carrier] && (loss_count_q[carrier] != 8'hff)) begin
+        loss_count_q[carrier] <= loss_count_q[carrier] + 8'd1;
+      end
+    end
+  end
 
   assign lock_threshold = lock_threshold_q;
   assign lock_margin = lock_margin_q;
diff -ruN a/rtl/acq_top.sv b/rtl/acq_top.sv
--- a/rtl/acq_top.sv
+++ b/rtl/acq_top.sv
@@ -133,6 +133,7 @@
 
   // Lock control
   logic [NUM_CARRIERS-1:0] locked;
+  logic [NUM_CARRIERS-1:0] lock_lost;
   logic [NUM_CARRIERS-1:0][HYP_WIDTH-1:0] locked_hyp;
   logic [NUM_CARRIERS-1:0] carrier_restart;
   logic [NUM_CARRIERS-1:0] carrier_hold;
@@ -634,7 +635,8 @@
     .replay_alignment(replay_alignment[0]),
     .replay_phase(replay_phase[0]),
     .conjugation_unresolved(conjugation_unresolved[0]),
-    .held(held[0])
+    .held(held[0]),
+    .lock_lost(lock_lost[0])
   );
 
   assign lock0_locked = locked[0];
@@ -667,7 +669,8 @@
     .replay_alignment(replay_alignment[1]),
     .replay_phase(replay_phase[1]),
     .conjugation_unresolved(conjugation_unresolved[1]),
-    .held(held[1])
+    .held(held[1]),
+    .lock_lost(lock_lost[1])
   );
 
   assign lock1_locked = locked[1];
@@ -700,7 +703,8 @@
     .replay_alignment(replay_alignment[2]),
     .replay_phase(replay_phase[2]),
     .conjugation_unresolved(conjugation_unresolved[2]),
-    .held(held[2])
+    .held(held[2]),
+    .lock_lost(lock_lost[2])
   );
 
   assign lock2_locked = locked[2];
@@ -733,7 +737,8 @@
     .replay_alignment(replay_alignment[3]),
     .replay_phase(replay_phase[3]),
     .conjugation_unresolved(conjugation_unresolved[3]),
-    .held(held[3])
+    .held(held[3]),
+    .lock_lost(lock_lost[3])
   );
 
   assign lock3_locked = locked[3];
@@ -979,6 +984,7 @@
   ) u_regfile (
     .clk_core(clk_core),
     .rst_n(core_rst_n),
+    .scan_en(scan_en),
     .ring_request(ring_request),
     .ring_write(ring_write),
     .ring_address(ring_address),
@@ -993,6 +999,7 @@
     .carrier_held(held),
     .carrier_hyp(locked_hyp),
     .carrier_valid_windows(valid_windows),
+    .carrier_lock_lost(lock_lost),
     .bist_running(bist_running),
     .bist_done(bist_done),
     .bist_failed(bist_failed),
