Beam searcher integration notes
===============================

The beam searcher is a flat hard block of 2,317.92 x 1,456.56 um with eight SRAMs. It sits against the
uplink hub, whose layout is frozen, with its long side south, facing the hub. It takes two forwarded-clock
antenna lanes from the hub on its south edge, sends weights and profiles on a 32-bit AXI4-Stream from the
east end of the same edge, and is set up through a request and acknowledge register port on the north
edge. The interface specification gives what is seen at the ports and registers, and the plan gives the
floorplan and clocking. These notes give the chip team what it needs to place, supply, time and test the
block. Every figure names the run that made it, and the generated tables are rebuilt from a layout with
``make integration-tables`` (below).

Placement and pins
------------------

The block is placed unrotated (R0). The south edge follows the hub's pin order: both lane clock pins at
the west end, the 42 lane data pins interleaved bit by bit (lane 0 bit 0, lane 1 bit 0, lane 0 bit 1, and
so on, with the bits numbered sample, stream, valid, slot start), then the result stream. The control
port, core clock, resets and test pins are on the north edge. Signals use Metal1 to Metal5 and every signal
pin is on Metal2. TopMetal1 carries the block's supply straps, and TopMetal2 is left empty for the chip.

.. include:: generated/pins.rst

Supply and IR drop
------------------

The TopMetal1 straps in the last table above are the block's supply pins, VDD and VSS alternating across
the whole width. Inside, they feed horizontal Metal5 straps, which cross every SRAM's supply pins and the
vias down to the Metal1 rails of the standard cells. The chip's grid must connect to every strap.

The block's own static IR drop on the bench workload is 0.069% on VDD and 0.115% on VSS (sign-off run
signoff-1.0, 78.8 mW), against the specification's 3% per rail. That 3% is the block's share only. The drop
of the chip's grid down to the straps adds to it and must fit in what the chip's own limit leaves.

Lane timing
-----------

The hub launches each lane word on the rising edge of the forwarded lane clock, and every one of the lane's
21 bits changes at our pins between 0.7 and 3.6 ns after that edge reaches the lane clock pin. Each bit is
captured by a flop in the lane strip just above its pin, behind a delay cell that matches it to the lane
clock's insertion delay, so all bits of a lane see nearly the same offset between data and clock.

For one bit, with D the data delay from its pin to the flop's D input and L the clock delay from the clock
pin to the flop's clock pin:

* the setup time at the pins is the latest D plus the flop's setup time and the setup uncertainty, less the
  earliest L;
* the hold time at the pins is the latest L plus the flop's hold time and the hold uncertainty, less the
  earliest D.

The data may then change anywhere from the hold time after one clock edge to the setup time before the
next. The setup margin is the period less 3.6 ns less the setup time, and the hold margin is 0.7 ns less
the hold time. A negative hold time means that the data may already change before the edge.

The figures include on-chip variation and uncertainty exactly as sign-off times these inputs: the latest
delays carry the functional constraints' 5% late derate and the earliest their 5% early derate, and the
uncertainty is theirs (0.2442 ns for setup, 0.05 ns for hold). ``make lane-windows`` measures every bit
with flow/lane_windows.tcl, in one OpenROAD session per corner on the parasitics that sign-off extracted,
and checks each bit's margins against the timer's own slack on the same paths with the constraints' input
delays. They must agree within 3 ps, or the script fails. The windows of the layout:

.. include:: generated/lane_windows.rst

Note that the constraints drive every input pin from a ``sg13g2_buf_4``, and the timer counts the launch
from that buffer's input, on the clock pins as on the data pins. The buffer and the pin's net are then
part of D and L. On a data pin they add a few ps, and on each lane clock pin the "pin to root buffer"
time in the table above (under 0.01 ns in the final layout). Counted from the edges at the pins
themselves, the setup times would be higher and the hold times lower by at most that time.

