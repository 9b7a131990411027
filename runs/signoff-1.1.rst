Sign-off of release 1.1
=======================

Release 1.1 is release 1.0 with the loss flag, made as an ECO on 1.0's final layout (run record eco1).
``make signoff FLOW_CORES=9 SIGNOFF_JOBS=9`` at commit d865adf signed off the ECO's layout with
signoff/beam_searcher_eco1.toml: SIGNOFF PASS, 29 checks passed, and every own check passed. This run is
named signoff-1.1 in the docs.

How the run was made
--------------------

The run was not one piece from a clean checkout. Its checkout was a clean clone of commit 5c611cf, in
which ``make eco`` had rebuilt release 1.0 with the hashes of run signoff-1.0 (run record eco1). The clone
then took the later commits, and ``make signoff`` at d865adf kept 1.0's final database, because the
content of 1.0's inputs was unchanged (the key of the eco-1.0 stage, eco/eco1/eco1.mk, was written in
the clone with the stage's own command, since the clone's ``make eco`` predates the
stage). It then ran the ECO from 03:29 to 03:45 (synthesis of the patched RTL, the patch, round 0 and its
extraction), the full sign-off run with ``--record`` and the kit's extra DRC rules until 05:09 (the drc
check took 82 minutes), the own checks, the integration tables and the hand-off views.

``signoff run signoff/beam_searcher_eco1.toml --release`` then ran in the same clone on the same layout at
commit 829dbc8, which adds the run record eco1 and the figures that the full run wrote to
runs/signoff.csv. It ended SIGNOFF PASS, 30 checks passed, with lock, rebuilt, levels and faults not
applicable, in 27 minutes at 6 jobs::

    PASS  frozen       7 of 7 items passed, 415 s
    PASS  slack        39 of 39 items passed, 752 s
    PASS  drc          3 of 3 items passed, 1384 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1561 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS beam_searcher_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Sign-off
--------

The full run::

    PASS  equiv        6 of 6 items passed, 116 s
    PASS  frozen       7 of 7 items passed, 390 s
    PASS  slack        39 of 39 items passed, 451 s
    PASS  mutants      2 of 2 items passed, 1066 s
    PASS  drc          3 of 3 items passed, 4917 s
            note: density was not checked
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS beam_searcher_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

equiv proves the layout's netlist against the patched netlist (files.synth), and rtl the netlist against
the patched RTL of the design list build/eco1/design.json. The lock check is not applicable in the
clone, which has no copy of the locked files beside it; the project's working copy equals them, 1.0's RTL
and constraints among them.

================================= ==================================================================
Figure                            Value (1.0 in brackets where it differs)
================================= ==================================================================
Setup, slow / typical / fast      +0.181 / +1.608 (+1.639) / +1.981 ns (func); shift +25.030 ns slow
Hold, slow / typical / fast       +0.147 / +0.089 / +0.050 ns, both modes
Clock-pin slew, port skew         104.5 ps at the typical corner; 0.159 ns (0.147) core clock, slow
Cells, area, utilization          76,301 placed cells (76,045), 1.258 mm2 (1.255), 58.2% (58.1%)
Synthesis                         65,757 cells (65,659), 8,893 registers (8,887)
Wire, vias                        3.99 m (3.97), 515,458 (513,367)
Power on the bench workload       78.9 mW (78.8), of which the clock network 38.4 mW
Static IR drop                    VDD 0.069%, VSS 0.115%
Coverage, mutants                 98.9% of lines, 97.8% of branches; 93.3% and 95.0% of mutants
[frozen]                          cells added 316, removed 60, moved 0, resized 0; nets rerouted 674
================================= ==================================================================

The typical corner's worst setup path is result_tready into u_streamer/skid_data[20] at +1.608 ns, 31 ps
under 1.0's worst at that corner. The ECO's cones read result_tready behind its port buffer. Traced in the
typical setup reports of this run and of release 1.0 (timing/func/typ_1p20V_25C/setup.rpt of each): the
port buffer input1651 (sg13g2_buf_1) drives 13.0 fF to three pins where 1.0's drove 6.8 fF to two, and its
delay rose from 86 to 102 ps; the six gates after it on the same path each got 1 to 7 ps slower from the
steeper input slew, the last mux 4 ps faster: 32 ps more from the port to the D pin (1.321 against
1.289 ns). The port's input budget starts from a register's clock arrival, 1 ps later here (1.558 against
1.557 ns), and the capture clock arrives 2 ps later, which gives the 31 ps. The slow and fast corners'
worst paths and slacks are 1.0's.

Mutants ran on the patched copy: 28 of 30 drawn mutants caught, and 19 of 20 in control logic, with the
survivors of 1.0 (run record mutants): the sample buffer's idle reads and u_sequencer.shadow_load never
reset. One drawn mutant fell in the ECO's logic (~enable in the loss events), and bench slot4_first
caught it. At a release the design's own bench alone counts, 90.0% in control logic.

Own checks
----------

=========================== ================================================================================
Check                       Result
=========================== ================================================================================
Clock tables                24 of 24 pass. Core clock insertion 2.574 / 1.176 ns, skew 0.519 / 0.286 ns
                            (slow / fast). Lane 0: capture skew 0.102 / 0.058, insertion 0.828 / 0.355,
                            D - L spread 0.137 / 0.064. Lane 1: 0.064 / 0.036, 0.863 / 0.368, 0.123 / 0.045
Lane windows                4 of 4 pass, equal to 1.0's. Setup margin 3.898 (lane 0) and 3.951 (lane 1) ns
                            slow, 4.136 and 4.163 fast; hold margin 0.660 and 0.611 slow, 0.645 and 0.632 fast
Utilization                 52.4% at the floorplan; the ECO's layout 58.16% without fillers (at most 60%)
Floorplan check             fails on a database with one SRAM turned, as it must
Four-state                  6 of 6 output groups known after reset; fails with one reset cut, as it must
Scan flush                  20 of 20 chains of the final netlist flushed, chain 10 with the six new flops
                            (499 cycles); fails on a broken chain, as it must
Hand-off views              12 of 12 read back with the netlist's ports; a broken LEF and Liberty fail, as they must
=========================== ================================================================================

The fails targets of the clock tables, lane windows and the ECO's utilization failed on their bad inputs,
as they must.
