Beam searcher plan
==================

The beam searcher is one third of the uplink smart-antenna processing of a six-carrier, eight-antenna
TD-SCDMA cell. It serves one carrier pair. From the basic midamble of every antenna it estimates the
channel of each of 16 users by correlation, adapts each user's eight antenna weights by LMS against the
user's own shifted midamble, and keeps a leaky power profile of each user's beamformed channel taps.
Weights and profiles leave on a 32-bit AXI4-Stream towards the uplink hub. The block is hardened flat in
IHP SG13G2 as the level ``beam_searcher``. What is seen at its ports and registers is specified in the
interface specification, "Beam searcher interface".

Data flow
---------

Two lanes bring the antenna samples from the remote radio, four antennas each. A lane word is 16 bits of
sample (8-bit I and Q) with a 3-bit stream index, a valid bit and a slot start bit, and one lane cycle in
twelve carries a word. The lane receivers capture the words at the pins on the forwarded lane clock, pass
them through an asynchronous FIFO into the core and write the 128-chip basic midamble of each antenna and
carrier into the sample buffer. Once both lanes hold a complete midamble of the same slot, the slot
sequencer runs carrier 0 and then carrier 1:

1. The midamble correlator reads the 128 chips once per pass and correlates all eight antennas against
   the cell's basic midamble over all 128 cyclic shifts, S shifts per pass.
2. The profile unit takes the correlator's taps as they leave, beamforms each with the user's current
   weights and updates the tap's power in the profile store.
3. The LMS engine adapts the weights of every active user over up to four passes through the midamble
   and writes them back to the weight memory.
4. The result streamer sends the carrier's weights and profiles as one packet.

A register port on its own 50 MHz clock loads the midamble code, the user maps and the step sizes.

Units
-----

================== =============== ==========================================================================
Unit               Clock           Job
================== =============== ==========================================================================
lane_receiver (x2) lane, core      capture at the pins, 8-word asynchronous FIFO, chip count and alignment,
                                   midamble window, sample writes
sample_buffer      core            two 256x64 SRAMs, one per lane, lane writes and processing reads
midamble_correlator core, gated    8 antenna rows by S shift columns of complex accumulators
profile_unit       core            one complex 12x16 multiplier, tap power and leaky update
lms_engine         core, gated     four antenna-pair slices, each with one complex 12x8 multiplier beside its
                                   weight SRAM, and a central error unit
weight_memory      core            four 256x48 SRAMs and their arbiter
profile_store      core            two 256x64 SRAMs, one per carrier
slot_sequencer     core            order of phases, clock-gate enables, skip rules and cycle counters
result_streamer    core            packets of weights and profiles on AXI4-Stream
control_port       control, core   four-phase request and acknowledge handshake into the register file
register_file      core            code, user maps, step sizes, leak, commands, status, shadow copies
================== =============== ==========================================================================

SRAMs, clock gates (``sg13g2_slgcp_1``), synchronizers and reset synchronizers sit behind wrapper modules,
so a change of cell touches one file.

Correlator
~~~~~~~~~~

The correlator follows the weight-stationary systolic array of "Hardware design of convolution
calculation module based on systolic array" (section 1.1): each of its S columns holds one shift, the
samples move one column per cycle over neighbour registers instead of a broadcast net, and each column
keeps its own accumulators. The basic midamble turned into complex chips is a sequence of +1, -1, +j and
-j, so each step is an add or a subtract with I and Q swapped as the chip says. There are no multipliers.

Pass p reads chips (p S + i) mod 128 for i = 0 to 127. A 128-bit code register rotates one place per
cycle, and column j taps it 2 j places from column 0, so column j of pass p correlates shift p S + j.
Column j closes its sum j cycles into the next pass and hands it to the unload chain. Where S does not
divide 128, the columns whose shift would reach 128 are masked in the last pass. At S = 8 a pass gives
exactly the eight taps of one user window. The unload chain moves one tap towards column 0 whenever the
profile unit takes one, about every eight cycles, and is empty long before the next pass closes.

LMS engine
~~~~~~~~~~

