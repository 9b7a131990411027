Sign-off of release 1.4
=======================

Release 1.4 is release 1.3's design with two function rules mended in the RTL (doc/plan.rst, Release 1.4),
laid out again by the same flow on the same outline, pins and macro places. Its release run is
signoff-1.4b, ``make signoff FLOW_CORES=11 SIGNOFF_JOBS=11`` on a clean clone of commit a8b2b50, which ran
in one piece from 18:37 to 21:33 (2 hours 56 minutes), the hand-off views and the LEF pin comparison
included. Its sign-off command ended SIGNOFF PASS with 28 checks passed. Every own check passed except the
clock tables, which measure the core clock's skew at 0.631 ns at the slow corner against 0.6 ns, so
``make signoff`` ended with an error and the release is not signed off. ``signoff run --release`` at
a8b2b50 ended SIGNOFF PASS (30 checks). The first release run of 1.4, signoff-1.4 (commit d8f2391), follows as history.

What changed after run signoff-1.4
----------------------------------

* The lock holds the bench of release 1.4, whose loss flag checks follow 1.4's rule (df75315). All 20
  runs of ``make bench`` pass on 1.4's RTL; on 1.3's RTL the errors run fails on packets 6 and 7 and on the
  queue cycle sweep (9 errors), as it must. The errors run's pending rows went, and make lockstep accepts
  no bench misses any more (20 of 20 runs pass).
* Clock tree (a8b2b50). The latest core register of signoff-1.4 (2.820 ns on the routed base's
  extraction) was in u_lane1/u_write_gate's subtree: the gate (sg13g2_slgcp_1) stood 167 um from the
  subtree's root buffer and drove 0.105 pF at 0.664 ns of slew (0.541 ns of delay), and gate balancing then
  delayed every other gate to within 0.45 ns of it. The tree stage now moves each gated subtree's root
  buffer beside its gate when it stands over 20 um away (19 of 90 here).
* ECO (a8b2b50). The repairs of a round timed the nets they changed without wires (EST-0027), since the
  session held only the extraction. The parasitics source is now placement after the extraction is read,
  so untouched nets keep the extraction and changed or new nets are estimated from their pins; and a round
  that leaves an electrical or clock miss asks for another round, as a slack miss does, up to four.
  Estimating before reading the extraction stopped the resizer with EST-0104, on a trial of the ECO on
  signoff-1.4's routed base; the form that went in was tried there too, and its round 1 left no slew miss
  (setup +0.065 ns, hold -0.005 ns fast on 3 scan endpoints).

Run signoff-1.4b
----------------

The flow ran from 18:37 to 19:14, sign-off's extraction of the routed base to 19:17, ECO round 1 to 19:43,
the sign-off command with ``--record`` and the kit's extra DRC rules to 21:11 (drc 5,782 s), and the own
checks, the power breakdown, the integration tables, the hand-off views and the LEF pin comparison to
21:33.

================================ ==========================================================================
Stage                            Result
================================ ==========================================================================
Placement                        53.5% utilization at the placement check; 8,970 flops on 20 chains (9 x
                                 499, 8 x 498, 207, 207, 81); 55 spare groups of 11 cells in 55 tiles
Clock tree                       37 last-level buffers moved to their sinks, 19 of 90 gated subtree roots
                                 moved beside their gates, 63 delay buffers of the tree builder removed;
                                 latest core register 2.944 ns at the tree stage (estimated wires; 3.089
                                 in signoff-1.4)
