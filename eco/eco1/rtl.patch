diff -ru a/rtl/beam_searcher.sv b/rtl/beam_searcher.sv
--- a/rtl/beam_searcher.sv	2026-12-26 01:21:07.945512784 +0000
+++ b/rtl/beam_searcher.sv	2026-12-26 01:21:16.606926310 +0000
@@ -386,6 +386,7 @@
   logic         queue_overrun;
   logic         slot_mismatch;
   logic         carrier_skipped;
+  logic         skipped_carrier;
   logic [1:0]   holds;
   logic [2:0]   held_slot0;
   logic [2:0]   held_slot1;
@@ -432,6 +433,7 @@
     .queue_overrun        (queue_overrun),
     .slot_mismatch        (slot_mismatch),
     .carrier_skipped      (carrier_skipped),
+    .skipped_carrier      (skipped_carrier),
     .busy                 (sequencer_busy),
     .corr_cycles_write    (corr_cycles_write),
     .corr_cycles          (corr_cycles),
@@ -445,6 +447,12 @@
   logic packet_dropped;
   logic streamer_busy;
 
+  // Loss flag events of both carriers (release 1.1): a slot mismatch, either lane losing alignment, the
+  // clear sweep, and the sequencer disabled
+  logic lose_both;
+
+  assign lose_both = slot_mismatch | lane0_lost | lane1_lost | clearing | ~enable;
+
   result_streamer u_streamer (
     .clk             (core_clk),
     .rst_n           (core_reset_n),
@@ -453,6 +461,9 @@
     .queue_slot      (queue_slot),
     .queue_user_map  (queue_user_map),
     .queue_overrun   (queue_overrun),
+    .lose_both       (lose_both),
+    .skip            (carrier_skipped),
+    .skip_carrier    (skipped_carrier),
     .dropped         (packet_dropped),
     .holds           (holds),
     .held_slot0      (held_slot0),
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-26 01:21:07.946406541 +0000
+++ b/rtl/register_file.sv	2026-12-26 01:21:16.607327563 +0000
@@ -79,7 +79,7 @@
   localparam logic [3:0]  RESET_LEAK         = 4'd3;
   localparam logic [4:0]  RESET_POWER_SHIFT  = 5'd8;
 
-  localparam logic [31:0] ID_VALUE = {16'hBEA5, 8'(CORRELATOR_SHIFTS), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'hBEA5, 8'(CORRELATOR_SHIFTS), 8'h02};
 
   // Write strobes
   logic write;
diff -ru a/rtl/result_streamer.sv b/rtl/result_streamer.sv
--- a/rtl/result_streamer.sv	2026-12-26 01:21:07.946528600 +0000
+++ b/rtl/result_streamer.sv	2026-12-26 01:21:19.837626841 +0000
@@ -12,6 +12,9 @@
   input  logic [2:0]   queue_slot,
   input  logic [15:0]  queue_user_map,
   input  logic         queue_overrun,
+  input  logic         lose_both,
+  input  logic         skip,
+  input  logic         skip_carrier,
   output logic         dropped,
 
   output logic [1:0]   holds,
@@ -70,6 +73,36 @@
     end
   end
 
+  // Loss flags (release 1.1): carrier c's flag is set by a packet of c dropped, a carrier-slot of c
+  // skipped, or an event of both carriers. A packet of c that is queued takes the flag into its entry,
+  // and the flag clears in that cycle unless a setting event comes in the same cycle.
+  logic [1:0] lost_flag;
+  logic [1:0] entry_lost;
+  logic [1:0] lose;
+  logic [1:0] queued;
+
+  always_comb begin
+    for (int c = 0; c < 2; c++) begin
+      lose[c]   = lose_both | (queue_packet & (queue_carrier == 1'(c)) & entry_valid[c]) |
+                  (skip & (skip_carrier == 1'(c)));
+      queued[c] = queue_packet & (queue_carrier == 1'(c)) & ~entry_valid[c];
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost_flag  <= 2'b00;
+      entry_lost <= 2'b00;
+    end else begin
+      lost_flag <= lose | (lost_flag & ~queued);
+      for (int c = 0; c < 2; c++) begin
+        if (queued[c]) begin
+          entry_lost[c] <= lost_flag[c];
+        end
+      end
+    end
+  end
+
   assign holds      = entry_valid;
   assign held_slot0 = entry_slot[0];
   assign held_slot1 = entry_slot[1];
@@ -113,8 +146,8 @@
             send_slot    <= entry_valid[0] ? entry_slot[0] : entry_slot[1];
             weight_block <= entry_valid[0] ? {1'b0, entry_slot[0]} : 4'd6 + {1'b0, entry_slot[1]};
             header       <= entry_valid[0] ?
-                            {HEADER_TAG, entry_overrun[0], 2'b00, 1'b0, 1'b0, entry_slot[0], entry_user_map[0]} :
-                            {HEADER_TAG, entry_overrun[1], 2'b00, 1'b1, 1'b0, entry_slot[1], entry_user_map[1]};
+                            {HEADER_TAG, entry_overrun[0], entry_lost[0], 1'b0, 1'b0, 1'b0, entry_slot[0], entry_user_map[0]} :
+                            {HEADER_TAG, entry_overrun[1], entry_lost[1], 1'b0, 1'b1, 1'b0, entry_slot[1], entry_user_map[1]};
             read_index   <= 7'd0;
             state        <= READ;
           end
diff -ru a/rtl/slot_sequencer.sv b/rtl/slot_sequencer.sv
--- a/rtl/slot_sequencer.sv	2026-12-26 01:21:07.946671868 +0000
+++ b/rtl/slot_sequencer.sv	2026-12-26 01:21:16.607157494 +0000
@@ -47,6 +47,7 @@
 
   output logic         slot_mismatch,
   output logic         carrier_skipped,
+  output logic         skipped_carrier,
   output logic         busy,
 
   output logic         corr_cycles_write,
@@ -156,6 +157,7 @@
       lms_start           <= 1'b0;
       queue_packet        <= 1'b0;
       carrier_skipped     <= 1'b0;
+      skipped_carrier     <= 1'b0;
       correlator_finished <= 1'b0;
       profile_finished    <= 1'b0;
       slot_end            <= 1'b0;
@@ -181,6 +183,8 @@
         CHECK: begin
           if (held) begin
             carrier_skipped <= 1'b1;
+            // The carrier register moves on in this cycle, so the skipped carrier is kept with the pulse
+            skipped_carrier <= carrier;
             if (carrier) begin
               state    <= IDLE;
               busy     <= 1'b0;