Per user and chip the engine computes y = w^H x over eight antennas, the error e against the user's
shifted midamble chip, and the update w += mu e* x. That is 16 complex products, four cycles on four
multipliers. We interleave four users so that each user's recursion (weight read, two products, eight-input
complex sum, error, two more products, update and write-back) has exactly 16 cycles. The weight reads and
write-backs use different phases of the four-cycle user slot, which leaves the other two phases for the
profile unit and the streamer. Slice k owns antennas 2k and 2k+1 and weight SRAM k, and one sample read
serves the four users of a group.

Memories
~~~~~~~~

============================ ================================ ============================== =====================
Instance                     Macro                            Word                           Address
============================ ================================ ============================== =====================
u_sample0, u_sample1         RM_IHPSG13_1P_256x64_c2_bm_bist  4 antennas x (I, Q)            carrier x 128 + chip
u_weight0 to u_weight3       RM_IHPSG13_1P_256x48_c2_bm_bist  2 antennas x (12-bit I, Q)     carrier x 96 + slot x
                                                                                             16 + user
u_profile0, u_profile1       RM_IHPSG13_1P_256x64_c2_bm_bist  4 taps x 16-bit power          slot x 32 + user x 2
                                                                                             + half
============================ ================================ ============================== =====================

Every SRAM is single-port. Its clock-to-output is about 5.3 ns at the slow corner, so the read data go
straight into a register at the macro's pins and a read costs a full cycle. The SRAM inputs need about
1 ns of hold at the slow corner against a flop's 0.27 ns clock-to-output, so every driven SRAM input gets
hold delay in the flow. Each lane writes only its own sample SRAM, with the bit mask selecting the antenna.
Nothing depends on power-up SRAM contents: the clear command writes initial weights and zero profiles into
every address in 256 cycles.

The profile unit and the streamer read the weight memory over one 48-bit bus, one SRAM per cycle. A user
needs four such reads, once per window of 128 cycles, so the narrow bus costs nothing in time. It keeps the
vertical channel through the macro rows to 128 sample bits and 48 weight bits.

Cycle budget
------------

A slot is 864 chips, 93,312 core cycles. The sample buffer holds one midamble, so both carriers must
finish reading it within the 736 chips (79,488 cycles) from the end of one basic midamble to the start of
the next.

=============================================== ============ ============
Phase                                           S = 8        S = 4
=============================================== ============ ============
Correlation, ceil(128/S) x 128                  2,048        4,096
LMS, 16 users x 4 passes x 128 chips x 16 / 4   32,768       32,768
LMS limit of the specification                  34,000       34,000
Both carriers at the limits                     72,096       76,192
Budget                                          79,488       79,488
=============================================== ============ ============

The 736 chips run from the later lane's midamble to the earlier lane's next one, so a skew between the two
lanes' slot starts comes off the budget. On the bench workload (16 users in both carriers, four passes,
S = 4) a slot takes 73,859 cycles, which leaves 5,629 cycles, so the full load fits up to a skew of 52
chips. Beyond that the last reads of a slot meet the earlier lane's next midamble window, and the packets
carry the overrun bit.

The bench prints ``FIGURE correlation_cycles``, ``FIGURE carrier_slot_cycles`` (correlation start to the
last weight write-back, 16 users and four passes) and ``FIGURE slot_cycles`` (the cycle after the last
midamble sample write to the last sample-buffer read of the slot). The block counts them itself in the
registers CORR_CYCLES, CARRIER_CYCLES and SLOT_CYCLES, which the bench reads.

Clocking
--------

============ ========== ========================================== ==============
Clock        Period     Source                                     Reset
============ ========== ========================================== ==============
core_clk     7.2338 ns  chip clock generator (108 x chip rate)     core_rst_n
lane0_clk    8.138 ns   forwarded with lane 0 data (fiber A)       lane0_rst_n
lane1_clk    8.138 ns   forwarded with lane 1 data (fiber B)       lane1_rst_n
ctrl_clk     20 ns      control processor                          ctrl_rst_n
============ ========== ========================================== ==============

