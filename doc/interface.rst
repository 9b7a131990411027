Beam searcher interface
=======================

The beam searcher receives the chip-rate samples of eight antennas and two carriers on two lanes, and sends
each user's adapted weights and channel power profile on a 32-bit AXI4-Stream. Software sets it up through a
request and acknowledge register port. This document gives what is seen at the ports and registers, in
enough detail to verify the block from. The internal structure is in the plan.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============== ===== ======================================================================
Port           Dir   Description
============== ===== ======================================================================
core_clk       in    138.24 MHz core clock (108 times the chip rate)
core_rst_n     in    core reset, active low
lane0_clk      in    lane 0 clock, 122.88 MHz, forwarded with lane 0 data
lane0_rst_n    in    lane 0 reset, active low
lane1_clk      in    lane 1 clock, 122.88 MHz, forwarded with lane 1 data
lane1_rst_n    in    lane 1 reset, active low
ctrl_clk       in    50 MHz control clock
ctrl_rst_n     in    control reset, active low
============== ===== ======================================================================

The four clocks are asynchronous to each other.

Lanes
~~~~~

====================== ===== ==================================================================
Port                   Dir   Description
====================== ===== ==================================================================
laneN_sample[15:0]     in    I in [15:8], Q in [7:0], both two's complement
laneN_stream[2:0]      in    stream index: bit 2 is the carrier, bits 1:0 the antenna in the lane
laneN_valid            in    the word is valid
laneN_slot_start       in    first word of an uplink time slot
====================== ===== ==================================================================

N is 0 or 1. All lane inputs are sampled on the rising edge of their own lane clock.

Result stream
~~~~~~~~~~~~~

============== ===== ======================================================================
Port           Dir   Description
============== ===== ======================================================================
result_tdata   out   32-bit packet word
result_tvalid  out   AXI4-Stream valid
result_tlast   out   last word of a packet
result_tready  in    AXI4-Stream ready
============== ===== ======================================================================

The stream is synchronous to core_clk and follows AXI4-Stream: a word moves in a cycle where both
result_tvalid and result_tready are 1, and result_tdata and result_tlast hold while result_tvalid is 1 and
result_tready is 0.

Control port
~~~~~~~~~~~~

================ ===== ====================================================================
Port             Dir   Description
================ ===== ====================================================================
ctrl_req         in    request
ctrl_write       in    1 for a write, 0 for a read
ctrl_addr[7:0]   in    register address
ctrl_wdata[31:0] in    write data
ctrl_ack         out   acknowledge
ctrl_rdata[31:0] out   read data, valid while ctrl_ack is 1 after a read
================ ===== ====================================================================

All control inputs and outputs are synchronous to ctrl_clk.

Test
~~~~

================ ===== ====================================================================
Port             Dir   Description
================ ===== ====================================================================
scan_en          in    scan shift enable, also holds every clock gate open
scan_mode        in    scan test mode: resets come from their pins
scan_in[19:0]    in    scan chain inputs
scan_out[19:0]   out   scan chain outputs, 0 in the RTL
================ ===== ====================================================================

scan_en and scan_mode must be 0 in functional operation. The chains are stitched by the back end, and the
integration notes list which chain belongs to which clock.

Lane protocol
-------------

Each lane carries eight streams at the chip rate of 1.28 Mchip/s, one word in twelve lane cycles. Stream s
holds carrier s[2] of antenna s[1:0] of the lane, so lane 0 has antennas 0 to 3 and lane 1 antennas 4 to 7.
The words of one chip come in stream order 0 to 7, and the chips follow in time order. slot_start is 1 on
stream 0 of the first chip of every uplink time slot. A slot has 864 chips.

Only valid words count. The spacing of valid words may vary, but there are at least four lane cycles from
one valid word to the next. The receiver counts the core cycles without a valid word behind the FIFO
crossing, and the lane becomes unaligned once 64 of them have passed in a row. The crossing's delay can
differ by up to two core cycles from one word to the next, so measured at the pins, a gap of up to 62 core
cycles from one valid word to the next always keeps the lane aligned, and a gap of 67 core cycles or more
always loses alignment. Between the two the crossing decides.

