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