The four clocks are asynchronous to each other. Every reset is asserted asynchronously in its own domain
and released through a reset synchronizer. The core takes its copies of the lane and control resets
through plain two-flop synchronizers and applies them synchronously, so that a register write or a FIFO
read is done whole or not at all. Each lane FIFO's write pointer crosses into the core through three
stages, one more than the lane reset's copy, so the core-side read pointer is cleared before the cleared
write pointer is seen.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of the shorter of its launch and
capture periods, with ``set_false_path -hold``. A Gray pointer bit bounded by the slower clock's period can
take longer than the faster clock needs to launch the next code, and two successive codes can then reach
the synchronizer out of order. Core to lane is therefore held to 7.2338 ns, not 8.138, and core to control
to 7.2338 ns, not 20. The worst slack of each clock pair against its bound is in each release's run record.
Control inputs and outputs are registered on ctrl_clk at the pins, because their 9 ns budget exceeds the
core-period bound of the crossing.

The control port offers the core an access in registers that have no reset. They load as a request starts,
and a request starts only once the control side has seen, through a synchronizer of its own, that the
core's copy of the last request has fallen. The core therefore never samples a register that the control
reset clears. On the core side the handshake reads the core reset through a registered copy, takes the
read data, and acknowledges only if that copy still shows the core running a cycle later. An access that
meets a core reset is made again after it.

In the ``shift`` mode ``scan_en`` and ``scan_mode`` are held at 1 and every clock runs at 40 ns. Setup
uncertainty is 3% of the period in both modes, and hold uncertainty 50 ps.

Lane capture window
~~~~~~~~~~~~~~~~~~~

The hub launches lane data on the rising edge of the forwarded clock, with 3.6 ns maximum and 0.7 ns
minimum delay at our pins. With D the pin-to-flop data delay, L the lane clock insertion delay, a period of
8.138 ns, 0.2442 ns of setup uncertainty and the 5% derate on both paths, capture needs

    3.6 + 1.05 D <= 8.138 + 0.95 L - setup - 0.2442, that is 1.05 D - 0.95 L <= 4.29 ns - setup

    0.7 + 0.95 D >= 1.05 L + hold + 0.05, that is 0.95 D - 1.05 L >= -0.65 ns + hold

At L = 1.5 ns the hold side asks for D of at least 0.97 ns plus the hold time, and the setup side allows D
up to about 5.2 ns less the setup time. So every lane bit carries a matched hold delay of about 1 ns, and
the 21 bits of a lane must agree on D - L within 0.6 ns. The lane clock's capture skew is at most 0.5 ns and
its insertion delay at most 2.7 ns.

The core clock has at most 2.7 ns of insertion delay and 0.6 ns of skew, with the SRAM clock pins balanced
against the registers.

Floorplan
---------

The outline is a rectangle of about 1.6:1, long side south, sized at 52% starting utilization (standard
cells and macros over the core). The eight macros cover 0.656 mm2 (four of 784.48 x 118.78 um and four of
596.48 x 118.78 um). The first estimate of the cells is 0.80 mm2, which gives a core of
(0.656 + 0.80) / 0.52 = 2.80 mm2, that is about 2,120 x 1,325 um. The first synthesis measured far more
(see Size), so the core was first 2,481 x 1,550 um (3.85 mm2), sized from the first scan netlist at eight
shifts. At four shifts the scan netlist has 1.060 mm2 of cells, and 52% starting utilization gives
(0.656 + 1.060) / 0.52 = 3.30 mm2, that is 2,298 x 1,436 um at 1.6:1. At RTL freeze (see RTL freeze) the
core was set to that: 2,297.76 x 1,436.40 um on the site grid (0.48 x 3.78 um), 3.3005 mm2, with a
margin of 10.08 um all round, so the die is 2,317.92 x 1,456.56 um. The floorplan check measures 52.1% on it (run route-freeze).

