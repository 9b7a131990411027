Sign-off of release 1.3
=======================

Release 1.3 is release 1.2's design with five function rules mended in the RTL (doc/plan.rst, Release
1.3), laid out again by the same flow on the same outline, pins and macro places. Its release run is
``make signoff FLOW_CORES=10 SIGNOFF_JOBS=10`` on a clean clone of commit 8b46785, named signoff-1.3 in the
docs. Its sign-off command ended SIGNOFF PASS. The pending list is empty of sign-off rows, and the own checks run on its layout pass.

Run
---

The clone ran from 03:57. The flow reached the final report of the base layout after 59 minutes, and
sign-off's extraction and one ECO round ran to 05:43, when the sign-off command started. Two stops
followed, each on a fault of the configuration and not of the layout:

* The pending list still held release 1.2's four electrical rows (two SRAM pins over their slew and
  capacitance limits). The ECO round's own electrical check on this layout had found no pin over any
  limit, and sign-off fails a row under which nothing fails, so the command was stopped a few minutes in.
  The rows were removed at b7b5676, the clone moved to that commit, and the rest of the recipe ran with
  ``make -o eco signoff``, which keeps the flow and ECO stages already built.
* That sign-off failed crossings alone (9 of 12). The handshake synchronizer entry named its new sources
  by their RTL names (``state[2]``, ``u_request_sync.stage[1]``), which the netlist does not keep; the
  netlist has ``u_control_port.core_acknowledge`` and ``u_control_port.u_request_sync.q``. Without that
  entry, the read data's qualified entry also found no synchronizer behind its enable. With the names
  corrected, ``signoff run --only crossings`` on the same layout passed 12 of 12, the command was stopped
  during its DRC, and the clone moved to faffb3f. ``make -o eco signoff`` then ran from 06:14 to 08:50, when its DRC had passed and the own checks after the command had begun.

The commits between 8b46785 and faffb3f change the pending list, the crossing entry, the interface and
the CI entry's tool list, none of which the flow reads. The layout is the one built from 8b46785.

The flow, slow corner, in order:

================================ ==========================================================================
Stage                            Result
================================ ==========================================================================
Placement                        53.5% utilization at the floorplan; 8,968 flops on 20 chains (7 x 499,
                                 10 x 498, 207, 207, 81); 55 spare groups of 11 cells in 55 tiles
Clock tree                       67 delay buffers of the tree builder removed, five large gates on the
                                 root buffer's net, 876 of 1,210 branch buffers resized; latest core
                                 register at 3.148 ns at the tree stage (estimated wires)
Global route                     no overflow; setup +0.001 ns and hold met after repair
Route                            0 violations, 0 antenna violations
ECO round 1                      14 gate balancing buffers, 9 slew buffers, 103 hold buffers; setup
                                 +0.053 ns slow, hold +0.008 ns fast, no electrical miss. The rounds stop
                                 once no slack misses, so no second round ran
================================ ==========================================================================

Sign-off
--------

``signoff run --record`` of the full configuration at faffb3f::

    PASS  design, size, structure, crossings (12 of 12), placement, antenna, grid, coverage, bench (18 of 18),
          equiv, parasitics, electrical (19 of 19), corners, slack (39 of 39), lvs, routing, rtl, exceptions,
          clocks (28 of 28), constrained, sdc, macros, power, gatesim (24 of 24), ir, mutants
    PASS  drc          3 of 3 items passed, 9228 s (the kit's deck with its extra rules)
    PASS  goals        6 of 6 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=59770 cell_area_um2=1.1856e+06 wire_length_um=3.9112e+06 power_mw=42.871
             setup_slack_ns=0.053205 hold_slack_ns=0.008471 timed_endpoints=55376 adaptation_cycles=32841
    SIGNOFF PASS beam_searcher: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Slack by corner and mode (ns): func setup +0.053 slow, +1.640 typical, +1.988 fast; hold +0.192, +0.074,
+0.008. Shift setup +25.796, +27.024, +27.680; hold as func. No pin is over a slew, capacitance or fanout
limit at any corner. Clock-pin slew 123.4 ps at typical (150), core port-register skew 0.323 ns (0.5).
IR drop 0.10% on each rail. Power on the workload, typical corner, func: 42.87 mW (1.2: 44.72). Mutants 29
of 30 (26 by the design's own bench alone) and 19 of 20 in control logic; the survivors are 25
(u_correlator.close_stage without reset, 24 in 1.2's draw) and 90 (u_sequencer.shadow_load without
reset). Coverage 99.0% of lines and 97.9% of branches.

Own checks on the run's layout
------------------------------

These were run from the project checkout on the run's final database and sign-off's extraction, beside the
run, with the same make targets that ``make signoff`` runs after the command:

======================== ================================================================================
Check                    Result
======================== ================================================================================
clock-tables             24 passed, 0 failed. core_clk insertion 2.558 / 1.144 ns, skew 0.548 / 0.269 ns
                         (slow / fast); lane 0 capture skew 0.027 / 0.024, insertion 0.872 / 0.380, D - L
                         0.098 / 0.029; lane 1 0.034 / 0.024, 1.077 / 0.449, 0.078 / 0.028
lane-windows             setup margins 3.986 / 4.193 ns slow, 4.185 / 4.256 fast; hold margins 0.604 /
                         0.391 slow, 0.624 / 0.544 fast (lane 0 / lane 1)
four-state (final)       6 passed, 0 failed: every output known in every sample, the one before the first
                         clock edge included
scan-flush (final)       20 of 20 chains flushed, the 55 spare flops included
======================== ================================================================================

Release 1.2's two own misses are gone on this layout. At the slow corner the core clock's latest
registers are LMS slice 1's, behind its lifted gate, at 2.558 ns, and the earliest are a spare flop and
the streamer's output registers at 2.010 ns; in 1.2 the padded LMS slice gates reached 2.849 ns. The scan_out[11] unknown of 1.2's four-state run, whose cause was
not found, does not occur on this netlist. The steps of ``make signoff`` after the sign-off command (its own checks, the power breakdown, the integration tables, the hand-off views and the LEF pin comparison) were still running when the run was stopped, so they are not part of it.

The function checks outside sign-off, from CI on a clean clone of faffb3f (``.ci/run`` with an empty
HOME, SIGNOFF_JOBS=4 and FLOW_CORES=2 beside the run): make lockstep 16 of 16 runs, every register of the
reference matched; make control-skew 9,706 trials passed, and control-skew-fails saw 1.2's port fail both
reset groups; make slot-cycles 4 of 4 runs; ``ci: all stages passed`` in 54 minutes.

Not done
--------

``signoff run --release`` was not run. The per-pair crossing slack table of run signoff-1.2 was
not made again; sign-off's slack check times each crossing against its bound.
