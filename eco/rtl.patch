Functional ECO on release 1.3: three outcomes that doc/interface.rst states
and the RTL did not give. A GROUP clear in the cycle that a pick finishes
left the group free one cycle early, so the update for that group could
leave ahead of its removal (I3). The group whose removal is requested now
holds the update back until the removal is queued. A resync left the history
fill as it was, so one more sweep could run on words from before the resync
(I4). The resync now clears the word count. A group placed during a dwell's
last sweep, or while a finished pick waits behind a removal, was not
excluded from the pick, so the offered lag could overlap it (I5). The offer
is now checked against the groups placed when it is made, and dropped as
when no group is free.

failing runs: see runs/functional_eco.rst

diff -ru a/rtl/decision_history.sv b/rtl/decision_history.sv
--- a/rtl/decision_history.sv
+++ b/rtl/decision_history.sv
@@ -4,6 +4,7 @@
   input  logic          scan_enable,
   input  logic          word_valid,
   input  logic          word_start,
+  input  logic          resync,
   input  logic [127:0]  word_decisions,
   output logic [1167:0] history,
   output logic          history_new,
@@ -34,13 +35,16 @@
   end
 
   // fill count
+  // a resync restarts the fill, so no sweep reads words from before it
   always_ff @(posedge clock) begin
     if (datapath_reset) begin
       history_new <= 1'b0;
       word_count <= '0;
     end else begin
       history_new <= word_valid;
-      if (word_valid && word_start)
+      if (resync)
+        word_count <= '0;
+      else if (word_valid && word_start)
         word_count <= 4'd1;
       else if (word_valid && !history_full)
         word_count <= word_count + 4'd1;
diff -ru a/rtl/peak_picker.sv b/rtl/peak_picker.sv
--- a/rtl/peak_picker.sv
+++ b/rtl/peak_picker.sv
@@ -9,6 +9,7 @@
   input  logic         group_write,
   input  logic [1:0]   group_index,
   input  logic         group_write_placed,
+  input  logic [9:0]   group_write_lag,
   input  logic [19:0]  dwell_length,
   input  logic         tap_ready,
   output logic         tap_valid,
@@ -26,7 +27,8 @@
 
   // Lags L-1 to L+2 of every placed group are left out. No group update is
   // offered or waiting during a last sweep, and a removal is for a group that
-  // is no longer placed, so the placed groups are enough.
+  // is no longer placed, so the placed groups are enough. A group placed
+  // after its lags have passed is caught when the update is issued.
   always_comb begin
     excluded = '0;
     for (int group = 0; group < 4; group++) begin
@@ -245,6 +247,26 @@
     end
   end
 
+  // A group placed after its lags were compared, or by a write in the issue
+  // cycle, may hold the peak, so the update is dropped as when no group is
+  // free.
+  logic [4:0] near;
+  logic       overlap;
+  logic [9:0] write_distance;
+
+  assign write_distance = peak_lag + 10'd1 - group_write_lag;
+
+  always_comb begin
+    for (int group = 0; group < 4; group++) begin
+      logic [9:0] distance;
+      distance = peak_lag + 10'd1 - group_lag[10*group +: 10];
+      near[group] = group_placed[group] && distance < 10'd4;
+    end
+    near[4] = group_write && group_write_placed && write_distance < 10'd4;
+  end
+
+  assign overlap = |near;
+
   // removal queue
   // A GROUP write that clears a placed group queues its removal. A group
   // that is at the port or already queued is left alone, so its removal is
@@ -283,7 +305,9 @@
 
   // tap-update port
   // Queued removals go first, one at a time. The pick waits behind them, and
-  // pick_done holds off the next last sweep until the pick has left.
+  // pick_done holds off the next last sweep until the pick has left. A
+  // removal requested in the previous cycle is not queued yet, but it holds
+  // the update back too, so that its group is never offered ahead of it.
   logic port_free;
   logic removal_issue;
   logic update_waiting;
@@ -294,9 +318,9 @@
 
   assign port_free = !offer_valid;
   assign removal_issue = port_free && queued != 4'd0;
-  assign update_turn = port_free && queued == 4'd0 && update_waiting;
-  assign update_issue = update_turn && group_free;
-  assign update_drop = update_turn && !group_free;
+  assign update_turn = port_free && queued == 4'd0 && removal_request == 4'd0 && update_waiting;
+  assign update_issue = update_turn && group_free && !overlap;
+  assign update_drop = update_turn && !(group_free && !overlap);
 
   always_ff @(posedge clock) begin
     if (reset) begin
diff -ru a/rtl/reflection_profiler.sv b/rtl/reflection_profiler.sv
--- a/rtl/reflection_profiler.sv
+++ b/rtl/reflection_profiler.sv
@@ -214,6 +214,7 @@
     .scan_enable   (scan_en),
     .word_valid    (word_valid),
     .word_start    (word_start),
+    .resync        (resync | resync_request),
     .word_decisions(word_decisions),
     .history       (history),
     .history_new   (history_new),
@@ -324,6 +325,7 @@
     .group_write       (group_write),
     .group_index       (group_index),
     .group_write_placed(group_write_placed),
+    .group_write_lag   (group_write_lag),
     .dwell_length      (dwell_length),
     .tap_ready         (tap_ready),
     .tap_valid         (tap_valid),
