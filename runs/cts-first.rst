First clock tree
================

The flow's stock tree builder ran on the repaired placement of commit 0a78449 (cluster size 8, buffer
distance 100 um), followed by the project's hook, which reads the SDC again with the tree built and repairs
setup and hold.

The builder split core_clk into a macro tree (14 SRAM clock pins) and a register tree, and built the gated
branches (correlator array, four LMS slices, error unit) below their clock gates. The lane and control
clocks got their own trees (207, 207 and 79 sinks).

After the hook's repair, with estimated wire parasitics::

    [setup] final |  10 removed |  44 resized |  18 inserted |  WNS +0.002 ns
    [hold]  final | 562 buffers inserted | WNS +0.050 ns, worst at u_lane0/capture_sample[7]

Core clock latency at the slow corner, from ``report_clock_latency``::

      min     max
    1.103         network latency u_lms/g_slice[1].u_slice/operand_x[8]$_DFF_PN0_/CLK
            3.119 network latency u_weight_memory/u_weight1/u_macro/A_CLK
    1.103   3.119 latency
            2.016 skew

Diagnosis: the SRAM clock pins are reached about 2 ns after the earliest registers, and 3.1 ns exceeds the
2.7 ns insertion budget of the core clock. The separate macro tree is not balanced against the register
tree, and the gated branches add the clock gates' delay. Most of the 562 hold buffers sit where the
late SRAM clock or the lane clock trees meet data.

Next: balance the SRAM clock pins with the registers (hang them on the register tree, as the plan asks),
and build the lane clocks as trunks along the lane strip. Not measured yet: per-lane capture skew and
insertion, and the fast corner.
