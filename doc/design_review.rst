Design review
=============

The plan was read for faults in normal operation, at its limits, in errors and across mode changes, and
its budgets were computed again. Each finding below was fixed in the plan. The last column names the
bench run or flow run that covers it. Runs of the top-level bench are named by their ``+test`` value, and
flow runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Every correlation pass repeats the same shifts when chips are read 0 to 127 each pass and the code rotates once per pass
     - high
     - Pass p reads chips (p S + i) mod 128, the code register rotates without jumps, column j taps it 2 j places away
     - bench ``workload``: all 128 shifts of every antenna reach the profiles and packets, compared with the model
   * - R2
     - At S = 12 the last pass runs to shift 131 and corrupts the next slot's user 0
     - medium
     - Columns whose shift reaches 128 are masked in the last pass
     - correlator unit bench at S = 4, 8 and 12 (``make correlator-bench``)
   * - R3
     - The correlator does not fit its band and the cells are undercounted
     - high
     - Cells estimated again, band heights follow measured cell area
     - first synthesis by unit (run record synthesis-s8) and placement (run record placement-s4); the cells came to twice the estimate. At RTL freeze the core was sized from the measured cells (run route-freeze: 52.1% at the floorplan). The band heights now follow the units' measured areas at about 53% each (doc/plan.rst, Floorplan), and in the final layout (run signoff-1.0) the LMS engine fills its own band, with 1,073 of its 24,290 cells (7% of its cell area) south of the SRAM rows in the correlator band
   * - R4
     - One 60 um gap cannot carry the sample and weight bits across rows P and W low
     - medium
     - A 200 um gap, in line through all four rows (140 um until run route-freeze)
     - global route of the placement: no overflow, 135 nets in the gap (run record global-route-probe). In run route-freeze nine weight-path nets crossed a row outside the gap; in run route-closure-dev, on the 200 um gap and the new bands, none did, with 42% of the gap's Metal2 and Metal4 tracks used (run record route-closure-dev). The final layout (run signoff-1.0) routes without overflow or router violations
   * - R5
     - The first slot after power-up adapts random weights, and a clear that yields to LMS is undone by a write-back
     - high
     - Sequencer enable resets to 0, clear runs only while disabled and idle, at top priority
     - bench ``clear`` (random SRAM contents, clear refused while enabled, first packet after a clear against the model); every bench run starts from random flop and SRAM states. The sign-off gate simulations run every bench run on the synthesized and the final netlist from three random starts and from all ones, and pass in run signoff-1.0
   * - R6
     - A lane that stops and restarts, or a persistent early slot start, completes a false midamble
     - high
     - Word-gap watchdog, whose expiry also restarts the chip count, so the lane waits for a subframe boundary; the sequencer starts only when both lanes completed the same slot
     - bench ``lane_stop``, ``word_gap`` (a gap inside slot 0 that hides slot 1's slot_start, and an outage from the subframe gap that hides the next subframe's first one) and ``errors`` (slot mismatch)
   * - R7
     - Slot numbers are arbitrary after reset
     - high
     - The first slot start after more than 864 chips without one is uplink slot 0
     - bench ``slot4_first``
   * - R8
     - A core reset during a control read acknowledges with cleared or mixed data
     - medium
     - The core side of the handshake is reset by the control reset's core copy only. It sees the core reset through a registered copy, decides in its state register, whose top bit is the acknowledge, and acknowledges only if the copy still shows the core running a cycle after the read data was taken; otherwise the access is made again after the reset
     - bench ``core_reset_ctrl``, and make control-skew: the port's netlist with each flop's reset and data pins delayed on their own, core resets swept over the edges around the access (every transfer completes once after the reset, and a read returns a value that the register held); release 1.2's port fails it with a hung handshake
   * - R9
     - Unstated scaling rounds the weights to zero or wraps the power
     - medium
     - Reference amplitude and power shift registers, kept bits and saturation stated, bit-exact model
     - bench ``levels`` and the model's own tests
   * - R10
     - Register writes take effect in mid-slot
     - medium
     - Shadow copies at each carrier-slot start
     - bench ``shadow``
   * - R11
     - The lane capture window leaves out the 5% derate
     - medium
     - Window stated with the derate
     - per-lane table and each lane bit's setup and hold window at the pins from sign-off's extracted parasitics at both corners, with the derate in the window terms, and sign-off timing of the lane inputs, on the final layout (run signoff-1.0; earlier runs route-second, signoff-freeze and signoff-closure)
   * - R12
     - ``set_max_delay -datapath_only`` stops the sign-off timer
     - medium
     - ``-ignore_clock_latency`` with ``set_false_path -hold``
     - ``signoff run --early`` in CI (sdc, constrained, exceptions pass), and the full sign-off run of the final layout (run signoff-1.0: sdc, constrained, exceptions pass; earlier runs signoff-second, signoff-freeze and signoff-closure)

Second reading
--------------