The lane and core clock trees, with the spread of D - L over each lane's 21 bits, against the
specification's limits (the core clock's figures cover every register and SRAM clock pin):

.. include:: generated/clock_tables.rst

Clocks
------

=========== ========== =============== ========================================================
Clock       Frequency  Pin             Source and tree
=========== ========== =============== ========================================================
core_clk    138.24 MHz north           chip clock generator. One tree from the north, with the
                                       SRAM clock pins balanced against the registers, and the
                                       correlator and LMS engine behind their own clock gates
lane0_clk   122.88 MHz south, west end forwarded by the hub with lane 0 data. A tree over the
                                       lane strip
lane1_clk   122.88 MHz south, west end forwarded by the hub with lane 1 data
ctrl_clk    50 MHz     north           control processor. The control port's registers
=========== ========== =============== ========================================================

The four clocks are asynchronous to each other. Every crossing inside the block goes through a
synchronizer, a synchronized handshake or an asynchronous FIFO, so the chip needs no phase or frequency
relation between them.

The block is timed in two modes, with constraints/func.sdc and constraints/shift.sdc. The lane inputs
count from the lane clock at its pin. The result stream (3.3 ns output delay, 3.6 ns on result_tready) and
the control port (9 ns each way) count from the mean arrival of their clock at the block's registers, so
the chip must time these ports with the block's core and control clock insertion, not at the clock pins.

Resets
------

Every reset is active low, asserted asynchronously and released through a two-flop synchronizer in its own
domain. The minimum low times are the interface specification's (section Resets):

============ ============================================================= ======= =======================
Reset        Clears                                                        Minimum Clocks that must run
============ ============================================================= ======= =======================
core_rst_n   the core logic and registers, and both lanes with their FIFOs 58 ns   core_clk, both lane
                                                                                   clocks
lane0_rst_n  lane 0 capture and FIFO, and its midamble in progress         40 ns   lane0_clk, core_clk
lane1_rst_n  lane 1 capture and FIFO, and its midamble in progress         40 ns   lane1_clk, core_clk
ctrl_rst_n   the control port's handshake on both sides, not the registers 40 ns   ctrl_clk, core_clk
============ ============================================================= ======= =======================

The core takes its copies of the lane and control resets through synchronizers on core_clk, so core_clk
must run during those resets as well as the reset's own clock. No release order is needed. A domain starts
about three cycles of its clock after its reset pin rises, and a lane domain is released only when both its
lane reset and core_rst_n are high. A control request raised in the first cycle after ctrl_rst_n rises is
served, and one raised during a core reset waits until that reset ends. After any reset a lane writes no
midamble until it has seen a subframe boundary.

At power-up, all four resets should be held low until the clocks run, and can then be released in any
order. The weight and profile memories power up undefined, so software writes CONTROL.clear and waits until
it reads back 0 before it sets CONTROL.enable.

Scan
----

Every flop is a rising-edge ``sg13g2_sdfrbpq`` scan flop. The flow stitches 20 chains by placement, each
within one clock, on scan_in[N] and scan_out[N]. With the 55 spare flops (make ci-flow of release 1.2):

============== =========== ====================
Chains         Clock       Flops per chain
============== =========== ====================
0 to 16        core_clk    497
17             lane0_clk   207
18             lane1_clk   207
19             ctrl_clk    79
============== =========== ====================

For shift, scan_en and scan_mode are held at 1 and every clock runs at 25 MHz (40 ns), the shift mode
that the block is timed in. scan_en holds every clock gate open. In scan_mode every asynchronous reset
comes straight from its pin, bypassing its synchronizer, so the tester keeps the resets high while it
shifts. No separate capture mode is constrained. In functional operation scan_en and scan_mode must both
be 0.

Spare cells
-----------

The block carries groups of spare cells for later metal-only changes, one group in each tile of an 11 by 7
grid over the core (about 209 x 205 um) that is at least 45% free of the SRAMs and their halos. A group
contains two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one
``sg13g2_buf_4`` and one ``sg13g2_sdfrbpq_1``, with one ``sg13g2_tielo`` and one ``sg13g2_tiehi`` for
their inputs. Every spare cell is named ``spare_<column>_<row>_<kind>_<n>`` after its tile.

