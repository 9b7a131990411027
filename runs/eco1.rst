Run eco1: the loss flag as an ECO on release 1.0
================================================

Release 1.1 adds the lost bit of the packet header and ID[7:0] = 0x02 (doc/interface.rst, Loss flag) as a
functional ECO on release 1.0's final layout (doc/plan.rst, Release 1.1). This record covers the rebuild
of 1.0, the patch, its rounds, the [frozen] figures and what failed on the way. The sign-off of the
result is run record signoff-1.1.

1.0 rebuilt
-----------

A clean checkout of commit 5c611cf, whose RTL, constraints, flow and 1.0 configuration are those of every
later commit of this release, ran ``make eco FLOW_CORES=8 SIGNOFF_JOBS=8`` from 01:20 to 03:09. Every
stage's database equals run signoff-1.0's (the flow's first 20 hex digits of each database's SHA-1):

============ ====================== ======================
Stage        signoff-1.0            rebuilt
============ ====================== ======================
synthesis    0dc15ff3               0dc15ff32e27139d5fc5
placement    99be59b7               99be59b7c1653b48cbb2
clock tree   61fe5efb               61fe5efb14e9b38a15f3
routing      d1c5bd6f               d1c5bd6f252ee80cb436
fill         4241066f               4241066fdc79be461ff0
============ ====================== ======================

The two closure ECO rounds then gave -0.209 ns (12 endpoints) and +0.181 / +0.050 ns, as recorded, and
the final database eco/6_final.odb has MD5 ac31a15e56d596a1aa21b37924667578, the release's. That checkout
then took the later commits and ran the ECO and its sign-off (below and run record signoff-1.1), with
1.0's stage kept because its inputs' content was unchanged.

The patch
---------

flow/eco1/cones.py found six registers that the patched netlist has and 1.0's has not, and copied their
fan-in cones and those of the four registers named as changed. Synthesis restructures unchanged logic of
every module it touches (a first structural comparison of the two netlists flagged 2,461 registers, the
correlator columns among them), so the four changed registers are named from the RTL change and the
equivalence check proves the whole result.

================================ ====================================================================
Registers                        Change
================================ ====================================================================
u_streamer/lost_flag[1:0]        new: the carriers' loss flags
u_streamer/entry_lost[1:0]       new: the lost bit of each packet entry
u_streamer/header[22]            new: header bit 22, constant 0 in 1.0
u_sequencer/skipped_carrier      new: the skipped carrier, beside the skip pulse
u_streamer/skid_data[22]         new cone: the header word's bit 22
u_streamer/result_tdata[22]      new cone: the header word's bit 22
u_control_port/core_rdata[1:0]   new cone: ID[1:0]
================================ ====================================================================

Cells added (316): 299 cells of the cones (84 buffers, 53 nand2, 49 inverters, 48 nor2 and 65 others), the
six registers as sg13g2_sdfrbpq_1, ten buf_2 taps and one buf_16 clock leaf. The taps keep the 1.0 nets
that the cones read within the fanout limit of 8. Where a 1.0 net had no load to spare on itself or on a
buffer below it, its tap also took one of its loads: the SCD pins of u_sequencer/lms_start and
u_streamer/buffer[235], and the RESET_B and SCE pins of u_sequencer/queue_slot[1]. Cells removed (60):
the old cones of the four changed registers, 21 in u_streamer, 31 in u_register_file and 8 in
u_control_port.

The new flops sit beside the logic they join (picture below). u_sequencer/skipped_carrier hangs on
clknet_leaf_242_core_clk_regs, 38 um from its driver, which then has 8 sinks. The five streamer flops had
no leaf with a sink to spare within 50 um, so they share the added leaf buffer eco_lost_clock_leaf
(sg13g2_buf_16, the cell of the leaves around it), driven from clknet_7_88__leaf_core_clk_regs, the upper
net of their reference flop's leaf (6 loads with it), 77 um away. All six joined the core scan chain of
u_profile_unit/digits_q[1], which grew from 493 to 499 flops. 463 nets changed pins and were routed again,
and 1,327 fillers gave way to new cells.

.. image:: eco1-changed-area.png
   :width: 600

The changed area (x 906 to 2,231 um, y 423 to 1,395 um): the ECO's cells in red, the six new flops in
black, 1.0's cells in grey and the SRAMs in yellow. The cone cells gather by the register file and control
port in the north-east, along the sequencer, and by the streamer's header and output registers.

Rounds
------

The sign-off extraction of the patched layout (round 0) showed no negative slack and no electrical miss,
so no repair round ran. The worst slacks equal 1.0's, because no path of the ECO is the worst.

======= ====== ============ ============ ============ ============ ============ ============
Round   Mode   Setup slow   Setup typ    Setup fast   Hold slow    Hold typ     Hold fast
======= ====== ============ ============ ============ ============ ============ ============
0       func   +0.181       +1.608       +1.982       +0.147       +0.089       +0.050
0       shift  +25.825      +26.991      +27.648      +0.147       +0.089       +0.050
======= ====== ============ ============ ============ ============ ============ ============

TNS is 0 at every corner in both modes.

[frozen]
--------

The ECO's sign-off configuration compares the final layout with 1.0's final database (run signoff-1.1)::

    PASS  frozen       7 of 7 items passed
    ports 0 changes, pins 0, pin_order 0, outline 0, placement 0, clock_tree 0;
    0 frozen.except names that match no change

================ ======= ======= ==========================================================================
Figure           Value   Bound   Reason of the bound
================ ======= ======= ==========================================================================
cells_added      316     400     the cones, registers, taps and clock leaf, with room for repair buffers
cells_removed    60      60      the four old cones
cells_moved      0       0       no 1.0 cell moves
cells_resized    0       0       no 1.0 cell is resized
nets_rerouted    674     900     463 nets with changed pins, and neighbours that the router rerouted
================ ======= ======= ==========================================================================

The exceptions name the ECO's cells (eco_lost_*), the six new registers and the 60 removed cells. The
comparison leaves fillers out, so the 1,327 fillers that gave way need no exception.

What failed on the way
----------------------

- A structural comparison of the two netlists, which took buffers and drive strengths as transparent,
  still flagged 2,461 registers, because synthesis restructured unchanged modules. The changed registers
  are named from the RTL change instead, and the equivalence check proves the result.
- The first patch locked every 1.0 instance before taking the fillers out, and locked fillers stay, so
  the detailed placer found no site for 250 of the new cells. The fillers now go first.
- Fillers put back under their own names before filling the gaps overlapped the new fillers: the filler
  placement does not see instances created in the same session. The gaps are now filled first, and each
  new filler that stands where a 1.0 filler stood, of the same cell, takes back its name.
- The first complete patch left eight pins over the fanout limit (u_sequencer/carrier with 11 loads) and
  result_tready meeting the new logic without its port buffer. The taps and the port buffer's output
  mended both.
- The ECO's cells were first named eco1_*, like the cells of 1.0's first closure round, so that a
  [frozen] exception for them would have excused changes to 1.0's cells too. They are named eco_lost_*.
- A script edited while OpenROAD ran it was read partly old and partly new (OpenROAD reads its script as
  it goes), which gave one development layout of mixed versions. It was thrown away.