A second reading of the plan and the requirements found five more cases. Each was held against the design
as it stood and is fixed there.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A lane or control reset asserted asynchronously in the core collapses a register write or a FIFO read inside the setup window
     - high
     - The core takes the lane and control resets through synchronizers and applies them synchronously; the FIFO write pointer has one more synchronizer stage than the reset copy. The register port's direction, address and data have no reset and hold until the core can no longer take them, since a new request waits until the control side sees the core's copy of the last one fall
     - bench ``reset_min`` and ``errors``; make control-skew: the port's netlist with each flop's reset and data pins delayed on their own, control resets swept over the edges around the access (every access is a whole transfer of the master or none); release 1.2's port fails it with a write of 0x36 to CONTROL. The sign-off crossing check of the final netlist's structure passes in run signoff-1.0
   * - S2
     - The arithmetic shift in the LMS update takes half an LSB too much per update, so the weights of a weak user drift into saturation
     - high
     - The update is rounded to nearest, halves away from zero, in the specification, model and RTL
     - the model's drift test over 48 subframes with one user (within 2 LSB, where the plain shift drifts 2,048), and every bench run against the model
   * - S3
     - A carrier-slot can start with half of a new midamble code
     - medium
     - A commit bit copies the whole processing set at the next carrier-slot start
     - bench ``shadow``
   * - S4
     - No rule for results still unsent when their memory is rewritten, and a clear can overwrite a stalled packet
     - medium
     - One queued packet per carrier, later ones dropped whole with a sticky flag, a carrier-slot with unsent results skipped, clear refused while the streamer holds a packet
     - bench ``stall`` and ``clear``
   * - S5
     - The channel through the macro rows needs 320 wires against about 250 tracks
     - medium
     - The profile unit and the streamer read the weights over one 48-bit bus, one SRAM per cycle
     - global route of the placement: no overflow, 135 nets in the gap (run record global-route-probe). On the 200 um gap the weight path uses the gap alone and 41 to 42% of its tracks (run record route-closure-dev); the final layout routes without overflow (run signoff-1.0)

Release 1.1
-----------