The gates have their inputs on the tie cells and their outputs open, and they are dont_touch. The spare
flop is a normal sink of the core clock tree, on the core reset, and sits in the core chain of its
neighbourhood with its D on the tie low, so it shifts in ``shift`` mode like every other flop. A
metal-only change rewires only the data inputs and outputs of the cells that it takes. With the 55 spare
flops the 17 core chains hold 497 flops each (make ci-flow), within the specification's 500.

.. include:: generated/spares.rst

The table is written from a placed database with ``make spare-table`` (``SPARE_DB`` names the database in
the flow's results, ``SPARE_RUN`` the run that made it).

Hand-off views
--------------

``make handoff`` builds the views from the final layout into build/handoff, and ``make signoff`` builds
them after its checks. None of them is committed.

==================== ============================================================================
View                 Contents
==================== ============================================================================
beam_searcher.gds    the final layout with the kit's SRAM layouts merged
beam_searcher.lef    size, signal pins on Metal2 at the die edge, VDD and VSS as the TopMetal1
                     straps, obstructions on Metal1 to TopMetal1, nothing on TopMetal2
beam_searcher_*.lib  timing model at the slow, typical and fast corners, each written in a session
                     of its own corner from the extracted layout, without the SDC's driving cell
beam_searcher.v      final netlist with its scan chains; beam_searcher_pg.v adds the supply pins
beam_searcher_*.spef extracted parasitics of each corner, as sign-off read them
func.sdc, shift.sdc  the two modes written out with every value resolved
==================== ============================================================================

Each view is read back once by a tool that consumes it (OpenROAD for the LEF, OpenSTA for the Liberty,
SDC, netlist and SPEF, KLayout for the GDS), and its port list must equal the netlist's.
``make handoff-check-fails`` breaks one pin of the LEF and one of a Liberty view and must see both fail.

The timing models carry late delays only, with setup and hold as single values, so chip-level hold is
taken from the fast view. They have no on-chip variation, no slew or capacitance limits and no shift mode,
and scan_en and scan_mode have no arcs. The written SDC refers the result and control port delays to
internal register clock pins, so it reads only with the full netlist, not with a timing model. The LEF
carries no antenna data on its pins.

The generated tables of these notes come from the final layout and its sign-off parasitics::

    make integration-tables INTEGRATION_RUN="run ..." PIN_DEF=... LANE_DB=... \
      LANE_SPEF_SLOW=... LANE_SPEF_FAST=...

It needs the clock tables of the same layout (``make clock-tables-final``) and writes
doc/generated/pins.rst, lane_windows.rst and clock_tables.rst.

Release 1.2 changes
-------------------

Release 1.2 is a new base layer with 1.1's function: the same ports, registers and packets, and ID[7:0]
still 0x02. What the chip sees change:

* Power. The block draws less on the sustained workload, chiefly in its clock network (register clock
  gates, buf_4 leaves and sized branches of the core clock tree). The figures of the release run are in
  the README and in run record power-breakdown, by class and by unit.
* Timing models. The views are written from a new layout. ``make compare-views VIEWS_OLD=<release 1.1's
  build/handoff>`` lists the moves by corner: against run signoff-1.1-clean's views, 809 of 998 arcs and
  pin capacitances of run signoff-1.2's moved by 1 ps or more at the slow corner (782 typical, 757 fast),
  none added or removed. The result stream's clock-to-output arcs moved by up to 0.52 ns and
  result_tready's setup by up to 0.26 ns at the slow corner, so the chip must time the result stream again
  with the 1.2 views. The LEF differs from 1.1's in its obstructions (394 lines), not in its pins.
* LEF pins. The outline, pin places, pin order and macro places are 1.0's. ``make lef-pins`` compares the
  class, size, origin and every pin shape of build/handoff/beam_searcher.lef with
  doc/generated/lef_pins_1.1.txt, written from release 1.1's hand-off LEF (run signoff-1.1-clean, commit
  c6d6a07), and fails on any difference. Obstructions and antenna data are not compared. ``make signoff``
  runs it after the hand-off views.
