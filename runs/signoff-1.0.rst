Sign-off of release 1.0
=======================

Release 1.0 is commit 4f5c576. ``make signoff FLOW_CORES=11 SIGNOFF_JOBS=11`` ran on a clean clone of it in
one piece (run signoff-1.0-clean, 2 hours 35 minutes), from synthesis through the ECO rounds, the full
sign-off run with ``--record``, the own checks, the integration tables and the hand-off views, and ended
with every step passed: SIGNOFF PASS (28 checks passed). ``signoff run --release`` at the same commit, on
the layout that run built, also ended SIGNOFF PASS (29 checks passed).

Changes since run signoff-closure
---------------------------------

Both changes attack the core clock insertion delay, which also set the slack of the result port:

- The correlator's code ring has a clock gate of its own (doc/plan.rst, RTL freeze). The ring sits by the
  register file that loads it, 700 um north of the columns, and behind the array gate it stretched the
  array's clock tree over the whole core height.
- After the tree, each last-level tree buffer that the tree builder had put on the far side of the SRAM
  rows moves to the centre of its leaf buffers (flow/clock_buffers.tcl, 28 buffers).

At the tree step on estimated wires the latest core register went from 2.875 ns (commit e1bc4e1) to 2.672 ns,
and the result_tready path to the skid registers showed +0.486 ns with no hold delay cell on the port.
Before, that port carried a 0.86 ns hold delay cell, because its budget counts from the mean clock arrival
and the 5% derate on a 3.9 ns tree opened a hold window of about 0.4 ns.

How the run was made
--------------------

