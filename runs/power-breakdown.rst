Power breakdown of release 1.1
==============================

Release 1.1 draws 78.92 mW on the sustained workload at the typical corner in mode func. Before any change
for release 1.2 we split that figure by class, by unit and by clock domain, so that the work goes where the
power is. ``make power-breakdown`` runs flow/power_breakdown.py on a sign-off power folder: it reads the
power table (``power/instances.tsv``, one line per instance, with the switching power of each net booked on
its driving instance), the flat netlist of the same layout, the typical Liberty and the workload activity
that sign-off annotated, and writes the tables below as an RST fragment and a TSV.

The inputs were those of run signoff-1.1-clean, release 1.1 at commit c6d6a07: the power table of
``build/signoff/beam_searcher_eco1`` in that run's checkout, the ECO flow's netlist
``results/ihp-sg13g2/beam_searcher/eco1/6_final.v`` and ``activity/activity.tcl`` beside the table::

    make power-breakdown POWER_DIR=<run>/build/signoff/beam_searcher_eco1/power \
      POWER_NETLIST=<run>/build/flow/results/ihp-sg13g2/beam_searcher/eco1/6_final.v \
      POWER_RUN="signoff-1.1-clean, release 1.1 at commit c6d6a07"
    power_breakdown: PASS 78.915 mW booked of 78.915 mW, written build/power/breakdown.rst and build/power/breakdown.tsv

It takes about 8 s and 320 MB on one core. The Liberty is the kit's own typical library. The flow's copy,
which sign-off read, differs from it in some table values, but not in any table of the scan flops.

Method
------

The clock tree is found from the netlist. Every register and SRAM clock pin is traced back through
buffers, inverters and clock gates to a clock port, and the tree is then walked forward from those ports,
so that level 1 is the cells driven by a port. This gives 2,578 tree cells and gates with 38.386 mW, which
is exactly the set and the figure that sign-off groups as clock power (clock_power_mw 38.39).

The power table has no line for a register's clock pin, so we derive it from the CLK pin's internal power
in the typical Liberty. The sign-off power engine weights each conditional internal power group of the pin
by the probability of its when condition (from the pin duties) and adds the group without a condition at
full weight. We weight the groups in the same way, at a clock pin slew of 25 ps, and multiply by the
transitions per second at the clock pin. The slew is the typical one on this layout: a one-off openroad run
on the final database with the typical SPEF gave 19 to 104 ps at the 8,887 register clock pins, median
24.4 ps. For the four registers whose other pins never toggle, the derived figure equals the table's
internal power within 0.1%. The rest of each register's internal and switching power is register data.

Note that adding the unconditioned group on top of the conditional one books a scan flop's clock pin at
about twice the Liberty's energy per transition (0.0216 pJ against 0.0107 pJ for ``sg13g2_sdfrbpq_1``
with its output steady). Release 1.2 is judged by the same engine, so the figures stay comparable, but
in this accounting every clock edge that a gate removes from a register counts twice.

Release 1.1
-----------

By class
~~~~~~~~

