diff -ruN a/model/beam_model.py b/model/beam_model.py
--- a/model/beam_model.py	2026-12-26 01:26:55.954721176 +0000
+++ b/model/beam_model.py	2026-12-26 02:05:26.316225972 +0000
@@ -22,6 +22,7 @@
 """
 
 import heapq
+import math
 
 CHIPS_PER_SLOT = 864
 MIDAMBLE_FIRST_CHIP = 368
@@ -34,7 +35,7 @@
 CORE_CYCLES_PER_LANE_CYCLE = 1.125
 
 INITIAL_WEIGHT = (256, 0)
-ID_VALUE = 0xBEA50001
+ID_VALUE = 0xBEA50002
 
 CONTROL = 0x00
 STATUS = 0x01
@@ -260,8 +261,9 @@
 
 # Packets
 
-def packet_words(memories, carrier, slot, user_map, overrun=False):
-    words = [(HEADER_TAG << 24) | (int(overrun) << 23) | (carrier << 20) | (slot << 16) | user_map]
+def packet_words(memories, carrier, slot, user_map, overrun=False, lost=False):
+    words = [(HEADER_TAG << 24) | (int(overrun) << 23) | (int(lost) << 22) | (carrier << 20) | (slot << 16)
+             | user_map]
     for u in range(USERS):
         for w_re, w_im in memories.weights[carrier, slot, u]:
             words.append(((w_re & 0xFFF) << 12) | (w_im & 0xFFF))
@@ -278,10 +280,11 @@
 class LaneReceiver:
     """Alignment, slot numbering and midamble capture of one lane, driven word by word in core time."""
 
-    def __init__(self, lane, sample_memory, status):
+    def __init__(self, lane, sample_memory, status, on_lost=None):
         self.lane = lane
         self.sample_memory = sample_memory
         self.status = status
+        self.on_lost = on_lost
         self.reset()
         self.wrote = False
 
@@ -296,6 +299,8 @@
     def lose(self, time):
         if self.aligned:
             self.status.set("lane%d_lost" % self.lane)
+            if self.on_lost is not None:
+                self.on_lost(time)
         self.aligned = False
         self.window_writes = 0
 
@@ -368,6 +373,47 @@
         self.sticky &= ~(mask & STICKY_MASK)
 
 
+# Loss flags
+
+class LossFlags:
+    """The lost flag of each carrier, in core cycles.
+
+    A queued packet takes the events of the cycles before its queue cycle. An event in the queue cycle
+    itself stays in the flag for the carrier's next packet.
+    """
+
+    def __init__(self):
+        self.first = [-math.inf, -math.inf]
+        self.last = [-math.inf, -math.inf]
+
+    def set(self, time, carrier):
+        cycle = math.floor(time)
+        if self.first[carrier] is None:
+            self.first[carrier] = self.last[carrier] = cycle
+        else:
+            self.first[carrier] = min(self.first[carrier], cycle)
+            self.last[carrier] = max(self.last[carrier], cycle)
+
+    def set_both(self, time):
+        for carrier in range(2):
+            self.set(time, carrier)
+
+    def is_set(self, carrier):
+        return self.first[carrier] is not None
+
+    def take(self, time, carrier):
+        """Value of a packet queued at this time; the flag keeps only events of the queue cycle."""
+        cycle = math.floor(time)
+        if self.first[carrier] is None:
+            return False
+        taken = self.first[carrier] < cycle
+        if self.last[carrier] >= cycle:
+            self.first[carrier] = self.last[carrier] = cycle
+        else:
+            self.first[carrier] = self.last[carrier] = None
+        return taken
+
+
 # Timing assumptions
 
 class Timing:
@@ -410,7 +456,8 @@
         self.memories = memories if memories is not None else Memories()
         self.status = Status()
         self.sample_memory = [[[(0, 0)] * MIDAMBLE_CHIPS for _ in range(ANTENNAS)] for _ in range(2)]
-        self.lanes = [LaneReceiver(lane, self.sample_memory, self.status) for lane in range(2)]
+        self.lost = LossFlags()
+        self.lanes = [LaneReceiver(lane, self.sample_memory, self.status, self.lost.set_both) for lane in range(2)]
         self.registers = dict(REGISTER_RESET)
         self.enable = False
         self.commit_pending = False
@@ -498,6 +545,7 @@
         self.pending = [None, None]
         if first != second:
             self.status.set("slot_mismatch")
+            self.lost.set_both(time)
             return
         self.busy = True
         self.reading_since = time
@@ -507,6 +555,7 @@
         entry = self.entries[carrier]
         if entry is not None and entry["slot"] == slot:
             self.status.set("carrier_skipped")
+            self.lost.set(time, carrier)
             self.log.append((time, "carrier-slot (%d, %d) skipped" % (carrier, slot)))
             self.carrier_end(time, carrier, slot, None)
             return
@@ -534,10 +583,18 @@
 
     def queue_packet(self, time, packet):
         carrier = packet["carrier"]
+        for lane in self.lanes:
+            lane.watchdog(time)
         if self.entries[carrier] is not None:
             self.status.set("packet_dropped")
+            self.lost.set(time, carrier)
             self.log.append((time, "packet (%d, %d) dropped" % (carrier, packet["slot"])))
             return
+        packet["lost"] = self.lost.take(time, carrier)
+
+        # a disabled sequencer sets the flag in the queue cycle too
+        if not self.enable:
+            self.lost.set(time, carrier)
         self.entries[carrier] = packet
         self.start_sending(time)
 
@@ -547,7 +604,8 @@
         for carrier in range(2):
             if self.entries[carrier] is not None:
                 packet = self.entries[carrier]
-                packet["words"] = packet_words(self.memories, carrier, packet["slot"], packet["map"])
+                packet["words"] = packet_words(self.memories, carrier, packet["slot"], packet["map"],
+                                               lost=packet["lost"])
                 packet["remaining"] = float(PACKET_WORDS)
                 packet["since"] = time
                 self.sending = carrier
@@ -586,6 +644,10 @@
     def register_write(self, time, address, data):
         if address == CONTROL:
             enable = bool(data & 1)
+
+            # the write's own cycle still has the old enable
+            if not (self.enable and enable):
+                self.lost.set_both(time)
             if data & 2:
                 self.clear_request(time, enable)
             self.enable = enable
@@ -607,6 +669,8 @@
             return
         self.memories.clear()
         self.clear_until = time + self.timing.clear_cycles
+        self.lost.set_both(time)
+        self.schedule(self.clear_until, self.lost.set_both)
         self.log.append((time, "clear"))
 
     def register_read(self, time, position, address):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-26 01:26:55.954884032 +0000
+++ b/model/gen_cases.py	2026-12-26 02:43:52.888298726 +0000
@@ -299,6 +299,10 @@
     return (word >> 20) & 1, (word >> 16) & 7, word & 0xFFFF
 
 
+def lost_bits(block):
+    return [(packet[0] >> 22) & 1 for packet in block.packets]
+
+
 # Runs
 
 def workload():
@@ -398,30 +402,44 @@
     stopped = run.slot(scene, 1, 1000)
     spurious = run.slot(scene, 0)
     run.slot(scene, 1, 1000)
-    realigned = run.slot(scene, 0)
+    realigned = run.slot(scene, 0, 1000)
+    lane1_lost = run.slot(scene, 0, 1000)
+    run.slot(scene, 0)
     run.data(TAIL_CHIPS)
 
     # slot_start on stream 0 of chip 420 of lane 0, inside the midamble
     run.spurious.add((0, spurious + 420))
     run.build_lanes()
 
+    def stop(lane, chip, chips):
+        first = run.chip_slot[lane][chip] + 3
+        length = chips * 8
+        run.add(first, 0x04, lane, 0, length)
+        for index in range(first, first + length):
+            run.lanes[lane][index] = None
+
     # lane 1 clock held low from chip 420 (mid-chip) for 200 chips
-    first = run.chip_slot[1][stopped + 420] + 3
-    length = 200 * 8
-    run.add(first, 0x04, 1, 0, length)
-    for index in range(first, first + length):
-        run.lanes[1][index] = None
+    stop(1, stopped + 420, 200)
+
+    # one lane at a time, after the slot's packets are queued and before the subframe boundary
+    stop(1, realigned + 940, 16)
+    stop(0, lane1_lost + 940, 16)
 
     aligned = status_mask("lane0_aligned", "lane1_aligned")
     flags = status_mask("lane0_lost", "lane1_lost", "slot_mismatch", "sample_overrun")
     time = run.read(run.chip_time(stopped + 700), bm.STATUS, aligned | flags)
     run.write(time, bm.STATUS, flags)
     run.read(run.chip_time(spurious + 600), bm.STATUS, aligned | flags)
-    run.read(run.chip_time(realigned + 300), bm.STATUS, aligned | flags)
+    time = run.read(run.chip_time(realigned + 300), bm.STATUS, aligned | flags)
+    run.write(time, bm.STATUS, flags)
+    time = run.read(run.chip_time(realigned + 980), bm.STATUS, aligned | flags)
+    run.write(time, bm.STATUS, flags)
+    run.read(run.chip_time(lane1_lost + 980), bm.STATUS, aligned | flags)
     block = run.finish()
 
     headers = [header_of(p) for p in block.packets]
-    assert headers == [(0, 0, 0x0006), (1, 0, 0x0006), (0, 0, 0x0006), (1, 0, 0x0006)], headers
+    assert headers == [(0, 0, 0x0006), (1, 0, 0x0006)] * 4, headers
+    assert lost_bits(block) == [1] * 8, lost_bits(block)
     return run
 
 
@@ -497,17 +515,51 @@
     run.slot(scene, 0)
     run.slot(scene, 1, LAST_SLOT_CHIPS)
     skipped = run.slot(scene, 0)
-    run.slot(scene, 1)
+    last = run.slot(scene, 1, LAST_SLOT_CHIPS)
+
+    # one uplink slot per subframe, so every skip compares slot 0 with slot 0
+    subframes = [run.slot(scene, 0, 868) for _ in range(6)]
+
+    # two again, so the next slot finds the held packets of another slot and drops its own
+    held = run.slot(scene, 0, 864)
+    dropped = run.slot(scene, 1, LAST_SLOT_CHIPS)
+    run.slot(scene, 0)
     run.data(TAIL_CHIPS)
     run.build_lanes()
 
     mask = status_mask("packet_dropped", "carrier_skipped", "clear_refused", "slot_mismatch", "sample_overrun")
     time = run.read(run.chip_time(skipped + 700), bm.STATUS, mask)
     run.add(time, 0x05, 0, 0, 0)
+    run.write(run.chip_time(last + 600), bm.CONFIG, 0x01)
+
+    def after_window(start, cycles):
+        return run.window_end(start) + run.cycles_to_slots(cycles)
+
+    # Carrier 1's packet held over the next subframe skips carrier 1 alone there.
+    first, second, third, fourth, _, sixth = subframes
+    run.add(after_window(first, 10000), 0x05, 0, 0, 2)
+    run.add(after_window(second, 10000), 0x05, 0, 0, 0)
+
+    # Again, but released just long enough for carrier 1's packet to leave. The streamer then holds
+    # carrier 0's packet, which skips carrier 0 alone in the next subframe, and with carrier 1's new
+    # packet behind it both carriers in the one after that.
+    run.add(after_window(third, 10000), 0x05, 0, 0, 2)
+    release = after_window(fourth, 10000)
+    run.add(release, 0x05, 0, 0, 0)
+    run.add(release + run.cycles_to_slots(350), 0x05, 0, 0, 2)
+    run.add(after_window(sixth, 2000), 0x05, 0, 0, 0)
+
+    # drops alone
+    run.add(after_window(held, 1000), 0x05, 0, 0, 2)
+    run.write(run.chip_time(held + 600), bm.CONFIG, 0x02)
+    run.add(after_window(dropped, 15000), 0x05, 0, 0, 0)
     block = run.finish()
 
     headers = [header_of(p) for p in block.packets]
-    assert headers == [(0, 0, 0x0011), (1, 0, 0x0011), (0, 1, 0x0300), (1, 1, 0x0300)], headers
+    carriers = [0, 1, 0, 0, 1, 0, 1, 0, 1, 0, 1]
+    assert headers == [(0, 0, 0x0011), (1, 0, 0x0011), (0, 1, 0x0300), (1, 1, 0x0300)] + [(c, 0, 0x0011) for c in
+                                                                                         carriers], headers
+    assert lost_bits(block) == [1, 1, 1, 1, 0, 0, 0, 0, 1, 0, 1, 1, 1, 1, 1], lost_bits(block)
     return run
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 01:26:55.954983478 +0000
+++ b/model/test_model.py	2026-12-26 02:43:52.888848707 +0000
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Self-tests of the reference model; run as python3 model/test_model.py."""
 
