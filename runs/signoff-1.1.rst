Sign-off of release 1.1
=======================

Release 1.1 is release 1.0 with the loss flag, made as an ECO on 1.0's final layout (run record eco1).
Release 1.1 is commit c6d6a07. ``make signoff FLOW_CORES=12 SIGNOFF_JOBS=12`` ran on a clean clone of it
in one piece (run signoff-1.1-clean, below), and ``signoff run signoff/beam_searcher_eco1.toml --release``
at c6d6a07 passed on its layout. An earlier run of the same layout, ``make signoff FLOW_CORES=9
SIGNOFF_JOBS=9`` at commit d865adf in a checkout where 1.0 had been rebuilt first, is named signoff-1.1
in the docs; both gave the same figures.

Release run (signoff-1.1-clean)
-------------------------------

A clean clone of commit c6d6a07 under the build cache ran ``make signoff FLOW_CORES=12 SIGNOFF_JOBS=12``
from 06:15 to 09:04 (2 hours 49 minutes) in one piece: release 1.0's flow to 06:46, its two closure ECO
rounds to 07:10 (-0.209 ns with 1 slack item missed, then +0.181 / +0.050 ns), the ECO from 07:10 to
07:25 (synthesis of the patched RTL, the patch, round 0 with no item missed: +0.181 / +0.050 ns), the full
sign-off with ``--record`` and the kit's extra DRC rules to 08:48 (drc took 75 minutes), then the own
checks, the integration tables and the hand-off views.

Every database of 1.0 equals run signoff-1.0's (the first 20 hex digits of each database's SHA-1):
synthesis 0dc15ff32e27139d5fc5, detailed placement 99be59b7c1653b48cbb2, clock tree
61fe5efb14e9b38a15f3, routing d1c5bd6f252ee80cb436, fill 4241066fdc79be461ff0; 1.0's final database
eco/6_final.odb has MD5 ac31a15e56d596a1aa21b37924667578. The ECO's final database eco1/6_final.odb has
MD5 b6af42bcd73ef96f32c00967c1a9aa75 and the patched netlist eco1/1_2_yosys.v
a346723fb49ba74ddbd1c4931a58a734, both equal to run signoff-1.1's. The sign-off report of this run differs from run signoff-1.1's in check times and in the
GDS file's hash alone (every figure equal), and the full run left runs/signoff.csv unchanged. In
doc/generated, only the line naming the commit changed.

Sign-off of the full run::

    PASS  frozen       7 of 7 items passed, 259 s
    PASS  slack        39 of 39 items passed, 411 s
    PASS  lvs          11 of 11 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 733 s
    PASS  drc          3 of 3 items passed, 4511 s
    SIGNOFF PASS beam_searcher_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The own checks all passed on the ECO's layout: clock tables 24 of 24, lane windows 4 of 4, utilization
58.16% (at most 60%), four-state on the final netlist, scan flush 20 of 20 chains (chain 10 with 499
flops), hand-off views 12 of 12. Each own check's run on a bad input failed, as it must (clock tables with
a lane skew budget of 0, lane windows on a late hub launch and a missing SPEF, utilization against 70% at
the floorplan and 30% on the ECO's layout, check_floorplan on a turned SRAM, four-state without the
ctrl_rdata[0] reset, scan flush on a broken chain, hand-off check on a broken abstract and model).

The lane windows check prints fast-corner setup margins of 4.135 ns (lane 0) and 4.164 ns (lane 1).
The generated table doc/generated/lane_windows.rst and the README gave 4.136 and 4.163 at c6d6a07: the
table's generator, flow/clock_table_rst.py, rounded the margins that the CSV holds to four places (4.1355
for lane 0) a second time, and the end of the data window (7.736 against the check's 7.735 for lane 0)
likewise. Run signoff-1.1 showed the same. After the release the generator was changed to print the
check's own figures for the summary, cross-checked against the CSV, and the table was made again from
this run's reports and CSVs; the figures below are the check's. No verdict changed.

``signoff run signoff/beam_searcher_eco1.toml --release -j 12`` then ran at c6d6a07 on that layout, from
a second clean clone of the same commit beside the lock's folder, whose build folder is the release run's,
so that the lock check has the lock to compare. It ended SIGNOFF PASS, 31 checks passed, with rebuilt,
levels and faults not applicable, in 19 minutes (09:04 to 09:23)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 290 s
            note: placement: frozen.except allows 60 changes
            note: clock_tree: frozen.except allows 7 changes
    PASS  slack        39 of 39 items passed, 433 s
    PASS  drc          3 of 3 items passed, 752 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 759 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_correlation_cycles=4096 bench_carrier_slot_cycles=36937 bench_slot_cycles=73859 synth_cells=65757 die_area_um2=3.3762e+06 core_area_um2=3.2918e+06 cell_area_um2=1.2582e+06 wire_length_um=3.9918e+06 power_mw=78.915 period_ns=7.2338 setup_slack_ns=0.18097 hold_slack_ns=0.050399 timed_endpoints=54926 exceptions=12 excepted_endpoints=19026 max_delays_ns=75.372 adaptation_cycles=32841
    SIGNOFF PASS beam_searcher_eco1: 31 passed; not applicable: rebuilt, levels, faults

The density rules stay unrun, as for release 1.0 (README, Open).

How the earlier run signoff-1.1 was made
----------------------------------------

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
                            slow, 4.135 and 4.164 fast; hold margin 0.660 and 0.611 slow, 0.645 and 0.632 fast
Utilization                 52.4% at the floorplan; the ECO's layout 58.16% without fillers (at most 60%)
Floorplan check             fails on a database with one SRAM turned, as it must
Four-state                  6 of 6 output groups known after reset; fails with one reset cut, as it must
Scan flush                  20 of 20 chains of the final netlist flushed, chain 10 with the six new flops
                            (499 cycles); fails on a broken chain, as it must
Hand-off views              12 of 12 read back with the netlist's ports; a broken LEF and Liberty fail, as they must
=========================== ================================================================================

The fails targets of the clock tables, lane windows and the ECO's utilization failed on their bad inputs,
as they must.