======================================= ======= ================================================================================= ====== =====
Class                                   Cells   Cell types                                                                        mW     %
======================================= ======= ================================================================================= ====== =====
Clock tree level 1                      5       buf_16 x 5                                                                        0.134  0.2
Clock tree level 2                      9       buf_16 x 7, buf_8 x 2                                                             0.219  0.3
Clock tree level 3                      27      buf_16 x 27                                                                       0.672  0.9
Clock tree level 4                      62      buf_16 x 59, buf_1 x 1, buf_8 x 1, inv_1 x 1                                      1.607  2.0
Clock tree level 5                      8       buf_16 x 4, inv_1 x 2, buf_8 x 1, inv_2 x 1                                       0.117  0.1
Clock tree level 6                      4       buf_16 x 4                                                                        0.127  0.2
Clock tree level 7                      9       buf_16 x 8, buf_8 x 1                                                             0.172  0.2
Clock tree level 8                      13      buf_16 x 12, buf_8 x 1                                                            0.227  0.3
Clock tree level 9                      20      buf_16 x 19, buf_8 x 1                                                            0.401  0.5
Clock tree level 10                     33      buf_16 x 32, buf_8 x 1                                                            0.756  1.0
Clock tree level 11                     140     buf_16 x 136, inv_8 x 2, inv_1 x 1, inv_16 x 1                                    1.930  2.4
Clock tree level 12                     177     buf_16 x 116, inv_4 x 25, buf_8 x 16, inv_1 x 10 and 2 more types                 1.752  2.2
Clock tree level 13                     124     buf_16 x 79, inv_4 x 14, inv_1 x 13, inv_2 x 11 and 1 more types                  1.355  1.7
Clock tree level 14                     150     buf_16 x 150                                                                      2.837  3.6
Clock tree level 15                     615     buf_16 x 610, inv_4 x 3, inv_1 x 2                                                8.180  10.4
Clock tree level 16                     817     buf_16 x 708, inv_1 x 28, inv_4 x 28, buf_8 x 22 and 3 more types                 16.391 20.8
Clock tree level 17                     345     inv_4 x 89, inv_1 x 83, inv_2 x 73, buf_8 x 67 and 1 more types                   1.339  1.7
Clock tree level 18                     1       buf_16 x 1                                                                        0.025  0.0
Clock tree level 19                     8       buf_16 x 8                                                                        0.100  0.1
Clock tree level 20                     4       inv_1 x 4                                                                         0.001  0.0
Clock gates (level 5, 6, 9, 11, 13, 17) 7       slgcp_1 x 7                                                                       0.041  0.1
Register clock pins                     8,887   sdfrbpq_1 x 8,870, sdfrbpq_2 x 17                                                 26.089 33.1
Register data                           8,887   sdfrbpq_1 x 8,870, sdfrbpq_2 x 17                                                 5.231  6.6
Combinational logic                     64,716  nand2_1 x 12,778, buf_1 x 7,694, inv_1 x 6,522, xnor2_1 x 5,082 and 41 more types 7.223  9.2
SRAMs                                   8       RM_IHPSG13_1P_256x48_c2_bm_bist x 4, RM_IHPSG13_1P_256x64_c2_bm_bist x 4          1.971  2.5
Physical cells                          322,067 fill_2 x 298,991, fill_1 x 22,956, antennanp x 120                                0.000  0.0
Leakage                                         every cell                                                                        0.019  0.0
Total                                                                                                                             78.915 100.0
======================================= ======= ================================================================================= ====== =====

The classes add up to 78.915 mW against the table's 78.915 mW. Leakage of every cell is booked on its own line.
The 1,421 leaf cells, which drive register and SRAM clock pins, draw 23.267 mW with their nets (buf_16 x 1,418, buf_8 x 3). A leaf drives 6.3 clock pins on average, and 715 of them drive 8 or more. The 502 cells and gates above the leaves draw 12.582 mW, and 655 tree cells that drive nothing (load cells added for balance) draw 2.534 mW.
Of the 8,887 registers, 5,104 sit behind clock gates (6.122 mW of clock pins) and 3,783 take every edge of their clock (19.967 mW). 3,245 of the latter change their output in fewer than 1% of their clock cycles, and their clock pins draw 17.424 mW.

By unit
~~~~~~~

================== ======= ========= ============= ================== ============ ======== ======== ========== ======== ====
Unit               Cells   Registers Clock tree mW Reg. clock pins mW Reg. data mW Logic mW SRAMs mW Leakage mW Total mW %
================== ======= ========= ============= ================== ============ ======== ======== ========== ======== ====
u_lms              25,870  2,478     8.610         5.789              4.241        5.844    0.000    0.006      24.490   31.0
shared tree        473     0         13.309        0.000              0.000        0.000    0.000    0.001      13.309   16.9
u_profile_unit     12,232  1,126     4.886         6.359              0.041        0.071    0.000    0.002      11.361   14.4
u_register_file    2,727   607       2.296         3.482              0.012        0.003    0.000    0.001      5.793    7.3
u_weight_memory    2,793   200       1.714         0.946              0.225        0.601    1.801    0.001      5.288    6.7
u_streamer         3,001   504       1.603         2.787              0.004        0.005    0.000    0.001      4.399    5.6
u_lane0            1,886   312       1.525         1.414              0.086        0.086    0.000    0.000      3.111    3.9
u_lane1            1,883   312       1.465         1.415              0.070        0.089    0.000    0.000      3.040    3.9
u_correlator       18,779  2,763     1.027         1.021              0.437        0.449    0.000    0.005      2.938    3.7
u_sample_buffer    1,159   131       0.740         0.620              0.073        0.057    0.166    0.001      1.657    2.1
u_profile_store    2,287   134       0.410         0.754              0.002        0.005    0.004    0.001      1.174    1.5
u_control_port     1,034   157       0.477         0.645              0.001        0.000    0.000    0.000      1.124    1.4
u_sequencer        805     149       0.236         0.785              0.037        0.012    0.000    0.000      1.071    1.4
u_core_reset       605     2         0.045         0.012              0.001        0.000    0.000    0.000      0.058    0.1
u_lane0_reset      11      2         0.040         0.011              0.000        0.000    0.000    0.000      0.051    0.1
u_ctrl_clear_sync  5       2         0.000         0.012              0.000        0.000    0.000    0.000      0.012    0.0
u_lane1_clear_sync 4       2         0.000         0.012              0.000        0.000    0.000    0.000      0.012    0.0
u_lane0_clear_sync 3       2         0.000         0.012              0.000        0.000    0.000    0.000      0.012    0.0
u_lane1_reset      9       2         0.000         0.011              0.000        0.000    0.000    0.000      0.011    0.0
u_ctrl_reset       7       2         0.000         0.004              0.000        0.000    0.000    0.000      0.004    0.0
top level          616     0         0.000         0.000              0.000        0.000    0.000    0.000      0.000    0.0
physical cells     322,067 0         0.000         0.000              0.000        0.000    0.000    0.000      0.000    0.0
================== ======= ========= ============= ================== ============ ======== ======== ========== ======== ====