+import heapq
 import os
 import random
 import sys
@@ -232,6 +233,7 @@
     memories.profiles[1, 5, 15] = [1, 2, 3, 4, 5, 6, 7, 65535]
     words = bm.packet_words(memories, 1, 5, 0x8001, overrun=True)
     assert words[0] == 0xB5958001
+    assert bm.packet_words(memories, 0, 2, 0x0003, lost=True)[0] == 0xB5420003
     assert words[1] == 0x100000
     assert words[1 + 8 * 15] == 0xFFF7FF and words[2 + 8 * 15] == (100 << 12) | 0xF9C
     assert words[129] == 0 and words[129 + 4 * 15] == 0x00020001 and words[192] == 0xFFFF0007
@@ -246,9 +248,151 @@
     assert run.block.status.sticky & (1 << bm.STATUS_BITS["packet_dropped"])
 
 
+# Loss flags
+
+def bare_block():
+    """A block with cleared memories and no lane traffic, driven through its handlers."""
+    block = bm.Block(4, [[], []], [], bm.Timing(False))
+    block.memories.clear()
+    return block
+
+
+def drain(block):
+    while block.queue:
+        time, _, action, arguments = heapq.heappop(block.queue)
+        action(time, *arguments)
+
+
+def queue(block, time, carrier, slot=0):
+    """Lost bit of a packet queued at this time, or None when it is dropped."""
+    packet = {"carrier": carrier, "slot": slot, "map": 0}
+    block.queue_packet(time, packet)
+    if block.entries[carrier] is not packet:
+        return None
+    return int(packet["lost"])
+
+
+def sent(block, time, carrier, slot=0):
+    """Lost bit of a packet queued at this time and sent at once."""
+    lost = queue(block, time, carrier, slot)
+    drain(block)
+    return lost
+
+
+def enabled_block():
+    block = bare_block()
+    block.register_write(0.5, bm.CONTROL, 1)
+    assert [sent(block, 10.5, 0), sent(block, 300.5, 1)] == [1, 1]
+    assert not block.lost.is_set(0) and not block.lost.is_set(1)
+    return block
+
+
+def test_loss_flag_enable():
+    block = enabled_block()
+    assert [sent(block, 600.5, 0), sent(block, 900.5, 1)] == [0, 0]
+
+    # disabled and enabled again
+    block.register_write(1000.5, bm.CONTROL, 0)
+    block.register_write(1100.5, bm.CONTROL, 1)
+    assert [sent(block, 1500.5, 1), sent(block, 1800.5, 0), sent(block, 2100.5, 0)] == [1, 1, 0]
+
+    # a packet queued while disabled clears nothing
+    block.register_write(2400.5, bm.CONTROL, 0)
+    assert sent(block, 2500.5, 0) == 1 and block.lost.is_set(0)
+    block.register_write(2800.5, bm.CONTROL, 1)
+    assert [sent(block, 3000.5, 0), sent(block, 3300.5, 0), sent(block, 3600.5, 1)] == [1, 0, 1]
+
+
+def test_loss_flag_drop_and_skip():
+    block = enabled_block()
+
+    # drop of carrier 0 while its packet is held
+    block.set_tready(1000.5, 2)
+    assert queue(block, 1100.5, 0) == 0
+    assert queue(block, 1200.5, 0) is None
+    assert block.status.sticky & (1 << bm.STATUS_BITS["packet_dropped"])
+    assert block.lost.is_set(0) and not block.lost.is_set(1)
+    block.set_tready(1300.5, 0)
+    drain(block)
+    assert [sent(block, 2000.5, 1), sent(block, 2300.5, 0), sent(block, 2600.5, 0)] == [0, 1, 0]
+
+    # skip of carrier 1
+    block.set_tready(3000.5, 2)
+    assert queue(block, 3100.5, 1, slot=3) == 0
+    block.carrier_start(3200.5, 1, 3)
+    assert block.status.sticky & (1 << bm.STATUS_BITS["carrier_skipped"])
+    assert block.lost.is_set(1) and not block.lost.is_set(0)
+    block.set_tready(3300.5, 0)
+    drain(block)
+    assert [sent(block, 4000.5, 0), sent(block, 4300.5, 1)] == [0, 1]
+
+    # skip of carrier 0, before carrier 1 is processed
+    block.set_tready(5000.5, 2)
+    assert queue(block, 5100.5, 0, slot=2) == 0
+    block.carrier_start(5200.5, 0, 2)
+    assert block.lost.is_set(0) and not block.lost.is_set(1)
+
+
+def test_loss_flag_both_carriers():
+    # slot mismatch
+    block = enabled_block()
+    block.completion(1000.5, 0, 1)
+    block.completion(1001.5, 1, 0)
+    assert block.status.sticky & (1 << bm.STATUS_BITS["slot_mismatch"])
+    assert block.lost.is_set(0) and block.lost.is_set(1)
+    assert [sent(block, 1500.5, 0), sent(block, 1800.5, 1), sent(block, 2100.5, 0)] == [1, 1, 0]
+
+    # a lane losing alignment, and none while it is unaligned
+    for lane in range(2):
+        block = enabled_block()
+        block.lanes[lane].lose(1000.5)
+        assert not block.lost.is_set(0) and not block.lost.is_set(1)
+        block.lanes[lane].aligned = True
+        block.lanes[lane].lose(1100.5)
+        assert [sent(block, 1500.5, 1), sent(block, 1800.5, 0)] == [1, 1], lane
+
+    # the clear, from its acceptance to its last write
+    block = enabled_block()
+    block.register_write(1000.5, bm.CONTROL, 0)
+    for carrier in range(2):
+        block.lost.take(1100.5, carrier)
+    block.register_write(1200.5, bm.CONTROL, 2)
+    assert block.clear_until is not None
+    assert block.lost.is_set(0) and block.lost.is_set(1)
+    for carrier in range(2):
+        block.lost.take(1300.5, carrier)
+    drain(block)
+    assert block.lost.is_set(0) and block.lost.is_set(1)
+
+
+def test_loss_flag_queue_cycle():
+    block = enabled_block()
+
+    # event in the queue cycle: the packet reads 0 and the carrier's next one 1
+    block.lanes[0].aligned = True
+    block.lanes[0].lose(1000.2)
+    assert sent(block, 1000.7, 0) == 0
+    assert [sent(block, 1300.5, 0), sent(block, 1600.5, 1)] == [1, 1]
+
+    # event in the cycle before
+    block.completion(1999.5, 0, 1)
+    block.completion(1999.9, 1, 2)
+    assert [sent(block, 2000.1, 1), sent(block, 2300.5, 1), sent(block, 2600.5, 0)] == [1, 0, 1]
+
+
+def test_loss_flag_cases():
+    """The runs that exercise the flag give it where the bench checks it."""
+    stall = gen.stall()
+    assert gen.lost_bits(stall.block) == [1, 1, 1, 1, 0, 0, 0, 0, 1, 0, 1, 1, 1, 1, 1]
+    lane_stop = gen.lane_stop()
+    assert gen.lost_bits(lane_stop.block) == [1] * 8
+    assert bare_block().read_value(0, bm.ID) == 0xBEA50002
+
+
 TESTS = [test_rounding, test_code_chips, test_single_path_correlation, test_correlator_case_files,
          test_profile_leak, test_lms_levels, test_drift, test_lane_alignment, test_packet_format,
-         test_shadow_and_skip_in_block]
+         test_shadow_and_skip_in_block, test_loss_flag_enable, test_loss_flag_drop_and_skip,
+         test_loss_flag_both_carriers, test_loss_flag_queue_cycle, test_loss_flag_cases]
 
 
 def main():