The plan of the loss flag ECO (doc/plan.rst, Release 1.1) was read the same way. The bench runs named
here are those of the ECO's patched copy, which is the locked bench of tb/ since release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After a core reset the first packet says nothing was lost, although packets queued, dropped and skipped before the reset are gone and the lanes are unaligned for the rest of the subframe
     - high
     - The flag is set while CONTROL.enable is 0, so the first packet of each carrier after a core reset or a stop of the sequencer has the lost bit at 1
     - bench ``errors``: both packets of a slot held, a core reset while carrier 0's next packet is on its way to a drop, and the first packets after the new start checked for lost = 1 against the bench's reference
   * - E2
     - A lane losing alignment, a slot mismatch, a clear or a stopped sequencer leaves a gap of a subframe with the lost bit at 0 and the slot numbers in order
     - high
     - Both flags are set by a slot mismatch, either lane losing alignment, the clear sweep and CONTROL.enable at 0
     - bench ``lane_stop`` (lane 1 alone and then lane 0 alone stopped, the next packets against the model), ``errors`` (the packets after a slot mismatch; a lane reset in five trials one core cycle apart, 8 to 4 cycles before carrier 1's header, each of which must leave carrier 1's packet at lost = 0 and set its next packet, since the slot had started before the reset (M7); and the slot that started before the sequencer was disabled, whose two packets read lost = 0) and ``clear`` (the first packets after an accepted clear, against the model). On 1.3's RTL the errors run fails on the two packets and on the sweep. A clear is accepted only while the sequencer is disabled, so the clear sweep's own term cannot be told apart from the enable term at the ports
   * - E3
     - The closure ECO's round script starts from the base layout and writes into 1.0's results, and its repair splits clock nets, upsizes clock drivers and places with nothing locked
     - medium
     - The ECO has its own driver, round script and flow variant (flow/eco1), starts from 1.0's final database, and locks every 1.0 instance and keeps it and every clock net from the resizer. New flops hang on leaves with spare fanout or on one added leaf buffer
     - the [frozen] check of the ECO's sign-off configuration, and 1.0's final database rebuilt from a clean checkout with the hashes of run signoff-1.0 (run record eco1)
   * - E4
     - At a skip the sequencer's carrier register already points at the next carrier, so a skip of carrier 0 would set carrier 1's flag
     - low
     - The sequencer registers the skipped carrier beside the skip pulse
     - bench ``stall`` with ul_slots = 1: carrier 1 alone skipped (carrier 0's next packet reads 0), carrier 0 alone skipped (its next packet reads 1), both skipped, then drops; and the model's tests. An RTL probe that takes the carrier register at the skip fails ``stall``
   * - E5
     - Software cannot tell a 1.1 part, whose bit 22 means something, from a 1.0 part
     - low
     - ID[7:0] becomes 0x02
     - bench ``resets``, ``reset_min``, ``core_reset_ctrl`` and ``errors`` read ID against 0x02, and ``clear`` reads every register against the model

Release 1.2
-----------

The power recovery plan (doc/plan.rst, Release 1.2) was read for cases in which a clock gate changes what
a register holds, in which the tree or the gates break a sign-off limit, and in which the spare cells
escape scan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate opened on its unit's busy state loses loads made while the unit is idle. With CONTROL.enable written to 0 between carrier-slots, the loss flags behind a closed gate stay 0, and the first packet after re-enable reads lost = 0 where 1.1 reads 1. The sequencer's start test, the slot-mismatch skip and the queue write at LMS done are lost the same way
     - high
     - A gate's enable is exactly the load condition of its registers, the select of the mux it replaces (and open while their reset is held). No busy or idle state is an enable
     - the locked 1.1 bench on the RTL and on the final netlist (sign-off's bench and gatesim), and make lockstep, which compares every 1.1 register with its 1.2 counterpart in every cycle of every bench run and fails on a copy whose loss flags sit behind a gate opened by the streamer's busy state (make lockstep-fails)
   * - P2
     - Larger leaf clusters and gates driving their registers directly break the clock fanout limit and the gate's slew. Sign-off holds nets to a fanout of 8, clock nets too, and a gate in front of a 20-flop FIFO word has a fanout of 20
     - high
     - Leaf clusters stay at 8 sinks and leaf power is recovered by the leaf cell (buf_4) and branch sizing. Each gate drives its registers through leaf buffers of its own subtree. The gate's enable setup counts from its own clock arrival
     - sign-off's electrical and clocks checks at every corner, and its slack check, which times each gate's enable at the slow corner
   * - P3
     - Spare flops with clock and reset tied off sit outside every chain, so the block is no longer full scan, they never shift, and a metal-only change that takes one must route a clock into a full leaf and re-stitch a chain
     - medium
     - Spare flops sit on the core clock and reset before the tree, are sinks of their nearest leaf cluster, and are stitched into the core chain of their neighbourhood with their data input tied. Spare gates keep tied inputs, open outputs and dont_touch
     - the scan flush through every chain of the final netlist, spares included; chain lengths of at most 500 in the floorplan check; the floorplan check's count of spare groups per tile, which fails on a placement without them (make spare-check-fails)

Release 1.3
-----------

Five faults were found in release 1.2's RTL after its layout, and each is mended in the RTL of release
1.3 (doc/plan.rst, Release 1.3). Each test named here fails on 1.2's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A word gap that hides a slot_start lets the chips counted before and after it add up, so a later slot_start realigns the lane and its slot runs as uplink slot 0 with slot 0's user map and weights
     - high
     - The word gap restarts the chip count as a reset does
     - bench ``word_gap``, and ``lane_stop`` with its expected packets under the new rule
   * - M2
     - Lanes more than a midamble window apart: after one missed midamble every later pair is a mismatch, and no packet comes out again
     - low
     - A mismatch drops only the completion that stood
     - bench ``lane_skew`` (lane 1 221 chips behind lane 0, one stream error in lane 0's slot 1 window, three subframes after it)
   * - M3
     - A control reset at the core edge that takes an access clears the request registers bit by bit, and the core can act on a write to another register
     - high
     - Request registers without reset, loaded only as a request starts while the core no longer sees the last one
     - make control-skew (item S1)
   * - M4
     - A core reset at the core edge that ends an access can leave the handshake state and the acknowledge split, which hangs the port, or acknowledge a read of half-cleared data
     - high
     - The core reset is seen through a registered copy, the acknowledge is the state's top bit, and the read data is confirmed a cycle after it was taken
     - make control-skew (item R8)
   * - M5
     - SLOT_CYCLES of a slot whose midambles completed while the slot before still ran holds the count of the slot before
     - low
     - A second counter runs from every later completion and is handed to the slot at its start
     - slot cycle bench (tests/extra/slot_cycles.sv with the case ``slot_wait``), which measures each slot at the sample memories' pins and compares SLOT_CYCLES with it

Release 1.4
-----------

Two faults were found in release 1.3's RTL after its layout, and both are mended in the RTL of release 1.4
(doc/plan.rst, Release 1.4). Each case named here fails on 1.3's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M6
     - A lane that stays unaligned for a subframe after a word gap, a lane reset or a stream error keeps its completed midamble, which pairs with the other lane's completion of the next subframe, so a slot runs on antennas of two subframes
     - high
     - A lane's completion is withdrawn as soon as the lane is unaligned
     - bench ``stale_gap``, ``stale_reset`` and ``stale_error``, and ``lane_stop`` with its expected packets under the new rule
   * - M7
     - A loss event while a slot runs goes into that slot's packets, which follow on, and the next slot that runs reads lost = 0 although it does not follow on
     - low
     - The slot takes both loss flags as it starts, and its packets carry them
     - bench ``outage_loss``, ``word_gap`` with its expected lost bits under the new rule, and ``errors``, whose lane reset sweep across carrier 1's queue cycle and whose slot started before the sequencer was disabled check the new rule (E2)