A word sampled at the last lane clock edge before the lane clock stops is written into the FIFO only at the
next lane clock edge. It therefore reaches the core after the clock has started again, by which time the
word gap has made the lane unaligned, and a midamble whose last word it is does not complete.

The two lanes need not start their slots together. Their skew comes off the cycle budget of a slot (see
Processing), and with the bench workload's full load (16 users in both carriers, four passes, four
correlator shifts, 73,859 slot cycles) the slot still ends in time for a skew of up to 52 chips between the
two lanes' slot_starts. With a larger skew the slot's last reads meet the earlier lane's next midamble
window, and the packets carry the overrun bit.

Alignment
~~~~~~~~~

Each lane receiver counts the chips since the last slot_start. A reset that reaches the lane, and a word
gap of 64 core cycles, make it unaligned and restart the count at 0. The lane becomes aligned on a
slot_start that comes more than 864 chips after the previous one, or more than 864 chips after the count
was restarted with no slot_start between, and that slot is uplink slot 0. After a word gap the lane thus
waits for a subframe boundary, even where the gap hid only one slot_start, because chips counted before and
after the gap are never added up. While aligned:

=============================================== ==========================================================
Event                                           Outcome
=============================================== ==========================================================
slot_start exactly 864 chips after the last one next uplink slot; if that number reaches or exceeds the
                                                uplink slots per subframe (CONFIG.ul_slots), the lane
                                                becomes unaligned
slot_start more than 864 chips after the last   uplink slot 0
slot_start less than 864 chips after the last   the lane becomes unaligned
slot_start on a stream other than 0             the lane becomes unaligned
a word whose stream is not the expected one     the lane becomes unaligned
no valid word for 64 core cycles                the lane becomes unaligned and the chip count restarts
a word lost to a full FIFO                      the lane becomes unaligned and STATUS.laneN_overflow is set
=============================================== ==========================================================

While unaligned, a slot_start only restarts the chip count, and nothing is written. Every change from
aligned to unaligned sets STATUS.laneN_lost. The word-gap rule means that a lane whose clock stops, or that
sends no words, never completes a midamble from a mix of old and new chips.

Midamble window
~~~~~~~~~~~~~~~

The basic midamble of a slot is chips 368 to 495 of the slot (the 144-chip midamble field begins at chip
352, and its first 16 chips are the cyclic prefix). Chip 368 + n is midamble chip n. An aligned lane writes
each word of the window into its sample memory at address carrier x 128 + n. A lane has completed the
midamble of slot k when it has written all 1024 words of the window while aligned. A lane that becomes
unaligned during the window has not completed it.

Result packets
--------------

One packet is sent for each carrier-slot that has been processed, including one with no active user,
which is correlated and sends its packet like any other. A packet is 193 words.

========== ================================ =============================================================
Word       Field                            Contents
========== ================================ =============================================================
0          header                           [31:24] 0xB5, [23] overrun, [22] lost, [21] 0, [20] carrier,
                                            [19] 0, [18:16] uplink slot, [15:0] active user map
1 to 128   weights, user u, antenna a,      [31:24] 0, [23:12] weight I, [11:0] weight Q
           word 1 + 8 u + a
129 to 192 profile, user u, pair m,         [15:0] power of tap 2m, [31:16] power of tap 2m + 1
           word 129 + 4 u + m
========== ================================ =============================================================

result_tlast is 1 on word 192. The weights and profiles are those of all 16 users, active or not, as they
stand in memory when the packet is read. The overrun bit says that a lane wrote the sample memory while
this carrier-slot was reading it (STATUS.sample_overrun), so the packet's results may be wrong.

Loss flag
~~~~~~~~~

The lost bit (header bit 22) is 1 when the packet does not follow on from the previous packet of the same
carrier, so the receiver must not track across it. It is new in release 1.1 (ID[7:0] = 0x02). Release 1.0
(ID[7:0] = 0x01) always sends 0 in this bit.

