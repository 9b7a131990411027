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

ECO (eco-freeze)
----------------

flow/eco.tcl of commit 38e6533, 8 threads, on sign-off's extraction of this layout (``make eco`` steps,
run by hand in the same order). Its own lines::

    [INFO FLW-9605] Lane matching added 0 delay cells.
    [INFO FLW-9701] u_lms/g_slice[0].u_slice/u_clock_gate/u_cell: 580 registers from 1.787 to 2.324 ns, now 1.955 to 2.491 ns.
    [INFO FLW-9702] Clock gate balancing added 7 buffers.
    [INFO FLW-9502] ECO: strong buffers beside the drivers of 85 overloaded nets.
    [INFO FLW-9505] ECO: 12 nets over the fanout limit split into groups of 8.
    [INFO RSZ-0038] Inserted 7 buffers in 60 nets.
    [INFO RSZ-0051] Resized 99 instances: 99 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 10 hold buffers.
    [INFO FLW-9501] ECO: 1140 nets changed and are routed again.
    [INFO GRT-0015] Inserted 60 diodes.
    [INFO ANT-0002] Found 0 net violations.

(Arrivals in these lines include the 5% late derate.) The first reroute left 30 antenna violations; one
round of repair and routing cleared them. Setup by the stage's own reckoning went from -1.309 to +0.035
ns, with the changed nets timed without wires.

Sign-off (signoff-freeze)
-------------------------

``signoff run signoff/beam_searcher.toml -j 10 -D flow=build/flow4 -D variant=eco``. The pending list
that this run read was still the one from before routing, so every check that passes but had a row there
failed with "nothing fails under the pending row: remove the row". Judged on their items, these checks
pass: lock, design, size, structure, bench, equiv, placement, crossings, antenna, coverage, grid, macros,
parasitics, corners, routing, gatesim, power, exceptions, constrained, sdc, ir (VDD 0.07%, VSS 0.11%
worst drop), lvs and mutants. These fail on their items::

    fail setup/func/slow_1p08V_125C: -0.74596 ns (at least 0), u_profile_store/u_profile1/u_macro/A_DOUT[62] to
      u_profile_store/u_profile1/rdata[62]$_DFFE_PN0P_/D; 4 of 18393 endpoints miss, by 1.372 ns in all
    fail slew/func/slow_1p08V_125C: 11 pins over; worst u_lms/g_slice[2].u_slice/operand_a[3]$_DFF_PN0_/D 2.609 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_lms/g_slice[0].u_slice/fanout3137/X 374.2 fF (at most 300)
    fail port_buffers: 23 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], ...
    fail slew/func/typ_1p20V_25C: 291.85 ps (at most 150), u_weight_memory/u_weight1/rdata[27]$_DFFE_PN0P_/CLK; 3 of 8800 pins over
    fail registers: 3815 of 8831 registers' next states differ from the RTL
    fail macros: 154 of 2000 macro inputs differ from the RTL

Hold passes at every corner in both modes. Diagnosis of the setup miss: the ECO's strong buffer on the
SRAM output (its load was 65.6 fF against the Liberty's 64 fF) went to the SRAM instance's origin, its
lower left corner, instead of beside the output pin, which lengthened the read path. flow/eco.tcl places
it at the pin since commit 2ddf6c9. The 23 ports are the scan ports: the chains are stitched after the
flow buffers the ports; flow/eco.tcl buffers such ports since the same commit.

Own checks (``make signoff-own`` on this layout with this run's parasitics): clock tables 24 of 24 pass
(lane 0 and lane 1 capture skew 0.048 and 0.108 ns, insertion 0.798 and 0.919 ns, D - L spread 0.083 and
0.150 ns at the slow corner; core insertion 2.423 ns, skew 0.564 ns); utilization at the floorplan 52.1%;
four-state simulation of the final netlist 6 of 6; scan flush of the final netlist 20 of 20 chains; and
each check's failing case failed as it must.

Second ECO on the same route (eco2-freeze) and a partial sign-off run
-----------------------------------------------------------------------

flow/eco.tcl of commit 2ddf6c9 (strong buffers beside the driver's pin, buffers on ports that meet logic
directly, every ECO change tracked for rerouting), 6 threads, from the same routed base and the same
extraction, into the flow variant eco2::

    [INFO FLW-9502] ECO: strong buffers beside the drivers of 85 overloaded nets.
    [INFO FLW-9505] ECO: 12 nets over the fanout limit split into groups of 8.
    [INFO FLW-9506] ECO: buffers on 72 ports that met logic directly.
    [INFO RSZ-0051] Resized 98 instances: 98 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO FLW-9501] ECO: 1384 nets changed and are routed again.
    [INFO ANT-0002] Found 0 net violations.

The 72 ports include the 42 lane inputs, whose first cells are delay gates (the port check counts buffers
and antenna cells only), so each lane bit got one buffer more. Antenna repair took three rounds after the
reroute (36, 3, 1, 0 violations).

``signoff run ... -D flow=build/flow4 -D variant=eco2 --only slack,electrical,clocks,antenna``
(SIGNOFF PARTIAL; no other check ran on this layout)::

    PASS  antenna      1 of 1 items passed
    fail setup/func/slow_1p08V_125C: -0.29106 ns (at least 0), u_lms/g_slice[1].u_slice/operand_a[12]$_DFF_PN0_/Q to
      u_lms/g_slice[1].u_slice/partial_ii[29]$_DFF_PN0_/D; 4 of 18393 endpoints miss, by 0.5318 ns in all
    fail slew/func/slow_1p08V_125C: 17 pins over; worst u_lms/g_slice[1].u_slice/partial_ii[29]$_DFF_PN0_/D 2.652 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_lms/g_slice[0].u_slice/fanout3137/X 370.5 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 286.43 ps (at most 150), u_weight_memory/u_weight1/rdata[27]$_DFFE_PN0P_/CLK; 2 of 8800 pins over
    figures: period_ns=7.2338 setup_slack_ns=-0.29106 hold_slack_ns=0.034937

Against signoff-freeze: setup from -0.746 to -0.291 ns (the SRAM read path is met), the port buffer item
passes, hold stays met (+0.035 ns); slew misses rose from 11 to 17 pins, all in the LMS slices' multiplier
logic. This layout has had no full sign-off run, so signoff-freeze stays the recorded full run.

DRC of signoff-freeze
---------------------

The front-end, well and back-end decks and four of the six extra decks ended with the layout's only
findings so far in the back-end deck: four TV1.b (TopVia1 spacing) at x = 255.4 um, y = 1,024.6 and
1,054.8 um (row W low) and 1,387.5 and 1,417.7 um (row W high). Diagnosis from the final database: there
the core grid's Metal1 rail ends beside the SRAM grid's Metal5 strap, and both drop a TopVia1 array onto
the same TopMetal1 strap (VSS, x = 254.88 to 258.88 um): the rail's via stack (via5_6_1440_440, y =
1,053.99 to 1,055.25 um) overlaps the strap's array (via5_6_4000_2000, y = 1,054.12 to 1,056.12 um). The
same four, at the matching places of the larger core, appeared in runs signoff-first and signoff-second. Not fixed: it needs a change to
flow/pdn.tcl (keeping the core grid's stacks off the SRAM grid's straps) and a new run from the floorplan.