Clock tree cells are booked to the unit whose registers and SRAMs they drive, and a cell above several units to "shared tree". Cells that the flow added outside the units go to the unit that their loads (else their drivers) belong to, or to "top level".

By clock domain
~~~~~~~~~~~~~~~

============== ======= ========= ========== ============= ================== ============ ======== ======== ========== ======== ====
Domain         Cells   Registers Tree cells Clock tree mW Reg. clock pins mW Reg. data mW Logic mW SRAMs mW Leakage mW Total mW %
============== ======= ========= ========== ============= ================== ============ ======== ======== ========== ======== ====
core           72,271  8,394     2,483      36.092        24.097             5.167        7.145    1.971    0.018      74.489   94.4
lane 1         989     207       36         1.062         0.911              0.032        0.043    0.000    0.000      2.047    2.6
lane 0         975     207       38         1.048         0.911              0.032        0.035    0.000    0.000      2.026    2.6
control        319     79        21         0.182         0.171              0.000        0.000    0.000    0.000      0.353    0.4
no clock       1,542   0         0          0.000         0.000              0.000        0.000    0.000    0.000      0.000    0.0
several clocks 93      0         0          0.000         0.000              0.000        0.000    0.000    0.000      0.000    0.0
physical cells 322,067 0         0          0.000         0.000              0.000        0.000    0.000    0.000      0.000    0.0
============== ======= ========= ========== ============= ================== ============ ======== ======== ========== ======== ====

Logic is booked to the clock of the registers that launch into it, else to the clock of those that capture it.
"Several clocks" holds logic between clocks.
"No clock" holds tie cells and port buffers with no register on either side.
The workload runs in mode func, so no scan clock toggles.

The physical cells (fill_2 x 298,991, fill_1 x 22,956, antennanp x 120) are in the table but not in the netlist, since they have no signal pins.
138 registers draw up to 0.13 uW less than their derived clock-pin power, since their clock slew differs from the one taken, so their register data is slightly negative.

Where the power goes
--------------------

The clock network and the clock pins that it drives take 64.5 mW of the 78.9 mW: 38.4 mW in the tree
and 26.1 mW in the register clock pins. The data side is small by comparison (5.2 mW of register data,
7.2 mW of logic, of which 5.8 mW is in the LMS engine, and 2.0 mW in the SRAMs). Leakage is negligible
at 25 C.

The tree is built mostly from ``sg13g2_buf_16`` (2,018 of its 2,578 cells). The 1,421 leaf cells (1,418 of them ``buf_16``)
draw 23.3 mW with their nets, although a leaf drives 6.3 clock pins on average and only 715 of them drive
the full 8. The 502 cells above them draw 12.6 mW, and 655 load cells that drive nothing draw another
2.5 mW. The core leaves sit at levels 11 to 16 and 19, the lane and control leaves at levels 3 and 4. A
leaf that drives 8 scan flop clock pins (23 fF plus wire) needs far less than a ``buf_16``, so the leaf
size, the levels above it and the load cells are the second place to work.

Only the correlator array, its code ring, the LMS slices and the error unit sit behind the seven clock
gates (5,104 registers). The other 3,783 registers take every clock edge and draw 20.0 mW in their clock
pins alone, and 3,245 of them change their output in fewer than 1% of their cycles (17.4 mW). They are
the registers that reload themselves through a mux: the profile unit (1,125 of its 1,126 registers,
6.4 mW), the register file (607, 3.5 mW), the streamer (504, 2.8 mW), the lane receivers (238 each,
1.1 mW each), the profile store, the sequencer and the control port. Their clock pins alone draw more
than the 15.9 mW that release 1.2 must save, before the leaves that would move behind new gates are
counted. The lane and control domains are 5.6% of the total, so the work is in the core domain.