* Spare cells, listed above, for later metal-only changes.
* Crossing bound. Every clock-domain crossing is held to the shorter of its two periods, so core to lane
  and core to control paths are bounded by 7.2338 ns.

Release 1.3 changes
-------------------

Release 1.3 is a new layout of the mended RTL, with the outline, pins, pin order and macro places of 1.0
and the same ports, registers, packets and ID[7:0] (0x02). What the chip sees change:

* Function. A lane that loses alignment to a word gap waits for the next subframe boundary, a slot
  mismatch keeps the newer completion, SLOT_CYCLES counts a slot that waited from its own completion, and
  the register port makes an access whole or not at all under a control reset and acknowledges no read
  that a core reset has begun to clear (interface specification, sections Alignment, Processing,
  Registers and Register port handshake). A control transfer takes two core cycles more than in 1.2.
* Timing models. New views must be written from the new layout with ``make handoff``. The release run
  did not reach that step (see Sign-off status), so release 1.2's views do not stand for 1.3.

Release 1.4 changes
-------------------

Release 1.4 is a new layout of the RTL with two more rules mended, again with the outline, pins, pin order
and macro places of 1.0 and the same ports, registers, packets and ID[7:0] (0x02). What the chip sees
change:

* Function. A lane's completed midamble is withdrawn as soon as the lane is unaligned, so a slot never
  runs on the antennas of two subframes, and a slot takes both loss flags as it starts (interface
  specification, sections Processing, Loss flag and Resets). After an outage that begins while a slot
  runs, that slot's packets read lost = 0 and the packets of the next slot that runs read 1. In 1.3 it was
  the other way round.
* Timing models. New views are written from the new layout by ``make signoff``.

Sign-off status
---------------

The layout of release 1.4 comes from commit a8b2b50 (run signoff-1.4b, ``make signoff`` from a clean
checkout in one piece). Its sign-off command ended SIGNOFF PASS, but the block is not signed off: the own
clock tables measure the core clock's skew at 0.631 ns at the slow corner (0.283 ns fast), over the plan's
0.6 ns, while its insertion is 2.516 ns (1.125 ns fast) within 2.7. The earliest core registers are those
of one LMS slice (run record signoff-1.4, signoff/pending). Setup is +0.290 ns and hold +0.010 ns at
their worst corners, every slew, capacitance and fanout limit is met, and the lane windows leave 3.498 ns
of setup and 0.424 ns of hold margin at the pins. The result stream and control port budgets count from
the mean arrival of the core and control clocks at their registers, so the chip times those ports with
this tree. The hand-off views were written and read back by the run, and the LEF's 204 pins equal 1.1's
(make lef-pins). The outline, pins and macro places are 1.0's. The first layout of 1.4 (commit d8f2391,
run signoff-1.4) missed setup and three SRAM pin slews and is replaced by this one. Release 1.2's views
(commit 62bc737, run signoff-1.2), 1.1's (commit c6d6a07, run signoff-1.1-clean) and 1.0's (commit
4f5c576, run signoff-1.0) stay with those releases, and release 1.3 has none.

What the block's sign-off leaves to the chip:

* The density rules were not run, because the block carries no fill. The chip's fill must cover it.
* The timing models carry no on-chip variation and no shift mode (see Hand-off views).
* Antennas on nets that cross the block's edge. The block's own nets pass its antenna check, but the LEF
  gives the chip's router no gate or diffusion area for the block's pins, so a chip net into a block
  input is judged without the block's gate. The chip must check those nets on the merged GDS, or put a
  diode beside each net's block pin.