Each carrier has a loss flag, which is set in every cycle in which one of the events below occurs. A slot
takes both carriers' flags in the cycle in which it starts (the sequencer takes both completions), and
both flags clear in that cycle unless a setting event also occurs in it. The slot's packets carry the bits
it took. An event that comes while the slot runs, or in its start cycle, stays in the flag for the slots
after it, since the slot's own midambles were complete before it. A skipped carrier-slot or a dropped
packet sets the flag again, so the bit that it took is not lost. A packet that waits behind the other
carrier's keeps its bit.

============================================== ============== ===============================================
Event                                          Carriers       Note
============================================== ============== ===============================================
a packet of the carrier is dropped             that carrier   queued while the carrier's entry is still held
                                                              (STATUS.packet_dropped)
a carrier-slot of the carrier is skipped       that carrier   the skipped carrier, not the one the sequencer
                                                              has moved on to (STATUS.carrier_skipped)
slot mismatch                                  both           STATUS.slot_mismatch
either lane goes from aligned to unaligned     both           STATUS.lane0_lost or STATUS.lane1_lost
the clear sweep runs                           both           an accepted CONTROL.clear, while
                                                              STATUS.clearing is 1
CONTROL.enable is 0                            both           after a core reset too, so the first packet
                                                              of each carrier after a start reads 1
============================================== ============== ===============================================

For example, with ul_slots = 1 and result_tready held low for a subframe, carrier 0's next carrier-slot is
skipped, and carrier 0's packet after that has lost = 1 while carrier 1's does not, unless carrier 1 was
also dropped or skipped.

As a second example, take ul_slots = 3 and an outage of both lanes that begins while slot 0 runs and hides
slot 1's slot_start. Both lanes become unaligned during slot 0, after it has taken the flags, so both of
slot 0's packets read 0. Slots 1 and 2 of that subframe are lost, and both packets of the next slot that
runs read 1.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. A read of an unlisted address returns
0, and a write to it does nothing.

========= =============== ====== ====================================================== ===========
Address   Name            Access Fields                                                 Reset
========= =============== ====== ====================================================== ===========
0x00      CONTROL         RW     [0] enable, [1] clear (write 1), [2] commit (write 1)  0
0x01      STATUS          RO/W1C see below                                              0
0x02      CONFIG          RW     [2:0] ul_slots (1 to 6), [5:4] passes minus 1          0x0000_0033
0x03      STEP            RW     [3:0] mu of pass 0, [7:4] pass 1, [11:8] pass 2,       0x0000_7654
                                 [15:12] pass 3
0x04      AMPLITUDE       RW     [10:0] reference amplitude A, unsigned (0 to 2047)     0x0000_0040
0x05      PROFILE         RW     [3:0] leak, [12:8] power shift                         0x0000_0803
0x08-0x0B CODE0-CODE3     RW     midamble code bits 32 i to 32 i + 31                   0
0x10-0x12 USERMAP0-2      RW     [15:0] active users of slot 2 i, [31:16] of slot       0
                                 2 i + 1
0x18      CORR_CYCLES     RO     correlation cycles of the last carrier-slot            0
0x19      CARRIER_CYCLES  RO     cycles of the last carrier-slot                        0
0x1A      SLOT_CYCLES     RO     sample-memory cycles of the last slot                  0
0x1F      ID              RO     [31:16] 0xBEA5, [15:8] correlator shifts, [7:0] 0x02   constant
========= =============== ====== ====================================================== ===========

ID[7:0] is the release: 0x02 for release 1.1, which has the loss flag, and 0x01 for release 1.0.

CONTROL.enable starts and stops the slot sequencer. A slot in progress is finished after enable is
cleared. CONTROL.clear and CONTROL.commit read back 1 until the action they start has been taken.

STATUS holds live state in its low byte and sticky flags above it. Writing 1 to a sticky bit clears it.

====== ================= ======================================================================
Bit    Name              Meaning
====== ================= ======================================================================
0      lane0_aligned     lane 0 is aligned (live)
1      lane1_aligned     lane 1 is aligned (live)
2      busy              the sequencer is running a slot (live)
3      streaming         the streamer holds a packet (live), from the cycle it is queued until its last
                         word has been sent