The one-piece run started at 17:31 and ended at 20:07. The flow reached fill after 33 minutes, the ECO
stage (sign-off's extraction and two rounds) took 36, and the sign-off run 72, nearly all of it the drc
check with the kit's extra rules. The own checks, tables and hand-off views took the last 15 minutes.
``signoff run --release -j 4`` ran in the same clone on the same layout from 19:19, beside the full run's
drc check (28 minutes). The full run left runs/signoff.csv unchanged: every recorded figure equals the
committed one.

The layout equals the one that earlier runs built from commit 8ac160f, whose flow inputs (RTL,
constraints, flow scripts and settings) are those of 4f5c576. The flow's databases have the same hashes
through synthesis, placement, the clock tree, detailed route and fill (0dc15ff3 after synthesis,
99be59b7 after detailed placement, 61fe5efb after the tree, d1c5bd6f after routing, 4241066f after
fill), the ECO rounds gave the same figures, and the final database after the ECO is the same file (MD5
ac31a15e). The first ``make signoff`` of 8ac160f had stopped after its ECO rounds on a record line
that the ECO wrapper could not read (fixed in commit 11abb78). The checks of that layout were then run
step by step at a77b462, which was release 1.0 until this run, and also ended SIGNOFF PASS. Commit
4f5c576 differs from a77b462 only in documents and in runs/signoff.csv, which the full run at a77b462
wrote.

Flow
----

=========================== ============================================================================
Stage                       Result
=========================== ============================================================================
Synthesis                   65,659 cells, 61,984 of them logic; 8,887 registers, every flop kept as written
Placement                   timing-driven, 2.3 minutes
Clock tree                  22 delay buffers, 28 last-level buffers moved to their leaves; latest core
                            register 2.672 ns on estimated wires
Global route                0 overflow (Metal2 51%, Metal3 54%, Metal4 12%, Metal5 19%); 69 setup and 313
                            hold endpoints repaired
Detailed route              0 violations, 0 antenna violations, 14.5 minutes, 3.97 m of wire
=========================== ============================================================================

ECO rounds
----------

====== ============================================= ================ =============== =================
Round  Changes                                       ECO's own setup  Sign-off setup  Sign-off hold
====== ============================================= ================ =============== =================
1      6 gate balance buffers, 6 drive buffers,      +0.182 ns        -0.209 ns, 12   +0.017 ns
       2 fanout splits, 3 clock pin buffers, 12      (no violation    endpoints,
       repair buffers and 3 resized cells, 11 hold   found)           TNS -1.041 ns
       buffers, 20 diodes; 241 nets routed again
2      2 fanout splits, 1 cell sized up, 13 hold     -0.209 ns before +0.181 ns        +0.050 ns
       buffers; 104 nets routed again                repair
====== ============================================= ================ =============== =================

Round 1 saw no setup violation on the base extraction, yet sign-off found one on its result. The worst
path then ran from u_profile_unit/state[0] through a select net whose first gate (a nor2_1) drove 100 fF
with a 1.28 ns edge, after the round's rerouting. Round 2, on round 1's extraction, sized that gate up.
The rounds' record (build/flow/eco_rounds.tsv) holds both rounds, with the figures above.

Sign-off
--------

``signoff run --release`` at 4f5c576::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       19 of 19 items passed
    SIGNOFF PASS beam_searcher: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no copy of the locked files beside it; the
project's working copy equals them. At a release the mutants check counts the design's own bench alone
(90.0% of all mutants and 90.0% in control logic, against 85% and 70%), so the two lane FIFO mutants that
the extra bench run fifo_full_release catches are listed there as survivors.

================================= ==================================================================
Figure                            Value
================================= ==================================================================
Setup, slow / typical / fast      +0.181 / +1.639 / +1.981 ns (func); shift +25.030 ns at the slow corner
Hold, slow / typical / fast       +0.147 / +0.089 / +0.050 ns
Clock-pin slew, port skew         104.5 ps at the typical corner; 0.147 ns (core clock, slow)
Cells, area, utilization          76,045 placed cells, 1.255 mm2, 58.1%
Wire, vias                        3.97 m, 513,367
Power on the bench workload       78.8 mW, of which the clock network 38.3 mW
Static IR drop                    VDD 0.069%, VSS 0.115%
Coverage, mutants                 98.9% of lines, 97.7% of branches; 90.0% and 90.0% of mutants
================================= ==================================================================

The full run inside ``make signoff`` (``--record``, 11 jobs, 1 hour 12 minutes) runs the kit's extra
DRC rules as well::

    PASS  drc          3 of 3 items passed, 4293 s
            note: density was not checked
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beam_searcher: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal the release run's, and the runs/signoff.csv that it wrote equals the committed file.

Own checks
----------

=========================== ================================================================================
Check                       Result
=========================== ================================================================================
Clock tables                24 of 24 pass. Core clock insertion 2.574 / 1.176 ns, skew 0.519 / 0.290 ns
                            (slow / fast). Lane 0: capture skew 0.102 / 0.058, insertion 0.828 / 0.355,
                            D - L spread 0.137 / 0.064. Lane 1: 0.064 / 0.036, 0.863 / 0.368, 0.123 / 0.045
Lane windows                4 of 4 pass. Setup margin 3.898 (lane 0) and 3.951 (lane 1) ns slow, 4.136 and
                            4.163 fast; hold margin 0.660 and 0.611 slow, 0.645 and 0.632 fast. The fast
                            figures are the generated table's, rounded twice; the check itself printed
                            4.135 and 4.164 (run record signoff-1.1)
Utilization                 52.4% at the floorplan
Floorplan check             fails on a database with one SRAM turned, as it must
Four-state                  6 of 6 output groups known after reset; fails with one reset cut, as it must
Scan flush                  20 of 20 chains of the final netlist flushed; fails on a broken chain, as it must
Hand-off views              12 of 12 read back with the netlist's ports; a broken LEF and Liberty fail, as they must
=========================== ================================================================================

The fails targets of the clock tables and lane windows failed on their bad inputs, as they must.

What stays as it was
--------------------

The streamer still sits in the east column, not beside the result pins in the south-east corner, and
1,073 of the LMS engine's 24,290 cells (7% of its cell area) lie south of the SRAM rows in the correlator
band (runs/layout-1.0.png). Both cost wire but no longer timing. The core skew of 0.519 ns at the slow
corner leaves 0.08 ns to the plan's 0.6 ns, and the gated LMS slices span up to 0.4 ns of the tree on their
own, because their registers sit on both sides of the SRAM rows.
