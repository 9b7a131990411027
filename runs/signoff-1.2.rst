Sign-off of release 1.2
=======================

Release 1.2 is a new base layer with release 1.1's function: register clock gates, a clock tree with
buf_4 leaves and sized branches, spare cells and the corrected crossing bound (doc/plan.rst, Release 1.2).
Its release run is ``make signoff FLOW_CORES=12 SIGNOFF_JOBS=12`` on a clean clone of commit 62bc737,
named signoff-1.2 in the docs. It ran in one piece and did not sign off: sign-off's electrical check failed
on two SRAM pins, and the own clock tables failed on the core clock's insertion and skew at the slow
corner. Those items stand in signoff/pending, with the four-state check of the final netlist (below).
``signoff run --release`` was not run, since its bars allow nothing open.

Run
---

The clone ran from 15:03. The flow reached the final report of the base layout at 15:33, sign-off's
extraction and the two ECO rounds ran to 16:12, and the full sign-off with ``--record`` and the kit's extra
DRC rules ran from 16:12 to about 17:50 (drc alone 94 minutes). The own checks, the power breakdown, the
integration tables and the hand-off views followed.

The flow, slow corner, in order:

================================ ==========================================================================
Stage                            Result
================================ ==========================================================================
Placement                        53.4% utilization at the floorplan; 8,942 flops on 20 chains (17 x 497,
                                 207, 207, 79); 55 spare groups of 11 cells in 55 tiles
Clock tree                       73 delay buffers of the tree builder removed, five large gates on the
                                 root buffer's net, 60 gate padding buffers; 2.702 ns insertion and
                                 0.774 ns skew at the tree stage (estimated wires)
Route                            0 violations, 0 antenna violations
ECO round 1                      setup +0.108 ns, hold -0.029 ns (1 endpoint, fast), one SRAM output
                                 0.35 fF over its capacitance limit; gate_balance padded the register
                                 tree's root and 270 buffers in all
ECO round 2                      setup +0.108 ns, hold +0.048 ns; the SRAM output and one SRAM input
                                 (slew) still over, and the rounds stop once no slack misses
================================ ==========================================================================

Sign-off
--------

``signoff run --record`` of the full configuration::

    PASS  parasitics, design, size, structure, placement, equiv, bench (18 of 18), antenna, crossings,
          coverage, corners, routing, rtl, macros, exceptions, constrained, clocks, sdc, gatesim (24 of 24),
          power, lvs, ir, mutants, grid, slack (39 of 39), drc (3 of 3, 5,644 s), goals (6 of 6)
    FAIL  electrical   15 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sample_buffer/u_sample1/u_macro/A_BM[31]
                 0.6017 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst .../A_DOUT[55] 64.35 fF (at most 64)
            (and the same two in shift)
    figures: synth_cells=59490 die_area_um2=3.3762e+06 cell_area_um2=1.1887e+06 wire_length_um=3.8736e+06
             power_mw=44.719 setup_slack_ns=0.10831 hold_slack_ns=0.048054 adaptation_cycles=32841
    SIGNOFF FAIL beam_searcher (not signed off): 27 passed; failed: electrical

Slack by corner and mode (ns): func setup +0.108 slow, +1.653 typical, +1.991 fast; hold +0.184, +0.108,
+0.048. Shift setup +25.089, +27.036, +27.678; hold as func. Clock-pin slew 125.0 ps at typical (150),
core port-register skew 0.416 ns (0.5). IR drop 0.066% on each rail. Mutants 29 of 30 (20 of 20 in
control logic), coverage 99.0% of lines and 97.9% of branches. The record wrote 17 figures to
runs/signoff.csv.

Own checks of the run (signoff-own)::

    PASS  clock-tables-fails, utilization, utilization-fails, floorplan-check-fails, spare-check-fails,
          design-rules-fails, scan-flush-fails, power-breakdown, power-breakdown-fails
    FAIL  clock-tables-final   core_clk insertion 2.849 ns and skew 0.662 ns at the slow corner
    FAIL  lane-windows, lane-windows-fails   CANNOT MEASURE: lane0_clk drives 2 pins, expected one root buffer
    FAIL  four-state-final     scan_out: 1 of 278 samples unknown, first at 1.000 ns
    FAIL  four-state-fails     the reset was not cut
    FAIL  scan-flush-final     eco/scan_chains.txt not found

