--- a/tb/beam_searcher_tb.sv	2026-12-26 11:19:06.852538987 +0000
+++ b/tb/beam_searcher_tb.sv	2026-12-26 11:28:00.472379071 +0000
@@ -37,6 +37,10 @@
   int slot_count = 0;
   logic [23:0] words [SLOTS_MAX];
 
+  // Word slots before silent_until send nothing while the clock runs. Their words are skipped, so the
+  // slot timing stays as it was.
+  longint silent_until = -1;
+
   // generator state
   int period_chips = 868;
   longint generator_word = 0;
@@ -124,6 +128,8 @@
           entry = (word_index < slot_count) ? words[word_index] : '0;
         else
           entry = generated_word();
+        if (word_index < silent_until)
+          entry = '0;
       end
 
       if (entry[20]) begin
@@ -191,6 +197,7 @@
   localparam logic [7:0] REG_CARRIER_CYCLES = 8'h19;
   localparam logic [7:0] REG_SLOT_CYCLES = 8'h1A;
   localparam logic [7:0] REG_ID = 8'h1F;
+  localparam logic [7:0] ID_REVISION = 8'h02;
 
   localparam logic [31:0] STEP_RESET = 32'h0000_7654;
   localparam logic [31:0] AMPLITUDE_RESET = 32'h0000_0040;
@@ -205,6 +212,9 @@
   localparam real LANE_RESET_MIN_NS = 40.0;
   localparam real CTRL_RESET_MIN_NS = 40.0;
 
+  // the patched copy's cases, read from the project's root
+  localparam string CASES = "build/eco1/src/tests/cases/";
+
   // clocks and resets
   real core_period_ns = 7.2338;
   logic core_clk = 1'b0;
@@ -337,6 +347,40 @@
     endcase
   endfunction
 
+  // Lost flag reference for the runs without a case file. The bench sets a carrier's flag for each
+  // event that it causes or knows of, and a packet takes the flag when its header is first offered.
+  // A packet whose queue cycle may fall next to an event can read either value. A run that judges the
+  // lost bits itself turns the reference off.
+  localparam int LOST_MARGIN_CYCLES = 20;
+
+  bit lost_reference_on = 1'b1;
+  bit lost_flag [2] = '{1'b1, 1'b1};
+  realtime lost_time [2] = '{0.0, 0.0};
+  bit lost_enabled = 1'b0;
+  int lost_writes_open = 0;
+  bit packet_lost = 1'b0;
+  bit packet_lost_unsure = 1'b0;
+
+  function automatic void lose(int carrier);
+    lost_flag[carrier] = 1'b1;
+    lost_time[carrier] = $realtime;
+  endfunction
+
+  function automatic void lose_both();
+    lose(0);
+    lose(1);
+  endfunction
+
+  function automatic void take_lost(bit carrier);
+    packet_lost = lost_flag[carrier];
+    packet_lost_unsure = lost_writes_open != 0
+                         || $realtime - lost_time[carrier] < real'(LOST_MARGIN_CYCLES) * core_period_ns;
+    if (lost_enabled)
+      lost_flag[carrier] = 1'b0;
+  endfunction
+
+  // Every lane reset of this bench meets an aligned lane or a disabled sequencer, so it counts as a loss
+  // of alignment.
   task automatic set_reset(int which, logic level);
     case (which)
       0: core_rst_n = level;
@@ -348,6 +392,10 @@
       reset_rise_time[which] = $realtime;
     else
       reset_fall_time[which] = $realtime;
+    if (!level && which == 0)
+      lost_enabled = 1'b0;
+    if (!level && which <= 2)
+      lose_both();
   endtask
 
   task automatic reset_pulse(int which, real length_ns);
@@ -425,10 +473,22 @@
     end
   endtask
 
+  // A CONTROL write that leaves or finds the sequencer disabled sets both lost flags, also when it holds a
+  // clear. The flags count as unsure until the write is acknowledged.
   task automatic write_register(logic [7:0] address, logic [31:0] data);