4      clearing          the clear command is running (live)
8      lane0_overflow    lane 0 lost a word to a full FIFO
9      lane1_overflow    lane 1 lost a word to a full FIFO
10     lane0_lost        lane 0 went from aligned to unaligned
11     lane1_lost        lane 1 went from aligned to unaligned
12     slot_mismatch     the two lanes completed midambles of different slots, and the slot was skipped
13     sample_overrun    a lane wrote the sample memory while a carrier-slot was reading it
14     packet_dropped    a carrier's packet was dropped because one was already queued for it
15     carrier_skipped   a carrier-slot was skipped because its earlier results were still unsent
16     clear_refused     a clear was written while it could not be accepted
====== ================= ======================================================================

The three cycle counters are written when a carrier-slot or slot ends, and read 0 until then. A skipped
carrier-slot leaves CORR_CYCLES and CARRIER_CYCLES as they were, and a slot whose two carrier-slots are both
skipped leaves SLOT_CYCLES as it was.
CORR_CYCLES counts the cycles from the first correlator read of the sample memory to the last, inclusive.
CARRIER_CYCLES counts the cycles from that first read to the last weight write-back of the carrier-slot,
inclusive. SLOT_CYCLES counts the cycles from the one after the later lane's last midamble write to the
last sample-memory read of the slot, inclusive. A slot whose midambles complete while the slot before it
still runs is counted from its own later midamble write, so its count includes the wait.

Shadow registers and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

CODE, USERMAP, STEP, AMPLITUDE, PROFILE and CONFIG.passes form the processing set. Software writes them in
any order and then writes CONTROL.commit. At the start of the next carrier-slot the whole set is copied into
shadow registers and commit clears. A carrier-slot always runs on its shadow copy, so a set that is
half written is never used, and writes during a carrier-slot take effect at a later one. After a core reset
the shadow copy holds the reset values, whose user maps are empty, so nothing is adapted until software
has committed a set. CONFIG.ul_slots acts at once on both lanes.

Commit and a write to the set in the same control transfer cannot happen, since one transfer writes one
register. A commit written while one is pending is merged with it.

Clear
~~~~~

A clear writes the initial weights (I = 256, Q = 0 for every antenna of every user, slot and carrier) and
zero profiles into every address of the weight and profile memories in 256 core cycles. It is accepted only
while CONTROL.enable is 0, the sequencer is idle and the streamer holds no packet. Otherwise the write of
the clear bit sets STATUS.clear_refused and nothing else happens. A write that sets the clear bit is judged on
CONTROL.enable as it stood before that write, so one write of enable and clear to a stopped sequencer is
accepted, and slots start once the clear has run. A clear written while one runs is merged with it.
While a clear runs, the sequencer does not start a slot.

Register port handshake
~~~~~~~~~~~~~~~~~~~~~~~

The port uses a four-phase handshake on ctrl_clk:

1. The master sets ctrl_addr, ctrl_write and ctrl_wdata and raises ctrl_req. It keeps them stable until
   ctrl_ack rises.
2. The block performs the access in the core domain and raises ctrl_ack. For a read, ctrl_rdata is valid
   from the cycle in which ctrl_ack rises until ctrl_ack falls.
3. The master lowers ctrl_req.
4. The block lowers ctrl_ack. The master may raise ctrl_req again once it has seen ctrl_ack low.

A transfer takes about 10 ctrl_clk cycles. A write takes effect in the core before ctrl_ack rises, and a
read returns the register as it stood at one core cycle during the transfer.

The block copies ctrl_write, ctrl_addr and ctrl_wdata in the ctrl_clk cycle in which it takes ctrl_req, and
keeps the copy until the core can no longer make the access, whatever ctrl_rst_n and the pins do in the
meantime. It takes a new request only once the core has seen the last one fall, which in the normal
handshake has happened before ctrl_ack falls. An access that meets a control reset is therefore made whole,
with the direction, address and data of its own transfer, or not at all.

