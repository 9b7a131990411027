Clock tables of the first clock tree
====================================

``make clock-tables`` (flow/clock_tables.tcl) ran on the first clock tree (run cts-first) with parasitics
estimated from the placement, so these are not the sign-off tables, which need extracted parasitics.
Values are in ns, without derate except in the window terms (1.05 and 0.95 factors) and the hub window.

======================================= =========== =========== ==========
Item                                    Slow        Fast        Budget
======================================= =========== =========== ==========
lane0 capture skew                      0.033       0.037       0.5
lane0 insertion                         0.955       0.528       2.7
lane0 spread of D - L over 21 bits      0.592       0.245       0.6
lane1 capture skew                      0.362       0.313       0.5
lane1 insertion                         1.698       1.090       2.7
lane1 spread of D - L over 21 bits      0.964 FAIL  0.602 FAIL  0.6
core_clk insertion (incl. SRAM A_CLK)   2.970 FAIL  1.562       2.7
core_clk skew                           0.616 FAIL  0.401       0.6
======================================= =========== =========== ==========

The script reported 20 passed and 4 failed. The window terms passed on every bit, with 50 ps to spare at
the worst (lane 0, hold, slow corner).

Window at the pins for the hub owner, from this tree (data may arrive this long after the lane clock edge
at its pin):

======= =============== ===============
Lane    Slow            Fast
======= =============== ===============
lane0   0.650 to 7.662  0.424 to 7.919
lane1   0.568 to 6.789  0.595 to 7.518
======= =============== ===============

Diagnosis: lane 1's stock tree reaches sample bits 0 to 2, whose data delays are the longest (1.42 to
1.64), earliest (1.34 to 1.36), while bits 3, 5, 6, 8 and 9 see 1.69. No bit carries the matched hold
delay the plan asks for yet, so D ranges from 0.06 to 1.6. The core clock reaches the SRAM clock pins at
2.71 to 2.97, the latest sinks. Both call for the designed lane trunks and an SRAM clock balanced with the
registers. The script fails on a database without a clock tree (3_place.odb) and on a lane skew budget
of 0, as it must.
