Sign-off of release 1.0
=======================

Release 1.0 is commit a77b462. Its layout was built by ``make signoff`` from a clean checkout of commit
8ac160f, whose flow inputs (RTL, constraints, flow scripts and settings) equal those of a77b462. The
sign-off command, the own checks, the integration tables and the hand-off views then ran at a77b462 on that
layout. ``signoff run --release`` ended SIGNOFF PASS.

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

1. ``make signoff FLOW_CORES=11 SIGNOFF_JOBS=11`` on a clean clone of 8ac160f started at 12:42. The flow
   reached its ECO stage after about 40 minutes. After the second ECO round the wrapper
   (flow/eco_rounds.py) stopped at 13:52 on an item that it could not read: sign-off reported that the
   pending slack row had nothing failing under it any more. ``make signoff`` ended there, before the
   sign-off run.
2. Commit 11abb78 reads such an item as a record line and empties the pending list. A second
   ``make signoff`` of that commit produced the same databases as the first through synthesis, the clock
   tree, detailed route and fill (the flow's odb hashes 0dc15ff3, 61fe5efb, d1c5bd6f and 4241066f). It was
   stopped in its first ECO round, since the release run below showed that the record had to be renewed
   first, and a full run of a new commit would not have ended within the session.
3. ``signoff run --release`` on the first clone's layout, checked out at 11abb78, failed only the record
   check: setup (+0.181 against -0.229 ns) and the excepted endpoints (19,014 against 19,032) had moved.
   ``signoff run --only slack,exceptions,constrained,sdc --record`` renewed those figures, which is commit
   a77b462.
4. At a77b462, in the same clone: ``signoff run --release`` (4 jobs, 34 minutes), ``make signoff-command``
   (the full run with ``--record``, 8 jobs), ``make signoff-own``, ``make integration-tables``,
   ``make handoff`` and ``make handoff-check-fails``. The full run wrote runs/signoff.csv again, which is
   committed after a77b462 (its figures are within the 2% that the record check allows of a77b462's).

So no single ``make signoff`` of a77b462 ran in one piece. Every step that it runs did run on the layout
that it builds, and the layout's build repeated exactly at a fixed thread count.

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
The rounds' record (build/flow/eco_rounds.tsv) holds round 1 only, because the wrapper stopped before it
wrote round 2; round 2's figures above are from its report (build/signoff/eco_round2/report.json).

Sign-off
--------

``signoff run --release`` at a77b462::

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

The full run at a77b462 (``make signoff-command``: ``--record``, 8 jobs, 1 hour 28 minutes) runs the
kit's extra DRC rules as well::

    PASS  drc          3 of 3 items passed, 5241 s
            note: density was not checked
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beam_searcher: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures equal the release run's. runs/signoff.csv is the file that it wrote.

Own checks
----------

=========================== ================================================================================
Check                       Result
=========================== ================================================================================
Clock tables                24 of 24 pass. Core clock insertion 2.574 / 1.176 ns, skew 0.519 / 0.290 ns
                            (slow / fast). Lane 0: capture skew 0.102 / 0.058, insertion 0.828 / 0.355,
                            D - L spread 0.137 / 0.064. Lane 1: 0.064 / 0.036, 0.863 / 0.368, 0.123 / 0.045
Lane windows                4 of 4 pass. Setup margin 3.898 (lane 0) and 3.951 (lane 1) ns slow, 4.136 and
                            4.163 fast; hold margin 0.660 and 0.611 slow, 0.645 and 0.632 fast
Utilization                 52.4% at the floorplan
Floorplan check, turned SRAM fails, as it must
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