The core confirms an access one core cycle after it has taken the read data, on a registered copy of its
own reset. An access that a core reset meets before it is confirmed is made again once the reset ends, so
a read never returns data that the reset had begun to clear.

Processing
----------

The code register gives the basic midamble bits b(n), n = 0 to 127, with b(n) in bit n mod 32 of CODE(n/32).
The complex chip is c(n) = m(n) j^(n mod 4), with m(n) = +1 for b(n) = 0 and -1 for b(n) = 1. User u
(0 to 15) has the midamble shifted by 8 u chips, and its channel taps are shifts 8 u to 8 u + 7.

A lane's completion of a midamble stands while the lane stays aligned, until that lane starts writing its
next midamble window. A newer completion of the same lane replaces it, and completions are not queued. A
lane that becomes unaligned withdraws its completion at once, whatever the cause (a word gap, a lane reset,
a stream error or a lost word). Such a lane writes no window before the next subframe boundary it can place,
and its completion would otherwise meet the other lane's completion of a later subframe. The eight antennas
of a slot that runs therefore come from one slot of one subframe. A slot k runs when CONTROL.enable
is 1, no clear runs, the sequencer is idle, and the completions that stand for both lanes are of slot k. A
pair that comes together while the slot before is still running waits and runs as soon as the sequencer is
idle, provided both completions still stand then.

If the two completions that stand are of different slots, the earlier one is dropped, the newer one stands,
and STATUS.slot_mismatch is set. Two of different slots that arrive in the same cycle are both dropped.
For lanes less than a midamble window apart this is the same as dropping both, because a lane's next window
withdraws its own completion before the other lane's next one arrives. For lanes further apart it lets the
slots run again from the first slot that both lanes complete.

Completions that arrive while the sequencer is disabled are dropped. Clearing CONTROL.enable also drops a
completion that is waiting for the other lane, so a slot whose first completion came before enable was
cleared and set again does not run.

Carrier 0 then carrier 1 are processed, each as a carrier-slot (c, k):

1. If the streamer still holds the packet of (c, k), the carrier-slot is skipped and
   STATUS.carrier_skipped is set. Otherwise the processing set is copied into the shadow registers if
   a commit is pending.
2. Correlation with the profile update.
3. LMS adaptation of every active user.
4. The packet of (c, k) is queued. If the streamer already holds a packet of carrier c, the new one is
   dropped and STATUS.packet_dropped is set.

The streamer holds a packet from the cycle it is queued until its last word has been sent, and the skip
and drop rules above and the clear rule count it as held for all of that time.

Number formats
~~~~~~~~~~~~~~

Samples, weights, correlations and errors are two's complement. The reference amplitude A and the tap
powers P are unsigned. x >> s below is an arithmetic right shift (rounding towards minus infinity), and
sat_n(v) clamps v to the range of an n-bit signed number.

Correlation
~~~~~~~~~~~

For each antenna a and shift s, with x_a(n) the midamble sample of the carrier,

    h_a(s) = sum over i = 0 to 127 of x_a((s + i) mod 128) conj(c(i))

Each product is x with I and Q swapped and negated as the chip says, so h_a(s) is exact in 16 bits for I
and Q.

Profile update
~~~~~~~~~~~~~~

For every active user u of the slot and each tap l = 0 to 7, with s = 8 u + l and w the user's weights as
they stand at the start of the carrier-slot,

    y = sum over a of conj(w_a) h_a(s)          (exact, 32 bits)
    v = sat16(y >> 14)                          (I and Q)
    q = min(65535, (v_I^2 + v_Q^2) >> PROFILE.power_shift)
    P = P + ((q - P + r) >> PROFILE.leak)       with r = 2^(leak-1) for leak > 0, else 0

P is the 16-bit unsigned power of the tap in the profile memory. The profiles of users that are not active
are left as they are.

LMS adaptation
~~~~~~~~~~~~~~

