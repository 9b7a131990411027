Route at the frozen outline, its ECO and full sign-off
======================================================

Flow of commit 5f9e9d4, 6 threads, work folder build/flow4: the core at RTL freeze, 2,297.76 x 1,436.40
um (the floorplan check measures 52.1%: 1.060 mm2 of cells and 0.656 mm2 of SRAMs), otherwise as run
route-second.

=========================== ============================================================================
Stage                       Result
=========================== ============================================================================
Placement (estimated wires) core WNS -0.413 ns, TNS -14.18 ns, 111 endpoints; other clocks met
Clock tree                  3.6 minutes, setup and hold repaired on estimated wires
Global route                0 overflow (Metal2 52%, Metal3 53%, Metal4 16%, Metal5 20%); 5.51 m of wire;
                            setup -0.105 ns (3 endpoints) after repair, hold met (164 buffers); antenna
                            repair 153 violations to 0 (89 jumpers, 135 diodes)
Detailed route              0 violations, no antenna violation left; 40 minutes; 58% utilization
Extracted (sign-off's RC)   setup -1.309 ns, TNS -72.3 ns; hold +0.001 ns
Clock tables (extracted)    23 of 24 pass: core skew 0.669 ns at the slow corner (budget 0.6), the LMS
                            slices' gated registers earliest at 1.705 ns, the latest registers at 2.373
=========================== ============================================================================

The smaller core did not shorten the wiring (5.51 m against 5.43 m in run route-second) and left setup at
global route 0.09 ns worse; utilization rose from 50% to 58%.
