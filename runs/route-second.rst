Second route and its ECO
========================

Flow of commit 34b24d2 (core 2,481.12 x 1,549.80 um, the outline before RTL freeze), 8 threads, work
folder build/flow2. Changes against run route-first: the flow's own SDC with the test pins free (scan_en
buffered), lane capture flops at their pins, SRAM clock pins hung on the register tree after the tree,
wire capacitance at the slow corner 1.12 times the platform's, buffers every 200 um on the tree trunks.

Figures, slow corner:

=========================== ============================================================================
Stage                       Result
=========================== ============================================================================
Placement (estimated wires) core WNS -0.427 ns, TNS -10.76 ns, 71 endpoints; other clocks met
Clock tree                  setup +0.008 ns after repair; 621 hold buffers, hold met. Estimated wires:
                            core insertion 2.50 ns, skew 0.65 ns; SRAM clock pins 2.25 to 2.43 ns,
                            among the registers (first tree: last, at 2.97)
Global route                0 overflow (Metal2 44%, Metal3 43%); setup -0.015 ns (1 endpoint), hold met;
                            antenna repair 142 violations to 0 (70 jumpers, 109 diodes) in seconds
Detailed route              0 violations; after it the stage's own antenna repair found 24 and routed
                            again; 0 left. 44.3 minutes in all
Extracted (sign-off's RC)   setup -1.527 ns, TNS -51.4 ns; hold -0.092 ns
Clock tables (extracted)    23 of 24 pass: lane 1 D - L spread 0.616 ns at the slow corner (budget 0.6);
                            core insertion 2.269 ns, skew 0.497 ns
=========================== ============================================================================

The placement timing report that ``make place`` writes stopped after its header in this run and in
route-freeze; run again alone (``make flow-timing``) it completed, and the figures above come from that.

ECO (eco-second), with the first version of flow/eco.tcl (commit 34b24d2: no lane matching, no buffers on
detoured nets, no antenna repair after the reroute), on sign-off's extraction of this layout::

    [INFO RSZ-0038] Inserted 23 buffers in 50 nets.
    [INFO RSZ-0094] Found 99 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 38 hold buffers.
    [INFO FLW-9501] ECO: 555 nets changed and are routed again.
    [INFO ANT-0002] Found 13 net violations.

The reroute took 4.5 minutes. Run signoff-second judged the result.
