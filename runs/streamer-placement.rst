Streamer placement by the result pins
=====================================

The plan puts the result streamer with its output registers by the result stream pins, which sit on the
south edge over the east third (x = 1,562 to 2,298 um). The placer puts it in the east column instead, at
y = 550 to 850 um, between the profile row and the lower weight row, because it reads both memories over
112 bits of bus and drives only 35 pins. In release 1.0 the output flops drive their pins over about
600 um of wire: result_tdata[2] reaches its pin with a 1.14 ns edge through a sg13g2_buf_1 port buffer
(180 fF), and the output paths keep +2.45 ns against their 3.3 ns output delay at the slow corner
(signoff-1.0, extracted).

Three attempts were run after release 1.0, from its synthesis, with each change applied to the flow of
commit 4f5c576 as the patch beside this record (runs/streamer-placement/). Each was taken to global
route at 4 threads and judged there, with no detailed routing. The reference is the unchanged flow at
the same thread count. It built the same placement and clock tree databases as the release's run at 11
threads (odb hashes 99be59b7 and 61fe5efb), and its global route gave the same figures.

Attempt 1 is the fence of run route-closure-dev, which diverged in global placement (GPL-0307, region
overflow stuck at 1.39).

Attempt 2: exclusive region
---------------------------

An exclusive region of 444 x 192 um east of the sample row (85,170 um2 of bins) for the streamer's 2,422
cells (50,270 um2). The global placer computed a negative target density for the region and placed the
rest of the block around it, while the region's overflow never moved::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density -0.0600.
          360 |   0.1801 |  2.675003e+06 |   -0.85% |  4.08e-09 |
          360 |   1.1016 |  2.675003e+06 |   -0.85% |  8.94e-07 |  (streamer_fence)

The timing-driven repair inside global placement then stopped on a streamer net
(``[CRITICAL RSZ-2008] buffering pin u_streamer/_2272_/Y: wire step options empty``). The placer's free
area for the region is wrong, not the region's size: at 59% the cells fit with room. We did not look for
the cause inside the placer, and dropped regions.

Attempt 3: output flops held at their pins
------------------------------------------

The 34 flops that drive result_tdata, result_tvalid and result_tlast are put in the first row above their
pins and held there (FIRM) through global placement, then released for legalization, as the lane
capture flops are. The rest of the streamer is placed by the placer as before
(runs/placement-result-flops.png: the orange row along the south-east edge).

Attempt 4: output and skid flops held at their pins
---------------------------------------------------

Attempt 3 with the 34 skid buffer flops held two rows above the output flop of the same bit, so that the
whole output stage, whose enable comes from result_tready, sits by the pins.

Results at global route
-----------------------

=============================== ================= ================= =================
Figure (4 threads)              Reference         Attempt 3         Attempt 4
=============================== ================= ================= =================
Setup before repair             -0.312 ns, 69     -0.463 ns, 129    -0.478 ns, 62
                                endpoints         endpoints         endpoints
Worst endpoint before repair    u_lms/g_slice[1]  u_streamer/       u_profile_unit/
                                .u_slice/weight\_ skid_data[20]     scaled_q[16]
                                wdata[45]
Setup after repair              +0.010 ns         +0.005 ns         +0.002 ns
Hold after repair               met (322 buffers) met (212 buffers) -0.541 ns, not
                                                                    repaired (RSZ-0064)
Routing usage, overflow         28.37%, 0         28.27%, 0         28.59%, 0
=============================== ================= ================= =================

In attempt 3 the worst path before repair runs from result_tready, whose port budget leaves it 3.6 ns
after the clock, through the streamer's output_free logic in the east column to the skid registers. With
the output flops at the pins, the ready logic drives both the pins' row and the column. Repair at global
route met every path (30 cells resized and 4 buffers over the whole block). The output flops sit about
15 um from their pins, so the output slew and delay that the chip sees no longer depend on where the
streamer body is placed.

In attempt 4 the streamer was not the problem any more, but the hold repair after global route stopped at
-0.541 ns on a scan hop into u_lms/g_slice[0].u_slice/sum_q[1], with 438 endpoints short at the start.
Holding 68 flops moved the placement of the LMS band and with it the scan order and the clock tree, which
the flow's hold repair could not meet. We did not follow this attempt further.

Attempt 3, routed
-----------------

After the release run had finished, attempt 3 was taken on through detailed route and the ECO rounds
(``make eco`` at 4 threads and 4 sign-off jobs) and judged by sign-off's parasitics, slack, electrical and
clocks checks on each round's result:

=================================== ======================= =======================
Figure                              Release 1.0             Attempt 3
=================================== ======================= =======================
Setup after the ECO rounds          +0.181 ns               +0.131 ns
Hold after the ECO rounds           +0.050 ns               +0.030 ns
Round 1 (setup, hold)               -0.209, +0.017 ns       +0.131, -0.006 ns
Clock skew (sign-off's figure)      0.498 ns                0.741 ns
Port skew                           0.147 ns                0.284 ns
Parasitics                          pass                    fail, one net open
Electrical                          pass                    fail, 306.7 fF on
                                                            place23606/X (at most
                                                            300)
=================================== ======================= =======================

The router left one net of correlator column 0 partly unrouted (net26781, a repair buffer's output to
seven gates), which neither the router's report nor the ECO rounds caught, so sign-off's parasitics check
fails on every corner. One LMS repair buffer drives 306.7 fF against its 300 fF limit. The clock tree of
the moved placement has 0.24 ns more skew by sign-off's measure than the release's.The project's clock tables on
that layout (``make clock-tables`` with round 2's parasitics) fail on it: core clock skew 0.741 ns at the
slow corner against the plan's 0.6 ns (insertion 2.656 ns against 2.7), with 23 of 24 rows passing and
both lanes within their budgets.

What was decided
----------------

Release 1.0 keeps the placer's streamer, because its output paths meet timing with +2.45 ns and the
attempts came after its ``make signoff`` had started. Attempt 3 gives the chip short output wires and
meets setup and hold after the ECO rounds, but its layout fails sign-off on an open net and a capacitance
limit, and its clock tree lost the skew margin. Taking it further needs the open net found at its cause
in the router's run, and the core tree balanced again for the moved placement.