Three of those failures were the checks' own. The lane clocks now have a second root buffer, for the FIFO
word gates, and the lane windows script expected one; the four-state check's faulty copy looked for
ctrl_rdata[0] under its 1.1 cell name, which the gated flop no longer has; and the final scan flush read a
chain list from the ECO's results, where the base layout keeps it. After the run (commits c88d615 and
c3abd1a) the lane windows passed on this run's layout and extraction (setup margins 4.078 / 4.203 ns slow,
4.228 / 4.261 fast; hold margins 0.465 / 0.372 slow, 0.570 / 0.537 fast), every one of the 20 chains of the
final database flushed, the 55 spare flops included, and the faulty four-state copy failed as it must on
the synthesized netlist. The integration tables stopped on the lane windows in the run and were made
again from this run's layout with the fixed script. The hand-off views were built and read back
(handoff-check 12 of 12, and 2 of 12 failing on the broken copies, as they must), and the LEF's 204 pins
(265 shapes) equal release 1.1's (make lef-pins).

four-state-final is open. In the one sample taken before the first clock edge (1.000 ns, every reset held
since time zero), scan_out[11] reads unknown; every later sample of every output is known. Chain 11 ends on
u_lms/g_slice[3].u_slice/weight_hold[86], a register with a reset behind the LMS slice's gate. The cause
was not found in this session.

Clock tables (own check, sign-off's extraction), slow / fast, ns:

======================== ================= ================= ================= ===============
Clock                    Capture skew      Insertion         D - L spread      Skew
======================== ================= ================= ================= ===============
lane0_clk                0.026 / 0.014     1.000 / 0.425     0.114 / 0.032
lane1_clk                0.031 / 0.021     1.087 / 0.454     0.087 / 0.029
core_clk                                   2.849 / 1.287                       0.662 / 0.332
======================== ================= ================= ================= ===============

The core clock misses its 2.7 ns insertion and 0.6 ns skew budgets at the slow corner. Its latest
registers are LMS slice 2's, behind a gate that takes its clock from the root buffer's net and was padded
on estimated wires at the tree stage; the extracted wires from the root came out slower. Its earliest are
registers without a gate (the streamer's hold and reservation flags, the LMS controller's issuing flag) at
2.19 ns. The register tree that the gates left spans about 0.6 ns by itself, so no padding ahead of its
root closes the skew.

Crossings, worst register-to-register path of each pair against its 7.2338 ns bound (slow corner, sign-off's
extraction, 5% derate; an own OpenSTA session on the final database):

================ ============ ====================================================================
Pair             Slack (ns)   Path
================ ============ ====================================================================
lane0 to core    +4.890       u_lane0/u_fifo/storage[62] to u_lane0/u_fifo/word_lost
lane1 to core    +5.127       u_lane1/u_fifo/storage[142] to u_lane1/u_fifo/word_data[16]
core to lane0    +6.065       u_lane0/u_fifo/read_gray[1] to its read synchronizer
core to lane1    +6.289       u_lane1/u_fifo/read_binary[3] to its read synchronizer
control to core  +6.208       u_control_port/request_address[3] to access_address[3]
core to control  +6.236       u_control_port/core_rdata[4] to ctrl_rdata[4]
================ ============ ====================================================================

Power was 44.72 mW against 1.1's 78.92 (run record power-breakdown).

A further ECO round, tried after the run
----------------------------------------

A third round was tried on the run's final database, outside the run, with two changes to the rounds: a
gate whose latest register came after 2.80 ns (slow, derated) lost the padding buffer ahead of it, one at
a time, and the rounds went on while electrical items failed. It removed 14 buffers and brought the latest
register to 2.792 ns derated (about 2.66 without the derate), but the register tree's own spread remained
(2.090 to 2.742 ns), the streamer's hold flag fell 0.506 ns behind the mean arrival of the core port
registers (port skew, against 0.5), and three SRAM data inputs went over their slew limit at the fast
corner. The change was not kept. The skew needs the register tree itself balanced at its leaves (registers
that hang on a last-level H-tree buffer without a leaf buffer arrive first), before the gates are padded
against it.