Global route                     no overflow
Route                            0 violations, 0 antenna violations
Routed base, extracted           setup +0.271 ns, hold -0.037 ns (the ECO's first reading); latest core
                                 register 2.526 ns (2.820 in signoff-1.4)
ECO round 1                      3 gate balancing buffers, 5 strong buffers on overloaded nets, 13 nets
                                 split for fanout, 14 repair buffers, 51 hold buffers, 691 nets routed
                                 again; sign-off's extraction then gave setup +0.290 ns, hold +0.010 ns
                                 fast and no slack, electrical or clock miss, so the rounds ended
================================ ==========================================================================

Sign-off
~~~~~~~~

``signoff run --record`` of the full configuration at a8b2b50::

    PASS  design, size, structure, equiv, placement, crossings (12 of 12), antenna, grid, bench (18 of 18),
          lvs, parasitics, electrical (19 of 19), slack (39 of 39), corners, coverage, power, routing,
          macros, ir, constrained, clocks (28 of 28), exceptions, sdc, gatesim (24 of 24), rtl, mutants
    PASS  drc          3 of 3 items passed, 5782 s (the kit's deck with its extra rules)
    PASS  goals        6 of 6 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beam_searcher: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Slack (ns): func setup +0.290 slow, +1.711 typical, +1.991 fast; hold +0.109, +0.071, +0.010. Shift setup
+25.993, +27.095, +27.713; hold as func. The worst slew is 0.569 ns at u_profile0's A_DIN[63] (0.5952 slow).
Clock-pin slew 107.0 ps at typical (150), core port-register skew 0.229 ns (0.5). IR drop 0.10% on VSS and
0.08% on VDD. Power on the workload, typical corner, func: 41.31 mW (signoff-1.4: 43.81). Cell area
1.180 mm2. Coverage 99.0% of lines and 97.9% of branches; mutants 29 of 30 and 19 of 20, the survivors
25 (u_correlator.close_stage never reset) and 90 (u_sequencer.shadow_load never reset) as in 1.3. The
lock check found no lock beside the clone, as in the runs before.

Own checks and the steps after the command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ================================================================================
Step                     Result in the run
======================== ================================================================================
clock-tables-final       23 passed, 1 failed: core clock skew 0.631 ns slow (0.6), 0.283 fast; core
                         insertion 2.516 / 1.125 ns; lanes: capture skew 0.041 / 0.061 ns slow, insertion
                         1.052 / 0.986, D - L spread 0.090 / 0.220
clock-tables-fails       fails with a lane skew budget of 0, as it must
lane-windows             setup margins 4.159 / 3.498 ns slow, 4.253 / 3.992 fast; hold margins 0.424 /
                         0.913 slow, 0.550 / 0.756 fast (lane 0 / lane 1); its faulty inputs fail
utilization              51.1% at the floorplan check (band 44% to 60%); its faulty target fails
floorplan, spares        the turned SRAM and the placement without spares fail, as they must
rule and slot benches    each faulty copy fails (design rules, slot cycles), as it must
four-state (final)       6 passed, 0 failed; the cut reset fails
scan-flush (final)       20 of 20 chains flushed; the broken chain fails
power breakdown          41.307 mW booked of 41.307 mW; its four faulty tables fail
integration tables       pins, clock and lane window tables written (doc/generated)
hand-off views           written one corner a session; read-back check 12 of 12, and its broken abstract
                         and model fail
LEF pins                 204 pins (265 shapes) equal release 1.1's; the moved, removed and portless pins
                         fail
======================== ================================================================================

The skew miss
~~~~~~~~~~~~~

The earliest core registers are u_lms slice 1's (1.885 ns at the slow corner), the latest a weight memory's
clock pin (2.516 ns). On the routed base's extraction slice 1's 582 registers ran from 1.969 to 2.377 ns
against a latest core register at 2.526 ns; gate balancing wants every subtree's earliest register within
0.45 ns of the latest, and adds a buffer only where the subtree's latest register stays before the latest
core register, which one more buffer would have passed by 1 ps, so slice 1 got none. Commit 025ae9f lets the
ECO take a subtree up to 0.1 ns past it. Tried after the run on this run's routed base and extraction (ECO
round 1 with the change, outside the release run): slice 1 got two buffers (2.167 to 2.575 ns), the
round's extraction gave setup +0.337 ns, hold +0.009 ns and no miss, and the own clock tables passed 24 of
24 on that layout, with core insertion 2.526 ns and skew 0.530 ns at the slow corner. No release run has
used the change; it stands in signoff/pending.

Release bars
~~~~~~~~~~~~

``signoff run signoff/beam_searcher.toml --release -j 8 -D flow=build/flow --out build/signoff/release``
ran at a8b2b50 on the run's layout from 21:33 to 21:55, in a second clean clone of a8b2b50 beside the lock's
folder, whose build folder is the release run's and whose runs/signoff.csv is the one that the release
run had just written (committed after the run), so that the lock and record checks have something to
compare. It ended SIGNOFF PASS, 30 checks passed, with rebuilt, frozen, levels and faults not
applicable::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 530 s
    PASS  electrical   19 of 19 items passed, 528 s
    PASS  drc          3 of 3 items passed, 857 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1314 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS beam_searcher: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars do not read the own clock tables, so this verdict leaves the skew miss standing.

Run signoff-1.4 (commit d8f2391)
--------------------------------

The first release run of 1.4, ``make signoff FLOW_CORES=11 SIGNOFF_JOBS=11`` on a clean clone of d8f2391,
ran in one piece to its end. Its sign-off command ended SIGNOFF FAIL on one setup path and three SRAM pin
slews, with the locked bench's errors run (then release 1.1's) open in bench, coverage, mutants and
gatesim, and the own clock tables could not measure in the run.

Run
~~~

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
~~~~~~~~~~~~~~~~~~~~~~~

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

Round 1's layout met setup (+0.047 ns), but its extraction already had the three slews at 1.087 ns: round
1's repair_design had put fanout29602 there, and the round script counted only slack items, so the slews
asked for nothing and round 2 only moved them to 1.005 ns. Both misses are mended in the flow since
a8b2b50 (run signoff-1.4b above).

Sign-off
~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
rule and slot benches    each faulty copy fails (design rules, slot cycles), as it must
four-state (final)       6 passed, 0 failed; the cut reset fails
scan-flush (final)       20 of 20 chains flushed; the broken chain fails
power breakdown          43.806 mW booked of 43.806 mW; its four faulty tables fail
integration tables       pins table written; the clock table stopped on the clock tables' report
hand-off views           written one corner a session; read-back check 12 of 12, and its broken abstract
                         and model fail
LEF pins                 204 pins (265 shapes) equal release 1.1's; the moved, removed and portless pins
                         fail
======================== ================================================================================

After the run, flow/clock_tables.tcl was mended to skip antenna diodes (7c74973) and run on the run's
database and extraction. It gives 23 passed and 1 failed: the core clock's insertion is 2.808 ns at the
slow corner (limit 2.7 ns) and 1.297 ns fast, with skew 0.535 and 0.322 ns. The lanes pass (capture skew
0.045 / 0.063 ns slow, insertion 1.052 / 0.986, D - L 0.096 / 0.211). doc/generated/clock_tables.rst is
written from that report, and lane_windows.rst from the run's lane window reports. clock-tables-fails was
not run again.

Not done
~~~~~~~~

``signoff run --release`` was not run on this layout. The latest core register behind the 2.808 ns
insertion was traced after the run (run signoff-1.4b above): u_lane1's sample write registers, behind a
clock gate 167 um from its subtree's root buffer.