What was run and what was not
-----------------------------

``make power-breakdown`` ran on the inputs above and ``make power-breakdown-fails`` on the same table
damaged four ways. Each damaged run failed, as it must::

    power_breakdown: FAIL: build/power_fails/cut.tsv:1000: cannot parse line: u_correlator/code_ring[117]$_DFF_PN0_ sg
    power_breakdown: FAIL: 1 netlist instances are not in the table, first u_correlator/code_ring[117]$_DFF_PN0_
    power_breakdown: FAIL: instance u_correlator/code_ring[117]$_DFF_PN0__renamed (sg13g2_sdfrbpq_1) of the table is not in the netlist
    power_breakdown: FAIL: classes add up to 78.9153 mW against the table's 79.9153 mW

The gate table (``POWER_DUTY``) was tried once, with a duty file written by hand from the enable duty of
the seven clock gates in the workload activity. Its figures are not kept here. Fill and antenna cells (322,067) are in the table but not in any netlist, so
they are accepted by cell type and a lost fill line would go unnoticed. Their power is zero. The split of
logic between clocks follows the launching registers, which is an estimate where logic mixes clocks, and
138 registers come out up to 0.13 uW below their derived clock-pin power because their slew differs from
25 ps.

Release 1.2
-----------

Release 1.2's sign-off run (signoff-1.2, ``make signoff`` of commit 62bc737 from a clean checkout) gives
44.72 mW on the same workload, against 1.1's 78.92 mW: 43% less, and 18.3 mW inside the 63.0 mW goal. The
breakdown was made with the same command on that run's power table and final netlist, with the lockstep
check's duty table (make lockstep at d2ffcc9) for the gates::

    make power-breakdown POWER_DIR=<run>/build/signoff/beam_searcher/power \
      POWER_NETLIST=<run>/build/flow/results/ihp-sg13g2/beam_searcher/eco/6_final.v \
      POWER_DUTY=build/lockstep/duty.tsv POWER_RUN="signoff-1.2, make signoff of commit 62bc737"
    power_breakdown: PASS 44.719 mW booked of 44.719 mW

======================= ============ ============ ===========
Class                   1.1 (mW)     1.2 (mW)     Change (mW)
======================= ============ ============ ===========
Clock tree cells        38.341       18.291       -20.050
Clock gates             0.041        0.221        +0.180
Register clock pins     26.089       11.866       -14.223
Register data           5.231        5.325        +0.094
Combinational logic     7.223        7.027        -0.196
SRAMs                   1.971        1.972        +0.001
Leakage                 0.019        0.017        -0.002
Total                   78.915       44.719       -34.196
======================= ============ ============ ===========

The tree's 1,645 leaf cells (1,189 of them buf_4) draw 6.68 mW with their nets, where 1.1's 1,421 leaves
drew 23.27 mW. The cells above the leaves draw 10.61 mW (12.58 in 1.1), and 611 load cells that the tree
builder added for balance draw 1.23 mW. Of the 8,942 registers, 7,933 now sit behind clock gates, and
their clock pins draw 6.39 mW. The 1,009 registers that still take every edge draw 5.48 mW, and 869 of
them change in fewer than 1% of their cycles (4.81 mW): the sequencer's counters, the result stream
registers and the profile unit's operand and product registers, whose enables load more than half of the
cycles or on every edge in 1.1 (run record gates-1.2).

================== ============ ============
Unit               1.1 (mW)     1.2 (mW)
================== ============ ============
u_lms              24.490       21.706
u_profile_unit     11.361       5.351
shared tree        13.309       5.139
u_weight_memory    5.288        3.073
u_correlator       2.938        2.710
u_lane0, u_lane1   6.151        2.370
u_register_file    5.793        1.148
u_streamer         4.399        1.094
u_sequencer        1.071        0.888
u_sample_buffer    1.657        0.553
u_control_port     1.124        0.316
u_profile_store    1.174        0.175
others             0.160        0.196
Total              78.915       44.719
================== ============ ============

The LMS engine is now half of the block's power. Its four slice gates are open 46.7% of the cycles on
the workload, so its clock tree and register clock pins still draw 11.7 mW, and its data path
another 10 mW. That is where a later release would look.
