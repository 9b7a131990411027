First synthesis at eight correlator shifts
==========================================

The first synthesis of the full RTL ran through the flow's Yosys step (slang front end, hierarchical,
ABC in its area script, ABC buffers removed) with ``CORRELATOR_SHIFTS`` at its planned 8. It was made from
the RTL of commit 0dbcf35 with the LMS engine's timing fixes of commit 36edd0a.

=================== ======== ========== =========================================
Unit                Cells    Area um2   Plan
=================== ======== ========== =========================================
u_correlator        32,967   524,926    about 13,600 (1,700 per column)
u_lms               23,404   330,327    about 8,000
u_profile_unit      11,530   150,364    within "the rest", about 8,000
u_streamer          2,622    41,581
u_register_file     2,382    47,879
u_lane0, u_lane1    1,616    26,706     each
other units         4,750    74,000     about
Total               80,891   1,222,571  about 31,000, 0.80 mm2
Without buffers     76,357
=================== ======== ========== =========================================

A correlator column came to about 4,100 cells in the flow (about 3,350 in a flat Yosys run of the unit),
against the plan's 1,700. Each column holds 16 accumulators of 16 bits with an add-or-subtract on a
swapped operand, 128 bits of sample pipeline and 256 bits of unload chain. The flops alone are about 650
per column, as planned, but the logic around them is about twice the estimate. The LMS engine's four
slices came to about 4,450 cells each, mostly the pipelining that the 16-cycle recursion needs at this
clock (operand selection a cycle ahead, split multiplies, rounding and saturation stages).

Decision: ``CORRELATOR_SHIFTS`` was set to 4, the lowest value the specification accepts, which comes
nearest the planned 31,000 cells. The next synthesis gave 64,735 cells (61,068 without buffers) and
0.963 mm2. That is still about twice the planned size, and it stands as a miss against the plan's
estimate. The locked cell ceiling of 62,000 is met without buffers. At four shifts the correlation takes
4,096 cycles, and the bench's workload gives 32,841 adaptation cycles (limit 34,000) and 73,859 slot
cycles (limit 79,488).

Not done: a second opinion on the LMS engine's area by restructuring its pipeline. The plan's figure of
8,000 cells for it was not reached.
