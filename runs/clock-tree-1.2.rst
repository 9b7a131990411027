Clock tree cells for release 1.2
================================

Release 1.1's tree had buf_16 in every position, and its 1,418 leaf buffers drove 6.3 clock pins each
(run record power-breakdown). We rebuilt only the tree on release 1.0's placed database (3_place.odb of
run signoff-1.1-clean, commit c6d6a07) with different cells, and judged each result at the tree stage.
Power comes from ``make power-estimate`` (flow/power_estimate.tcl): typical corner, estimated wires, and
the workload activity of run signoff-1.1-clean matched by name, with clock pins left to the tree. On 1.1's
own tree it gave 78.7 mW against sign-off's 78.9 mW on the routed layout. Core insertion and skew come
from ``make clock-tables`` on the same databases with estimated wires. On 1.1's tree those read 2.672 and
0.623 ns at the slow corner, where the extracted layout gave 2.574 and 0.519 ns, so the estimate is about
0.1 ns pessimistic.

All runs keep leaf clusters of 8 sinks, a buffer distance of 200 um and the flow's post-tree steps.

========= ==================================== ============ ========= =================== ===================
Run       Cells (root, branches, leaves)        Clock mW     Total mW  Slow ins. / skew    Fast ins. / skew
========= ==================================== ============ ========= =================== ===================
1.1       buf_16, buf_16, buf_16                38.1         78.7      2.672 / 0.623       1.524 / 0.479
tree1     buf_16, buf_8, buf_4                  21.8         62.1      2.819 / 0.614       1.447 / 0.362
tree2     buf_8, buf_4 or buf_8, buf_4          18.6         58.9      2.880 / 0.754       1.379 / 0.366
tree3     buf_16, buf_16, buf_4                 23.6         64.0      2.670 / 0.650       1.389 / 0.356
tree4     buf_16, buf_16, buf_8                 28.6         69.1      2.578 / 0.547       1.416 / 0.379
tree5     tree3, branches sized for load        21.4         61.7      2.686 / 0.649       1.392 / 0.356
========= ==================================== ============ ========= =================== ===================

The leaf cell decides most of it. A buf_4 leaf (3.7 fF of input) drives eight scan flop clock pins of
2.9 fF and its wire with room to spare, and it removes the 17 fF input of each buf_16 leaf from the
branch above. Smaller branch cells chosen by the tree builder (tree1, tree2) cost 0.15 to 0.2 ns of
insertion, which the 2.7 ns budget can't give. In tree5 the tree builder keeps buf_16 branches, and
flow/clock_sizing.tcl then sizes each branch buffer, from the leaves up, to the smallest cell whose input
times an effort of 6 covers its load. That resized 325 of 571 branch buffers (294 to buf_8, 31 to buf_4)
for 2.3 mW more and 16 ps of insertion. The flow takes tree5.

The core skew of 0.65 ns at the tree stage is the estimate's, about 0.1 ns above what the extracted layout
gives, and the ECO stage's gate balancing acts on the extracted figure. Clock gates added in the 1.2 RTL
change the tree again, so the flow run of the 1.2 RTL is the measure.

With the 1.2 clock gates
------------------------

The 1.2 RTL adds 82 clock gates, 89 in all. On its first placement (commit d2ffcc9's RTL with the spare
cells, tree5's settings) the tree stage read 3.823 ns of core insertion and 1.279 ns of skew at the slow
corner. The tree builder puts every gate on one tree of its own beside the register tree. With no limit
of its own it clustered the 72 core gates in groups of up to 4 over up to 1,569 um, and it then balanced
that tree against the register tree with 73 delay buffers: the path to a gate of the register file ran
through 10 of them (1.0 ns). The gates of the correlator array and of the LMS slices, with four or five
levels below them, set the target that everything else was delayed to.

We judged each change at the tree stage on the same placement (estimated wires, slow corner):

============================================================== =============== =========
Run                                                            Insertion (ns)  Skew (ns)
============================================================== =============== =========
tree5's settings                                               3.823           1.279
c1: gate clusters of 8 within 100 um                           3.386           0.875
c2: gate clusters of 4 within 50 um                            3.668           0.971
c3, c6 to c8: c1 with -balance_levels or -delay_buffer_derate  3.386           0.875
c5: c1 with -no_insertion_delay                                3.443           1.776
c1, delay buffers removed                                      3.077           1.221
c1, delay buffers removed, large gates on the root net         2.681           0.794
c9: as above in the flow, with gate_balance.tcl after the tree 2.702           0.774
============================================================== =============== =========

The options that should change the balancing (c3, c6 to c8) gave the same database as c1. Without the
delay buffers the LMS slices' registers came last (3.077 ns), so the five gates with more than 500
registers now take their clock from the root buffer's net (flow/clock_gates_lift.tcl), and
gate_balance.tcl, which the ECO rounds already used, pads the gates whose registers then arrive early
(60 buffers in c9). gate_balance.tcl read no arrivals after the tree until it brought the timing graph up
to date first, which it now does.

c9 leaves 0.774 ns of skew at the tree stage. Its earliest sinks are registers without a gate (the LMS
controller's issuing flag and the streamer's reservation and hold flags at 1.93 ns) and its latest are
LMS slice 0's at 2.70 ns. The register tree itself now spreads from 2.11 to 2.88 ns on the flow's
estimate, since its 892 sinks are what the gates left, spread over the whole core, and no single buffer
ahead of it can close that. On 1.1 the extracted figures came out about 0.1 ns below the tree stage's, so
c9's settings went into the release run as they are, and its record gives the extracted figures.
