Sign-off of release 1.4
=======================

Release 1.4 is release 1.3's design with two function rules mended in the RTL (doc/plan.rst, Release 1.4),
laid out again by the same flow on the same outline, pins and macro places. Its release run is
``make signoff FLOW_CORES=11 SIGNOFF_JOBS=11`` on a clean clone of commit d8f2391, named signoff-1.4 in the
docs. It ran in one piece to its end, the hand-off views and the LEF pin comparison included.
Its sign-off command ended SIGNOFF FAIL on one setup path and three SRAM pin slews, with the locked
bench's errors run open in bench, coverage, mutants and gatesim. The own clock tables could not measure in
the run. The release is not signed off.

Run
---

The clone ran from 11:39. The flow reached the final report of the base layout at 12:33 (53 minutes),
sign-off's extraction and the two ECO rounds ran to 13:42, the sign-off command with ``--record`` and the
kit's extra DRC rules ran to 15:53 (drc 7,936 s), and the own checks, the power breakdown, the integration tables,
the hand-off views and the LEF pin comparison followed to 16:11.

The flow, slow corner, in order:

================================ ==========================================================================
Stage                            Result
================================ ==========================================================================
Placement                        53.5% utilization (sign-off's count); 8,970 flops on 20 chains (9 x 499,
                                 8 x 498, 207, 207, 81); 55 spare groups of 11 cells in 55 tiles
Clock tree                       63 delay buffers of the tree builder removed; latest core register at
                                 3.089 ns at the tree stage (estimated wires)
Global route                     no overflow; setup +0.006 ns after repair
Route                            0 violations, 0 antenna violations
ECO round 1                      104 gate balancing buffers, 11 nets split for fanout, 14 repair buffers,
                                 137 hold buffers, 2,005 nets routed again; sign-off's extraction then
                                 gave setup +0.047 ns slow and hold -0.020 ns fast (3 endpoints), no
                                 electrical miss
ECO round 2                      51 gate balancing buffers, 1 net split for fanout, 3 repair buffers, 40
                                 hold buffers, 1,003 nets routed again; hold +0.016 ns fast, but setup
                                 -0.096 ns slow and three SRAM data pins over their slew limit. The rounds
                                 stop after two
================================ ==========================================================================

Cause of the two misses
-----------------------

Both come from buffers that ECO round 2's repair_design added. The round times the nets that it changes
without wires, and chose sg13g2_buf_1 for two long nets:

* wire29600, behind the base flow's fanout29399 on the profile unit's decoded state. Extracted, both
  buf_1 cells drive 150 to 170 fF at about 1.0 ns of slew, and the path from u_profile_unit/state[0] to
  factor_tap[24] arrives at 9.197 ns against 9.100 ns required::

       4  166.0334    1.0477    0.8148    5.1347 ^ fanout29399/X (sg13g2_buf_1)
       6  152.7709    0.9677    1.0538    6.1885 ^ wire29600/X (sg13g2_buf_1)
                                         -0.0965   slack (VIOLATED)

* fanout29602, placed at x = 831 um and driving u_sample0's A_DIN[29], A_DIN[45] and A_DIN[61] at
  x = 70 to 412 um, with four antenna diodes on the rerouted net. Its slew at those pins is 1.005 ns at the
  slow corner (limit 0.5952 ns) and 0.5945 ns at the typical corner (0.476 ns).

Round 1's layout had neither cell and met every electrical limit, with setup at +0.047 ns. A third round,
which would read sign-off's extraction of these nets, is not part of the recipe, so the misses stand in
signoff/pending. They are not mended in this release.

Sign-off
--------

``signoff run --record`` of the full configuration at d8f2391::

    PASS  design, size, structure, equiv, crossings (12 of 12), placement, rtl, routing, antenna, grid,
          power, macros, parasitics, corners, lvs, ir, exceptions, clocks (28 of 28), constrained, sdc
    PASS  drc          3 of 3 items passed, 7936 s (the kit's deck with its extra rules)
    PASS  goals        6 of 6 items passed
    OPEN  bench        17 of 18 (run/test=errors), coverage and mutants (stopped at that run), gatesim 22 of 24
    FAIL  electrical   15 of 19 items passed (slew at slow and typical, func and shift)
    FAIL  slack        38 of 39 items passed (setup/func/slow_1p08V_125C -0.096471 ns)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL beam_searcher (not signed off): 22 passed; failed: slack, electrical; open: bench,
          coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check found no lock beside the clone, as in the runs before. Slack by corner and mode (ns): func
setup -0.096 slow, +1.660 typical, +1.991 fast; hold +0.181, +0.085, +0.016. Shift setup +25.745, +27.043,
+27.670; hold as func. Clock-pin slew 97.8 ps at typical (150), core port-register skew 0.214 ns (0.5). IR
drop 0.11% on VSS and 0.07% on VDD. Power on the workload, typical corner, func: 43.81 mW (1.3: 42.87).
Cell area 1.186 mm2, 59,746 cells from synthesis.

The errors run fails in bench and gatesim on exactly its checks of 1.1's loss flag rule (packets 6 and 7
read lost 0, and the queue cycle sweep has no reset before carrier 1's queue cycle), which release 1.4
replaces (doc/plan.rst, Release 1.4). Coverage and mutants need every run to pass, so they stop there. In
the coverage check's logs every other run, the extra benches with the new cases included, ends BENCH PASS
(21 of 22).

Own checks and the steps after the command
------------------------------------------

======================== ================================================================================
Step                     Result in the run
======================== ================================================================================
clock-tables-final       CANNOT MEASURE: port core_clk drives three antenna diodes (ANTENNA_90 to 92),
                         which the tables took for sinks
clock-tables-fails       failed, since the tables could not run at all
lane-windows             setup margins 4.154 / 3.507 ns slow, 4.252 / 3.995 fast; hold margins 0.420 /
                         0.916 slow, 0.549 / 0.757 fast (lane 0 / lane 1); its faulty inputs fail
utilization              53.5% (band 44% to 60%); its faulty target fails
floorplan, spares        the turned SRAM and the placement without spares fail, as they must
design rules, slot cycles each faulty copy fails, as it must
four-state (final)       6 passed, 0 failed; the cut reset fails
scan-flush (final)       20 of 20 chains flushed; the broken chain fails
power breakdown          43.806 mW booked of 43.806 mW; its four faulty tables fail
integration tables       pins table written; the clock table stopped on the clock tables' report
hand-off views           written one corner a session; read-back check 12 of 12, and its broken abstract
                         and model fail
LEF pins                 204 pins (265 shapes) equal release 1.1's; the moved, removed and portless pins fail
======================== ================================================================================

After the run, flow/clock_tables.tcl was mended to skip antenna diodes (7c74973) and run on the run's
database and extraction. It gives 23 passed and 1 failed: the core clock's insertion is 2.808 ns at the
slow corner (limit 2.7 ns) and 1.297 ns fast, with skew 0.535 and 0.322 ns. The lanes pass (capture skew
0.045 / 0.063 ns slow, insertion 1.052 / 0.986, D - L 0.096 / 0.211). doc/generated/clock_tables.rst is
written from that report, and lane_windows.rst from the run's lane window reports. clock-tables-fails was
not run again.

Not done
--------

No third ECO round and no repair of the three nets on sign-off's extraction were run, so the setup miss, the
SRAM pin slews and the core insertion stand open in signoff/pending. ``signoff run --release`` was not run.
The latest core register behind the 2.808 ns insertion was not traced.