==================== ========= ========================================================================
Band, south to north Height    Contents
==================== ========= ========================================================================
Lane strip           80 um     capture flops beside their pins, hold delays, lane FIFOs
Row S                119 um    u_sample0, u_sample1, pins north
Correlator band      440 um    correlator array and profile unit
Row P                119 um    u_profile0, u_profile1, pins south
Row W low            119 um    u_weight2, u_weight3, pins north, 30 um above row P
LMS band             404 um    four LMS slices, each at its SRAM's pins, and the error unit
Row W high           119 um    u_weight0, u_weight1, pins south, on the north edge
==================== ========= ========================================================================

The band heights follow the units' cell areas, so that the two large bands start at about the same
density. At synthesis the correlator and profile unit take 0.416 mm2 and the LMS engine with the weight
wrappers 0.351 mm2. The correlator band is about 1,790 um wide (west of the east column) and the LMS band
about 1,600 um (west of the weight rows' east end), and the two share the 844 um left between the macro
rows, the lane strip and the 30 um spacing. Equal densities then give 434 um and 410 um; we use 440 um for
the correlator band, which leaves 404 um for the LMS band. Both start at about 53% of cell area at
synthesis. At the outline of the second route the correlator band was 600 um at about a third of its area
while the LMS band, 244 um, was at 59% and spilled south through the channel into the correlator band
(run route-freeze).

Rows S and P start 60 um from the west edge with 200 um between their two macros, and the weight rows
keep the same gap in line, so the 128 sample bits reach the LMS band and the weight buses reach the
profile unit through one vertical channel. No signal crosses a macro row elsewhere, since the SRAMs block
Metal1 to Metal4 and Metal5 runs horizontally. The gap was 140 um until run route-freeze, where some weight
read bus nets detoured about 1 mm around the east end of the macro rows; 200 um gives the channel about
40% more vertical tracks. The row S and P macros end at 60 + 784.48 + 200 + 784.48 = 1,829 um, which
leaves a column of about 470 um on the east side for the streamer near the stream pins, and for the
sequencer, register file and control port under the north pins. Macros get 20 um halos, as hard placement
blockages, and the rows stop at the halos too. The SRAMs stay unrotated (R0 with pins south, or mirrored
about the x axis with pins north), since their supply pins run upright on Metal4 and are crossed by
horizontal Metal5 straps.

Pins
~~~~

The uplink hub's layout is frozen and fixes the south edge. Both lane clock pins sit at its west end. The
42 lane data pins follow, interleaved bit by bit (lane 0 bit 0, lane 1 bit 0, lane 0 bit 1, and so on,
with the bits numbered sample, stream, valid, slot start) over the west two thirds. The stream pins take
the east third. The control port, core clock, resets and test pins are on the north edge.

Power grid
~~~~~~~~~~

Standard cells take Metal1 rails. Horizontal Metal5 straps cross the rails' vias and every SRAM's supply
pins, and vertical TopMetal1 straps, which are the block's supply pins, cross the Metal5 straps.
TopMetal2 belongs to the chip and stays empty. Signals route on Metal1 to Metal5. The static IR drop is at
most 3% on each rail.

Clock trees
~~~~~~~~~~~

Each lane's 21 capture flops stand on the lane strip, each in the first rows above its pin, placed there
after global placement; the lane clock enters at the strip's west end. The trees are the flow's tree
builder's, not hand-built trunks: with the capture flops at their pins it met the lane budgets of capture
skew and insertion delay in every run since, and the 0.6 ns budget on D - L is then kept by matched delays
(below). The core clock enters from the north. The SRAM clock pins are taken off the core clock before
the tree is built and each is then driven by its own buffer on the input net of the nearest leaf
buffer, so that the SRAMs are clocked with the registers around them rather than after all of them. The
kit's fanout limit of 8 holds on the trees too.

After routing, an ECO stage works with the parasitics that sign-off extracts from the routed layout, in
rounds. Each round matches the lane input delays (each bit whose setup slack exceeds its lane's least by
more than 0.2 ns gets delay gates in front of its capture flop), brings the registers behind the clock
gates that arrive early in line with the rest of the core clock (buffers in front of the gate's clock
input), buffers nets that the router detoured, splits nets over the fanout limit, gives a clock pin with a
soft edge a stronger driver or a buffer of its own, repairs setup and hold without a margin, and routes the
changed nets again. Sign-off then extracts and times the result, and the next round starts from it, until
no slack is negative or two rounds have run.

RTL freeze
----------

The RTL is frozen as it stands since commit cd6f5d7: the runs after it (route, sign-off and ECO) called for
no RTL change, only for flow, constraint and floorplan changes. The core outline above was set from the
cell area at that point. A later RTL change needs a reason from a report, a review or a failing test, and
is recorded with it.

Changes after freeze:

* Lane FIFO pointers (``lane_fifo``). The top bit of each Gray pointer was a register of its own beside the
  equal top bit of the binary pointer. Synthesis merged the two, so the sign-off rtl check, which starts
  both designs from matching random states, saw the RTL's two flops differ where the netlist has one, and
  the difference ran through the FIFO words into every unit downstream (run signoff-freeze: the lane FIFO
  storage and everything behind it unmatched). The binary register now serves as the top Gray bit, and only
  bits 2 to 0 of each Gray pointer are registers of their own. Every synchronizer still takes one register
  bit. On the synthesized netlist of the new RTL the check no longer lists the FIFO storage. With every flop
  kept as written in synthesis it passes (runs signoff-closure and signoff-1.0).
* Correlator code ring clock gate (``midamble_correlator``). The 128-bit code ring is loaded from the
  register file and feeds only four stage registers, so placement puts it beside the register file in the
  north-east, about 700 um from the columns. Behind the array clock gate it stretched the array's clock
  tree over the whole core height: a leaf net of 0.36 pF and 0.74 ns, and the latest core register at
  2.875 ns at the tree step on estimated wires, against the 2.7 ns insertion budget (the sign-off run
  before it, signoff-closure, measured 4.041 ns extracted, with the clock gates then placed far from their
  registers). The ring now has a clock gate of its own (``u_code_gate``) with the array's enable and test
  enable, so its cycle is unchanged. At the tree step with this change the array tree no longer reaches
  the ring, and the latest core register came to 2.732 ns on estimated wires (2.672 ns with the last-level
  tree buffers moved to their sinks, flow/clock_buffers.tcl), and to 2.574 ns extracted in the final layout
  (run signoff-1.0).

Test
----

Every flop is a scan flop (``sg13g2_sdfrbpq``), and the chains are stitched by placement with at most 500
flops each, each within one clock domain. The design has 8,887 flops at four correlator shifts, every
register kept as written: 8,394 on core_clk in 17 chains of 493 or 494, 207 on each lane clock and 79 on
ctrl_clk, 20 chains in all (runs signoff-closure and signoff-1.0). A
synchronizer's first stage is always followed in its chain by its second stage, so no chain ends on one. In ``scan_mode`` every
asynchronous reset comes straight from its pin and every clock gate is held open by its test enable
(``scan_en``). The correlator array, its code ring, each LMS slice and the LMS error unit have their own
clock gate.

Size
----

The plan estimated about 31,000 cells: about 1,700 per correlator shift column (640 of them flops: 256
accumulator bits, 128 bits of sample pipeline and 256 of unload chain), about 8,000 for the LMS engine and
8,000 for the rest. ``CORRELATOR_SHIFTS`` is a package constant from 4 to 12, set after the first
synthesis to come nearest 31,000 cells.

The first synthesis, at eight shifts, gave 80,891 cells. A column came to about 4,100 cells, the LMS engine
to 23,400 and the profile unit to 11,500. ``CORRELATOR_SHIFTS`` is therefore 4, the lowest accepted value:

=================== ========= ==========
Unit                Cells     Area um2
=================== ========= ==========
u_lms               23,411    330,301
u_correlator        16,903    267,499
u_profile_unit      11,347    148,669
u_streamer          2,600     41,445
u_register_file     2,492     47,591
u_lane0, u_lane1    3,229     53,394
u_profile_store     1,459     17,934
u_weight_memory     1,395     21,000
other units         1,899     35,147
Total               64,735    962,980
=================== ========= ==========

That is 61,068 cells without buffers, still about twice the plan's estimate. At four shifts the correlation
takes 4,096 cycles and both carriers still fit the slot (see Cycle budget).

Release 1.1: the loss flag as an ECO
------------------------------------

Release 1.1 adds the lost bit of the packet header (see the interface description, Loss flag). The uplink
hub takes the packets but never reads STATUS, so a dropped packet, a skipped carrier-slot, a lane fault, a
clear or a stop of the sequencer left a gap that the hub could not see. The slot number does not show the
gap either, since a gap of a whole subframe brings back the same slot number.

Release 1.0 was signed off and handed over when the change came, so we make it as a functional ECO on its
final layout rather than a new run of the flow. Its RTL, constraints and flow scripts stay as they are, and
make still rebuilds 1.0's final database exactly. The RTL, model and bench changes are patches in eco/eco1,
which make applies to a copy under build/eco1/src. The change in the RTL is small:

- result_streamer keeps a loss flag per carrier and a lost bit per packet entry, and puts the entry's bit
  into header bit 22 (five new flops);
- slot_sequencer registers the skipped carrier beside the carrier_skipped pulse, because its carrier
  register has already moved on in that cycle (one new flop);
- the top ORs the events of both carriers, and ID[7:0] becomes 0x02.

The patched RTL goes through 1.0's synthesis settings (flow variant eco1). flow/eco1/cones.py then copies
the fan-in cones of the six new registers, and of the four registers whose next state changes (skid_data
and result_tdata bit 22 of the streamer, core_rdata bits 0 and 1 of the control port, which take the ID),
from the patched netlist into 1.0's final database, down to registers and ports that both share. The old
cones of those four registers lose their loads and are removed. Synthesis restructures unchanged logic of
a changed module as well, so the four registers are named from the RTL change rather than found by
comparing structure, and the sign-off equivalence check proves the whole database against the patched
netlist.

flow/eco1/patch.tcl places the new cells near the cells they join, with every 1.0 instance locked, and
legalizes only the new ones. The new flops are scan flops. They join the core scan chain of the nearest
1.0 flop (493 flops, 499 after), and hang on a clock leaf with spare fanout or on one added leaf buffer of
the same cell as the leaves around it, driven from an upper net of the same branch. Fillers that give way
to new cells are removed, and the others are put back under their own names. Only the nets whose pins
changed are routed again. flow/eco1/round.tcl then repairs in rounds on the sign-off extraction, adding
buffers and sizing only the ECO's own cells, while every 1.0 instance and every clock net is kept from the
resizer. The 1.0 closure rounds could not be reused, because they start from the base layout, write into
1.0's results, and split clock nets and move cells freely.

Release 1.2: power recovery
---------------------------

Release 1.2 is a new base layer with the function of 1.1. On the workload, 1.1 draws 78.9 mW at the
typical corner in func, and release 1.2 must draw at most 63.0 mW, 20% less. The outline, pins, pin order
and macro places stay those of 1.0, so the chip sees a new timing model and new power figures but the same
abstract pins. The loss flag now stands in rtl/, model/, tb/ and tests/cases/, and the bench and its cases
are release 1.1's patched copy, unchanged. The ECO's patches, configuration and scripts left main with
this release, so release 1.0 rebuilds from commit 4f5c576 and release 1.1 from c6d6a07.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

We split 1.1's sign-off power by class and unit before changing anything (run record power-breakdown).
The clock tree takes 38.4 mW, and the register clock pins another 26.1 mW. The tree builder had put a
buf_16 in every position, so 1,418 leaf buffers of 17 fF input each drove 6.3 clock pins on average.
3,783 registers without a clock gate reloaded themselves through a mux on every edge, and 3,245 of them
changed in fewer than 1% of the cycles. These two figures decide the work, since the data path and the
SRAMs together draw under 10 mW.

Clock tree
~~~~~~~~~~

Sign-off holds every net to a fanout of 8, clock nets too, so the leaf clusters stay at 8 sinks. The leaf
cell is a buf_4 (3.7 fF input), which drives eight scan flop clock pins of 2.9 fF and their wire within
the slew limits. The tree builder keeps buf_16 for the root and the branches, because smaller branch cells
cost 0.15 to 0.2 ns of insertion at the slow corner (run record clock-tree-1.2). After the tree,
flow/clock_sizing.tcl then sizes each branch buffer from the leaves up, to the smallest buffer whose input
capacitance times an effort of 6 covers its load. On 1.0's placement the tree's power fell from 38.1 to
21.4 mW at the tree stage, with the core insertion at 2.686 ns against 2.672 (estimated wires, slow
corner).

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Every group of at least 8 registers whose load enable is high in fewer than half of the workload's cycles
gets a clock gate through the clock_gate wrapper, and the recirculating mux in front of it goes. 1.2 adds
82 such gates over about 2,840 flops: the register file's parameters and their shadow copies, the lane
FIFO words and read side, the SRAM read registers, and registers of the profile unit, the streamer, the
sequencer, the control port, the LMS controller and the correlator's pass counter. A gate's enable is the
load condition of its registers, that is the select of the mux it replaces, and never a unit's busy or
idle state. The loss flags, the packet queue, the skip and status bits and the sequencer's start logic load
while their units are idle, and a gate opened by a busy state would lose those loads.

Each enable is also open while its registers' reset is held. The registers reset asynchronously, so this
changes nothing in silicon, but in simulation a reset that is already low at time zero has no edge, and
registers behind a closed gate would keep their start values. The test enable is scan_en, which holds
every gate open in shift. The lane capture flops at the pins stay ungated, since their insertion and
D - L spread are budgeted, and the lane FIFO gates sit behind them. Before the tree is built, each gate is
moved to the centre of its registers, and the tree builder gives each gated net its own subtree of leaf
buffers, so no gate drives more than 8 registers directly. The tree builder's own balancing of 89 gates
against the register tree cost 3.8 ns of insertion, so its delay buffers are removed after the tree, the
five gates with more than 500 registers take their clock from the root buffer's net, and gates whose
registers then arrive early are padded (flow/clock_gates_lift.tcl, gate_balance.tcl; run record
clock-tree-1.2). The release run still missed the core insertion and skew budgets at the slow corner
(run record signoff-1.2).

The bench is locked at 1.1, so the 1.2 RTL is also compared with 1.1's register by register. make
lockstep builds both designs into one simulation, drives them from the same bench, and compares every 1.1
register with its 1.2 counterpart at every edge of its clock, in every run of the bench. A register behind
a closed gate holds where 1.1's mux reloaded the same value, so every register must match in every cycle.
The same run writes each gate's enable duty on the workload.

The SRAM chip enables were already asserted only in cycles that read or write, so they did not change.
The multiplier operands were left as they are, since holding them would change register values against
1.1.

Spare cells
~~~~~~~~~~~

Groups of spare cells are spread over the standard-cell area for later metal-only changes. The core is
cut into 11 x 7 tiles of about 209 x 205 um, and every tile with at least 45% of its area outside the SRAMs
and their halos gets a group: 55 groups. A group holds two nand2, two nor2, two inverters, a mux2, a buf_4
and a scan flop, with one tielo and one tiehi for their inputs (11 cells). The cells are added after global
placement and named spare_<column>_<row>_<kind>. The gates have tied inputs, open outputs and dont_touch.
The flops sit on the core clock and core reset before the tree is built, so each is a sink of its nearest
leaf cluster, and the scan stitching puts each into the core chain of its neighbourhood with its data input
tied low. They are left free of dont_touch, because a dont_touch flop stops the tree builder. The 17 core
chains then hold 497 flops each. doc/generated/spares.rst lists every group.

Release 1.3: function mends
---------------------------

Release 1.3 is a new layout of 1.2's RTL with five rules of the interface mended, through a new run of the
flow on the same outline, pins and macro places. Nothing else changed, and ID[7:0] stays 0x02.

* Word gap (``lane_receiver``). The watchdog's expiry restarts the chip count as a reset does, so a gap
  that hides a slot_start can never make a later slot_start look like a subframe boundary. The lane waits
  for the next one it can place.
* Completion pairing (``slot_sequencer``). A mismatch drops only the completion that stood and keeps the
  one that has just arrived, so lanes more than a midamble window apart pair again at the first slot that
  both complete.
* Slot cycle count (``slot_sequencer``). A second counter runs from every later completion and hands its
  count to the slot when the slot starts, so a slot that waited for the one before is counted from its own
  completion.
* Register port, control reset (``control_port``). The request's direction, address and data have no reset
  and hold until the core can no longer take them (see Clocking).
* Register port, core reset (``control_port``). The handshake sees the core reset only through a
  registered copy, decides in its state register, whose top bit is the acknowledge, and confirms the read
  data a cycle after taking it.

The bench cases ``word_gap`` and ``lane_skew``, the slot cycle bench (tests/extra/slot_cycles.sv) and the
register port's reset skew test (make control-skew) cover them, and each fails on 1.2's RTL. The case
``lane_stop`` keeps its scenario, and its expected packets now follow the new alignment rule. make lockstep
compares the RTL with 1.1's RTL carrying the same mends in its ungated form.

Release 1.4: completion lifetime and loss flag timing
-----------------------------------------------------

Release 1.4 mends two rules of 1.3 in the RTL and is laid out again by a new run of the flow on the same
outline, pins and macro places. ID[7:0] stays 0x02.

* Completion lifetime (``slot_sequencer``). A lane's waiting completion goes as soon as the lane is
  unaligned. In 1.3 it went only when the lane started its next window, and an unaligned lane starts none.
  After a word gap or a lane reset the lane stays unaligned until a subframe boundary that it can place,
  which may be a whole subframe later, so its completion met the other lane's completion of the next
  subframe and the slot ran on antennas of two subframes. A stream error before the window does the same
  where ul_slots is 1. The sequencer now reads each receiver's aligned output beside its window start.
* Loss flag timing (``result_streamer``). The slot takes both carriers' loss flags as it starts, and its
  packets carry what it took. In 1.3 a packet took its carrier's flag when it was queued, so an event
  during the slot's processing went into the slot's own packets, which do follow on, and not into those
  of the next slot that runs, which do not. The sequencer passes its slot start to the streamer, and each
  carrier gets one more flop for the bit that the slot took.

The bench cases ``stale_gap``, ``stale_reset`` and ``stale_error`` cover the first rule and ``outage_loss``
the second, and each fails on 1.3's RTL. ``lane_stop`` keeps its scenario, and after its second stop lane
0's old completion no longer pairs with lane 1's completion of the following subframe. The expected lost
bits of ``word_gap`` change, since its gap begins while slot 0 runs. make lockstep compares the RTL with
1.1's RTL carrying the same mends in its ungated form.

The locked bench checks the loss flag rule of release 1.4. Its reference for the runs without a case file
takes both carriers' flags at the slot start, which it places from the later lane's midamble end or from
the last header of the slot before where the slot waited; an event within a few cycles of that point may
go either way. In its errors run the two packets of the slot that started before CONTROL.enable was
cleared read lost = 0, and each of five lane resets placed 8 to 4 cycles before carrier 1's header goes
into carrier 1's next packet and not into its own. That run fails on 1.3's RTL on those packets and on
the sweep. make lockstep judges every run, the errors run among them, on both its registers and the
bench's verdict.

Two flow changes came with the second layout of 1.4. After the tree, each gated subtree's root buffer goes
beside its clock gate, since a clock gate is a weak driver and the tree builder placed some roots up to
170 um away (u_lane1's sample writes, whose registers were then the latest of the core clock). And each
ECO round repairs with changed and new nets estimated from their placed pins, on top of the extraction of
the rest, and goes on while the sign-off command's extraction of its layout shows a slack, electrical or
clock miss. On that layout (run signoff-1.4b) the sign-off command passes, with setup +0.290 ns and core
insertion 2.516 ns, but the core skew is 0.631 ns against 0.6: one LMS slice's gated subtree stayed early
(run record signoff-1.4). The ECO's gate balancing may since take a subtree 0.1 ns past the latest core
register, which no release run has used yet.