Each active user u is adapted over the passes p = 0 to CONFIG.passes, each over the chips n = 0 to 127 in
order, with mu = STEP field p. For one chip:

    y   = sum over a of conj(w_a) x_a(n)        (exact)
    y'  = y >> 10                               (I and Q)
    d   = A c((n - 8 u) mod 128)                (A = AMPLITUDE)
    e   = sat12(d - y')                         (I and Q)
    g_a = x_a(n) conj(e)                        (exact, for every antenna a)
    w_a = sat12(w_a + rnd(g_a, mu))             (I and Q)

where rnd(g, mu) rounds g / 2^mu to the nearest integer, halves away from zero:
rnd(g, mu) = (g + 2^(mu-1)) >> mu for g >= 0 and -((-g + 2^(mu-1)) >> mu) for g < 0 (for mu = 0, g itself).
The symmetric rounding keeps the weights from drifting, which the plain shift would do by half an LSB
per update. A weight starts the carrier-slot at its stored value and is stored back after the last pass.

The profile of a carrier-slot uses the weights from before its own adaptation, that is those adapted in
the same slot of the previous subframe.

Concurrent requests
-------------------

========================================== ============================================================
Requests that meet                         Outcome
========================================== ============================================================
lane write and processing read in the      the lane write is done, the read is not, and
sample memory                              STATUS.sample_overrun and the packet's overrun bit are set
LMS, profile unit and streamer on the      the LMS engine first, then the profile unit, then the streamer.
weight memory                              The profile unit and the LMS engine never run at once.
clear and any other access to the weight   the clear runs alone, since it is accepted only while the
or profile memory                          sequencer and the streamer are idle
profile unit and streamer on the profile   the profile unit first
memory
register write and a carrier-slot start    the write lands in the register at once. The shadow copy takes
in the same cycle                          the whole set only if a commit was pending before that cycle
control transfer and core reset            a transfer that the reset meets before the core has made or
                                           confirmed its access waits until the reset ends, then completes.
                                           A write that the core has confirmed when the reset begins is
                                           cleared by the reset, and its acknowledge can still come during
                                           or after the reset. Which of the two a transfer meets depends on
                                           the reset's timing and is not specified
clear and enable written in turn           the clear runs first. The sequencer starts after it
two packets for the streamer               carrier 0's queued packet goes first, then carrier 1's; one
                                           packet is sent whole before the next begins
========================================== ============================================================

Resets
------

Every reset is active low. It acts at once in its own domain and is released synchronously to that
domain's clock.

================ ================================================================================ ==========
Reset            What it does alone                                                               Minimum
================ ================================================================================ ==========
core_rst_n       Clears the sequencer, LMS engine, profile unit, streamer and registers (to their 58 ns
                 reset values), and both sides of both lane FIFOs, so both lanes become
                 unaligned. Memory contents are kept. A control transfer waiting on it completes
                 after it ends.
laneN_rst_n      Clears lane N's capture registers and both sides of its FIFO, and makes lane N    40 ns
                 unaligned. A midamble in progress is not completed, and lane N's completion
                 that waits is withdrawn. The rest keeps running.
ctrl_rst_n       Clears the control port's handshake in both domains. A transfer in progress is   40 ns
                 abandoned without an acknowledge, and its access is made whole or not at all.
                 The registers keep their values.
================ ================================================================================ ==========

The minimum lengths cover two cycles of each clock that must see the reset, plus the synchronizer. The
core domain takes its copies of the lane and control resets through a synchronizer and applies them
synchronously, so a register write or a FIFO read is either done whole or not at all. A lane reset alone
never stops the lane clock it must see, and the lane clock must run during a lane reset.

No port accepts a transfer while the logic behind it is in reset: lane words are dropped during a lane or
core reset, and a control request waits. After a reset ends, a lane needs a subframe boundary before it
writes any midamble, and a control request raised in the first cycle after ctrl_rst_n rises is served.

Scan
----

In scan_mode every asynchronous reset comes straight from its pin. scan_en selects the shift path of every
scan flop and holds every clock gate open, so that the gated flops shift. In a capture cycle the clock
gates follow their functional enables. The chains are rising-edge, each within one clock.