+    bit disabled;
+    disabled = address == REG_CONTROL && !(lost_enabled && data[0]);
+    if (disabled)
+      lost_writes_open++;
     ctrl_transfer(1'b1, address, data);
     if (xfer_outcome == XFER_ABANDONED)
       fail($sformatf("write of register %02h abandoned", address));
+    if (disabled) begin
+      lose_both();
+      lost_writes_open--;
+    end
+    if (address == REG_CONTROL && xfer_outcome == XFER_DONE)
+      lost_enabled = data[0];
   endtask
 
   task automatic read_register(logic [7:0] address, output logic [31:0] data);
@@ -518,12 +578,24 @@
     if (!expect_packets) begin
       if (!accept_any_packets)
         fail($sformatf("unexpected result packet, header %08h", packet_word[0]));
+      else if (!lost_reference_on)
+        $display("packet %0d, header %08h", packet_count, packet_word[0]);
+      else if (packet_word[0][22] === packet_lost)
+        $display("packet %0d lost bit %0d, as the bench's reference gives", packet_count, packet_lost);
+      else if (packet_lost_unsure)
+        note($sformatf("packet %0d lost bit %0d, queued next to a lost event", packet_count, packet_word[0][22]));
+      else
+        fail($sformatf("result packet %0d (header %08h): lost bit reads %0d, the bench's reference gives %0d",
+                       packet_count, packet_word[0], packet_word[0][22], packet_lost));
     end else if (packet_count >= expected_packets) begin
       fail($sformatf("result packet %0d beyond the %0d expected, header %08h", packet_count, expected_packets,
                      packet_word[0]));
     end else begin
       base = packet_count * PACKET_WORDS;
       bad = 0;
+      if (packet_word[0][22] !== expected[base][22])
+        fail($sformatf("result packet %0d (header %08h): lost bit reads %0d, the model gives %0d", packet_count,
+                       packet_word[0], packet_word[0][22], expected[base][22]));
       for (int w = 0; w < PACKET_WORDS; w++) begin
         if (packet_word[w] !== expected[base + w]) begin
           bad++;
@@ -538,7 +610,8 @@
         fail($sformatf("result packet %0d (header %08h) has %0d mismatching words", packet_count, packet_word[0],
                        bad));
       else
-        $display("packet %0d matches, header %08h", packet_count, packet_word[0]);
+        $display("packet %0d matches, header %08h, carrier %0d, lost bit %0d", packet_count, packet_word[0],
+                 packet_word[0][20], packet_word[0][22]);
     end
     packet_count++;
   endfunction
@@ -563,8 +636,10 @@
     end else if (sink_judge && core_rst_prev) begin
       if (held && !(result_tvalid && result_tdata === held_data && result_tlast === held_last))
         fail("result stream word changed or withdrawn while result_tready was 0");
-      if (result_tvalid && word_count == 0 && !held)
+      if (result_tvalid && word_count == 0 && !held) begin
         word_start = $realtime;
+        take_lost(result_tdata[20]);
+      end
       if (result_tvalid && ready) begin
         if (word_count < PACKET_WORDS)
           packet_word[word_count] = result_tdata;
@@ -685,7 +760,7 @@
     bit ended;
     longint end_time;
     expect_packets = 1'b1;
-    load_case({"tests/cases/", test_name});
+    load_case({CASES, test_name});
 
     end_time = longint'(params[2]);
     for (int e = 0; e < event_count; e++)
@@ -907,7 +982,7 @@
     check_register(REG_CORR_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
     check_register(REG_CARRIER_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
     check_register(REG_SLOT_CYCLES, 32'h0, 32'hFFFF_FFFF, what);
-    check_register(REG_ID, 32'hBEA5_0001, 32'hFFFF_00FF, what);
+    check_register(REG_ID, {24'hBEA5_00, ID_REVISION}, 32'hFFFF_00FF, what);
   endtask
 
   task automatic check_id();
@@ -915,8 +990,10 @@
     read_register(REG_ID, id);
     $display("control read: acknowledge after %0.0f ns, acknowledge low after %0.0f ns", xfer_ack_time - xfer_req_time,
              xfer_end_time - xfer_req_time);
-    if (id[31:16] !== 16'hBEA5 || id[7:0] !== 8'h01 || id[15:8] < 4 || id[15:8] > 12)
-      fail($sformatf("ID reads %08h", id));
+    if (id[31:16] !== 16'hBEA5 || id[7:0] !== ID_REVISION || id[15:8] < 4 || id[15:8] > 12)
+      fail($sformatf("ID reads %08h, expected BEA5 with revision %02h", id, ID_REVISION));
+    else
+      $display("ID reads %08h: revision %02h, %0d correlator shifts", id, id[7:0], id[15:8]);
   endtask
 
   // processing set with values unlike the reset values
@@ -1317,8 +1394,10 @@
   // CLOSE_EDGE + 128 p, counted from the edge that starts the correlation
   localparam longint CLOSE_EDGE = 131;
 
-  function automatic logic [31:0] header_word(bit overrun, bit carrier, int slot, logic [15:0] map);
-    return {8'hB5, overrun, 2'b00, carrier, 1'b0, 3'(slot), map};
+  localparam logic [31:0] LOST_BIT = 32'h0040_0000;
+
+  function automatic logic [31:0] header_word(bit overrun, bit lost, bit carrier, int slot, logic [15:0] map);
+    return {8'hB5, overrun, lost, 1'b0, carrier, 1'b0, 3'(slot), map};
   endfunction
 
   // processing set, committed with the enable bit as given
@@ -1374,11 +1453,19 @@
   endtask
 
   task automatic check_header(int index, logic [31:0] expected_header, string what);
-    if (index >= packet_count)
+    if (index >= packet_count) begin
       fail($sformatf("%s: packet %0d missing", what, index));
-    else if (packet_header[index] !== expected_header)
-      fail($sformatf("%s: packet %0d header %08h, expected %08h", what, index, packet_header[index],
-                     expected_header));
+    end else begin
+      if ((packet_header[index] & ~LOST_BIT) !== (expected_header & ~LOST_BIT))
+        fail($sformatf("%s: packet %0d header %08h, expected %08h", what, index, packet_header[index],
+                       expected_header));
+      if (packet_header[index][22] !== expected_header[22])
+        fail($sformatf("%s: packet %0d lost bit reads %0d, expected %0d", what, index, packet_header[index][22],
+                       expected_header[22]));
+      else
+        $display("%s: packet %0d, carrier %0d, lost bit %0d as expected", what, index, packet_header[index][20],
+                 expected_header[22]);
+    end
   endtask
 
   // After a clear only the active users change, so the rest must hold the initial weights and zero profiles.
@@ -1455,9 +1542,11 @@
     realtime midamble_done;
     int first;
     int partial;
+    int held_start;
+    logic [31:0] status;
     longint packet_edge;
 
-    watchdog_ns = 5.0e6;
+    watchdog_ns = 1.1e7;
     setup_done = 1'b1;
     accept_any_packets = 1'b1;
     keep_packet_words = 1'b1;
@@ -1483,13 +1572,14 @@
     wait_slot(1);
     check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "lanes aligned at the first subframe boundary");
     wait_packets(2, 300.0, "slot before the mismatch");
-    check_header(0, header_word(1'b0, 1'b0, 0, MAP_SMALL[15:0]), "slot before the mismatch");
-    check_header(1, header_word(1'b0, 1'b1, 0, MAP_SMALL[15:0]), "slot before the mismatch");
+    check_header(0, header_word(1'b0, 1'b1, 1'b0, 0, MAP_SMALL[15:0]), "slot before the mismatch");
+    check_header(1, header_word(1'b0, 1'b1, 1'b1, 0, MAP_SMALL[15:0]), "slot before the mismatch");
     wait_idle("after the slot before the mismatch");
     check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "after the slot before the mismatch");
     wait_midamble(2, midamble_done);
     #20000.0;
     check_register(REG_STATUS, 32'h0000_1003, 32'hFFFF_FFFF, "after midambles of uplink slots 0 and 1");
+    lose_both();
     write_register(REG_STATUS, 32'h0000_1000);
     check_register(REG_STATUS, 32'h3, 32'hFFFF_FFFF, "after clearing slot_mismatch");
     wait_midamble(3, midamble_done);
@@ -1498,8 +1588,8 @@
       fail($sformatf("%0d packets by the slot after the mismatch, expected 4", packet_count));
     else if (packet_start[2] < midamble_done)
       fail("a packet of the mismatched slot was sent");
-    check_header(2, header_word(1'b0, 1'b0, 0, MAP_SMALL[15:0]), "slot after the mismatch");
-    check_header(3, header_word(1'b0, 1'b1, 0, MAP_SMALL[15:0]), "slot after the mismatch");
+    check_header(2, header_word(1'b0, 1'b1, 1'b0, 0, MAP_SMALL[15:0]), "slot after the mismatch");
+    check_header(3, header_word(1'b0, 1'b1, 1'b1, 0, MAP_SMALL[15:0]), "slot after the mismatch");
     wait_idle("after the slot after the mismatch");
     write_register(REG_CONTROL, 32'h0);
 
@@ -1512,6 +1602,7 @@
     core_clock_held = 1'b0;
     core_cycles(150);
     check_register(REG_STATUS, 32'h0000_0F00, 32'hFFFF_FFFF, "after the core clock stop");
+    lose_both();
     write_register(REG_STATUS, 32'h0000_0F00);
     check_register(REG_STATUS, 32'h0000_0000, 32'hFFFF_FFFF, "after clearing the lane flags");
     wait_half_period();
@@ -1537,10 +1628,12 @@
     check_register(REG_STATUS, 32'h0000_2007, 32'hFFFF_FFF7, "processing of the pending slot 1");
     write_register(REG_CONTROL, 32'h0);
     wait_packets(first + 4, 300.0, "pending slot 1");
-    check_header(first, header_word(1'b1, 1'b0, 0, 16'hFFFF), "carrier 0 of slot 0, written over by slot 1");
-    check_header(first + 1, header_word(1'b0, 1'b1, 0, 16'hFFFF), "carrier 1 of slot 0, read after slot 1");
-    check_header(first + 2, header_word(1'b0, 1'b0, 1, MAP_DETERMINISM[15:0]), "carrier 0 of the pending slot 1");
-    check_header(first + 3, header_word(1'b0, 1'b1, 1, MAP_DETERMINISM[15:0]), "carrier 1 of the pending slot 1");
+    check_header(first, header_word(1'b1, 1'b1, 1'b0, 0, 16'hFFFF), "carrier 0 of slot 0, written over by slot 1");
+    check_header(first + 1, header_word(1'b0, 1'b1, 1'b1, 0, 16'hFFFF), "carrier 1 of slot 0, read after slot 1");
+    check_header(first + 2, header_word(1'b0, 1'b1, 1'b0, 1, MAP_DETERMINISM[15:0]),
+                 "carrier 0 of the pending slot 1, queued while disabled");
+    check_header(first + 3, header_word(1'b0, 1'b1, 1'b1, 1, MAP_DETERMINISM[15:0]),
+                 "carrier 1 of the pending slot 1, queued while disabled");
     wait_idle("after the pending slot");
     if (packet_count != first + 4)
       fail($sformatf("%0d packets for slot 0 and the pending slot 1, expected 4", packet_count - first));
@@ -1555,8 +1648,8 @@
     first = packet_count;
     wait_packets(first + 2, 600.0, "reference slot");
     write_register(REG_CONTROL, 32'h0);
-    check_header(first, header_word(1'b0, 1'b0, 0, MAP_DETERMINISM[15:0]), "reference slot");
-    check_header(first + 1, header_word(1'b0, 1'b1, 0, MAP_DETERMINISM[15:0]), "reference slot");
+    check_header(first, header_word(1'b0, 1'b1, 1'b0, 0, MAP_DETERMINISM[15:0]), "reference slot");
+    check_header(first + 1, header_word(1'b0, 1'b1, 1'b1, 0, MAP_DETERMINISM[15:0]), "reference slot");
     check_cleared_users(first, MAP_DETERMINISM[15:0], "reference slot");
     check_cleared_users(first + 1, MAP_DETERMINISM[15:0], "reference slot");
     reference = new[2 * PACKET_WORDS];
@@ -1631,6 +1724,50 @@
       fail($sformatf("%0d packets after the core reset in a packet, expected 2", packet_count - first));
     compare_packets(first, reference, "first slot after the core reset in a packet");
     $display("packet cut after %0d words", partial);
+
+    // Core reset with both packets of a slot held and carrier 0 of the next slot on its way to a drop.
+    // The slot in progress is cut to 864 chips, so the next one is uplink slot 1 and is not skipped. That
+    // one lasts 1450 chips, so the lanes align again at its end, more than 864 chips after the reset.
+    $display("core reset with both packets held and a drop pending");
+    wait_idle("before the held packets");
+    held_start = u_lane0.slot_starts > u_lane1.slot_starts ? u_lane0.slot_starts : u_lane1.slot_starts;
+    wait_slot(held_start);
+    if (u_lane0.words_since_slot_start > 300 * 8 || u_lane1.words_since_slot_start > 300 * 8)
+      fail("the slot of the held packets is past chip 300");
+    first = packet_count;
+    tready_mode = 2;
+    u_lane0.chips_to_start -= 4;
+    u_lane1.chips_to_start -= 4;
+    u_lane0.slot_lengths.push_back(1450);
+    u_lane1.slot_lengths.push_back(1450);
+    status = '0;
+    for (int i = 0; i < 3000 && status[3:2] != 2'b10; i++)
+      read_register(REG_STATUS, status);
+    if (status[3:2] != 2'b10)
+      fail($sformatf("both packets of the slot not held, STATUS %08h", status));
+    else
+      $display("both packets of the slot held, STATUS %08h", status);
+    wait_midamble(held_start + 1, midamble_done);
+    #(1500.0 * core_period_ns - ($realtime - midamble_done));
+    check_register(REG_STATUS, 32'h0000_000F, 32'hFFFF_FFFF, "packets held, carrier 0 of uplink slot 1 running");
+    reset_pulse(0, CORE_RESET_MIN_NS);
+    tready_mode = 0;
+    xfer_now = 1'b1;
+    check_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "after the core reset with packets held");
+    #20000.0;
+    if (packet_count != first || word_count != 0)
+      fail($sformatf("result words after the core reset with packets held (%0d packets, %0d words)",
+                     packet_count - first, word_count));
+
+    // no clear, so that only the reset and the enable set the flags
+    write_errors_set(32'h0000_0012, MAP_DETERMINISM, 1'b1);
+    wait_packets(first + 2, 900.0, "first slot after the core reset with packets held");
+    check_header(first, header_word(1'b0, 1'b1, 1'b0, 0, MAP_DETERMINISM[15:0]),
+                 "first slot after the core reset with packets held");
+    check_header(first + 1, header_word(1'b0, 1'b1, 1'b1, 0, MAP_DETERMINISM[15:0]),
+                 "first slot after the core reset with packets held");
+
+    queue_cycle_sweep();
     finish_run();
   endtask
 
@@ -1690,6 +1827,119 @@
     finish_run();
   endtask
 
+  // Lost flag in the queue cycle
+  //
+  // A lane reset makes its lane lose alignment, which sets both flags in one core cycle. If that cycle
+  // comes before the cycle in which carrier 1's packet is queued, the packet takes the flag. Otherwise the
+  // flag stays set for carrier 1's next packet. Exactly one of the two must read 1, whichever cycle the
+  // reset reaches the core in. We see neither cycle, but carrier 1 is queued a fixed number of core cycles
+  // after carrier 0, so we time the reset from carrier 0's header and move it by one core cycle per trial,
+  // from before carrier 1's queue cycle to after it.
+  localparam int QUEUE_TRIALS = 5;
+  localparam int QUEUE_LEAD_FIRST = 8;
+  localparam int QUEUE_QUIET_CYCLES = 14;
+  localparam int QUEUE_QUIET_WORDS = 8;
+
+  // core edges counted at the falling edge on which the next header is offered, after a gap
+  task automatic wait_header(output longint header_edge);
+    @(negedge core_clk iff !result_tvalid);
+    @(negedge core_clk iff result_tvalid);
+    header_edge = core_edges;
+  endtask
+
+  task automatic check_lost(int index, bit carrier, bit lost, string what);
+    if (index >= packet_count)
+      fail($sformatf("%s: packet %0d missing", what, index));
+    else if (packet_header[index][20] !== carrier)
+      fail($sformatf("%s: packet %0d is of carrier %0d, expected %0d", what, index, packet_header[index][20],
+                     carrier));
+    else if (packet_header[index][22] !== lost)
+      fail($sformatf("%s: packet %0d of carrier %0d has lost bit %0d, expected %0d", what, index, carrier,
+                     packet_header[index][22], lost));
+  endtask
+
+  task automatic queue_cycle_sweep();
+    longint carrier0_edge;
+    longint carrier1_edge;
+    longint queue_distance;
+    longint reset_edge;
+    int first;
+    int taken_count;
+    int next_count;
+
+    // Enable set once and never cleared, one uplink slot so that no slot mismatch can come, and the
+    // stream always ready, so no packet is dropped or skipped. Both flags are set while disabled.
+    $display("loss of alignment around carrier 1's queue cycle");
+    wait_idle("before the queue cycle sweep");
+    lost_reference_on = 1'b0;
+    write_register(REG_CONTROL, 32'h0);
+    write_errors_set(32'h0000_0001, MAP_DETERMINISM, 1'b1);
+
+    // first slot
+    first = packet_count;
+    wait_header(carrier0_edge);
+    wait (packet_count == first + 1);
+    wait_header(carrier1_edge);
+    wait_packets(first + 2, 100.0, "first slot of the sweep");
+    check_lost(first, 1'b0, 1'b1, "first slot of the sweep");
+    check_lost(first + 1, 1'b1, 1'b1, "first slot of the sweep");
+    queue_distance = carrier1_edge - carrier0_edge;
+    $display("carrier 1's header offered %0d core cycles after carrier 0's", queue_distance);
+
+    // The reset lane aligns again at the second slot start after the reset, since the first comes less
+    // than 864 chips after it, so carrier 1's next packet is two slots on.
+    taken_count = 0;
+    next_count = 0;
+    for (int k = 0; k < QUEUE_TRIALS; k++) begin
+      int lead;
+      int lane;
+      bit taken;
+      bit next;
+      string what;
+      lead = QUEUE_LEAD_FIRST - k;
+      lane = k % 2;
+      what = $sformatf("lane %0d reset %0d cycles before carrier 1's header", lane, lead);
+      first = packet_count;
+      wait_header(carrier0_edge);
+      reset_edge = carrier0_edge + queue_distance - longint'(lead);
+
+      // A word still in the FIFO when the reset falls reads back as an error, which can take the lane out
+      // of alignment a cycle before the reset itself does. We keep the lane quiet around the reset.
+      wait (core_edges == reset_edge - QUEUE_QUIET_CYCLES);
+      if (lane == 0)
+        u_lane0.silent_until = u_lane0.word_index + QUEUE_QUIET_WORDS;
+      else
+        u_lane1.silent_until = u_lane1.word_index + QUEUE_QUIET_WORDS;
+      wait (core_edges == reset_edge);
+      #(core_period_ns / 4.0);
+      reset_pulse(lane + 1, LANE_RESET_MIN_NS);
+
+      wait_packets(first + 4, 700.0, what);
+      if (packet_count < first + 4)
+        break;
+      check_lost(first, 1'b0, 1'b0, what);
+      check_lost(first + 2, 1'b0, 1'b1, what);
+      if (packet_header[first + 1][20] !== 1'b1 || packet_header[first + 3][20] !== 1'b1) begin
+        fail($sformatf("%s: packets %0d and %0d are not both of carrier 1", what, first + 1, first + 3));
+        continue;
+      end
+      taken = packet_header[first + 1][22];
+      next = packet_header[first + 3][22];
+      if (taken && next)
+        fail($sformatf("%s: carrier 1's packet and its next packet both have lost bit 1 for one loss of alignment",
+                       what));
+      else if (!taken && !next)
+        fail($sformatf("%s: neither carrier 1's packet nor its next packet has lost bit 1", what));
+      else
+        $display("%s: lost bit %0d, next packet %0d", what, taken, next);
+      taken_count += taken && !next;
+      next_count += !taken && next;
+    end
+    if (taken_count == 0 || next_count == 0)
+      fail($sformatf("resets before carrier 1's queue cycle %0d, after it %0d: the trials do not straddle it",
+                     taken_count, next_count));
+  endtask
+
   // Run selection and watchdog
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
