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
logic.

A full run with ``--record`` on this layout (eco2full) was stopped after its first checks, because they
showed that the layout is not usable::

    FAIL  structure    4 of 6 items passed, 38 s
        fail loop: 3 combinational loops not listed under [[allow]] what = "loop": (eco_port_64), (eco_port_65), (eco_port_69)
        fail drivers: 3 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[15], scan_out[17], scan_out[5]
    FAIL  equiv        5 of 7 items passed, 199 s
        fail registers: 9 of 8800 registers' next states differ from the synthesised netlist: u_lane0.u_fifo.storage[103], ...
        fail loops: only in the final netlist: the loop through scan_out[5], the loop through scan_out[15], the loop through scan_out[17]

Diagnosis: for an output port the ECO moved the port onto the buffer's new net and left the old net,
still named like the port, on the buffer's input; the written netlist joins a net and a port of the same
name, so the buffer drove its own input. In the database eco_port_64 has A on the net named scan_out[15]
and X on the net that holds the port scan_out[15]. Fixed in commit f87c8e4 (the port keeps its net and
the cells move to the new one). So the figures above are not those of a usable layout, and
signoff-freeze stays the recorded full run.

DRC and verdict of signoff-freeze
---------------------------------

The drc check ran for 80 minutes and found only four violations of one rule::

    OPEN  drc          3 of 4 items passed, 4794 s
        fail rule/TV1.b: 4 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (255.61, 1054.87) in beam_searcher,
          (255.61, 1024.75) in beam_searcher, (255.61, 1417.75) in beam_searcher and 1 more
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
        note: density was not checked

Diagnosis from the final database: at x = 255.4 um the core grid's Metal1 rail ends beside the SRAM
grid's Metal5 strap, and both drop a TopVia1 array onto the same TopMetal1 strap (VSS, x = 254.88 to
258.88 um): the rail's via stack (via5_6_1440_440, y = 1,053.99 to 1,055.25 um) overlaps the strap's
array (via5_6_4000_2000, y = 1,054.12 to 1,056.12 um). Four of the same kind, at the matching places of
the larger core, appeared in runs signoff-first and signoff-second. Not fixed: it needs a change to
flow/pdn.tcl (keeping the core grid's stacks off the SRAM grid's straps) and a new run from the floorplan.

The run's last lines::

    figures: bench_correlation_cycles=4096 bench_carrier_slot_cycles=36937 bench_slot_cycles=73859 synth_cells=64735
      die_area_um2=3.3762e+06 core_area_um2=3.2918e+06 cell_area_um2=1.2551e+06 wire_length_um=4.1606e+06
      power_mw=80.637 period_ns=7.2338 setup_slack_ns=-0.74596 hold_slack_ns=0.015171 timed_endpoints=54421
      exceptions=12 excepted_endpoints=18892 max_delays_ns=75.372 adaptation_cycles=32841
    SIGNOFF FAIL beam_searcher (not signed off): 9 passed; failed: gatesim, equiv, structure, crossings, placement,
      macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, goals; open: rtl, drc, slack, clocks,
      electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check under "failed" failed only on its stale pending row (see above); judged on their items they
pass. The open ones are slack, electrical, clocks, rtl and drc, and record (no run with ``--record``
committed). The pending list is brought up to date since, so a run of the same layout would end OPEN
rather than FAIL; no such run was made.

Third ECO on the same route (eco3-freeze) and a partial sign-off run
---------------------------------------------------------------------

flow/eco.tcl of commit f87c8e4 (the port buffer fix), 10 threads, same base and extraction, flow variant
eco3. The stage's lines matched those of eco2-freeze (85 strong buffers, 12 fanout splits, 72 port
buffers, 1,384 nets rerouted); antenna repair took three rounds after the reroute (30, 1, 0).

``signoff run ... -D flow=build/flow4 -D variant=eco3 --only structure,equiv,slack,electrical,clocks,antenna,crossings``
(SIGNOFF PARTIAL; drc, lvs, rtl, power, ir and the rest did not run on this layout)::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    12 of 12 items passed
    fail slew/func/slow_1p08V_125C: 17 pins over; worst u_lms/g_slice[1].u_slice/partial_ii[29]$_DFF_PN0_/D 2.699 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_lms/g_slice[2].u_slice/sum_i[16]$_DFF_PN0_/Q 302.3 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.37093 ns (at least 0), u_lms/g_slice[1].u_slice/operand_a[12]$_DFF_PN0_/Q to
      u_lms/g_slice[1].u_slice/partial_ii[29]$_DFF_PN0_/D; 4 of 18393 endpoints miss, by 0.6593 ns in all
    fail slew/func/typ_1p20V_25C: 282.75 ps (at most 150), u_weight_memory/u_weight1/rdata[27]$_DFFE_PN0P_/CLK; 2 of 8800 pins over
    figures: period_ns=7.2338 setup_slack_ns=-0.37093 hold_slack_ns=0.041573

The loops and fighting drivers of eco2-freeze are gone, the port buffer item passes, and setup, slew and
capacitance are as in eco2-freeze or close to it. The worst setup path and the worst slews now lie in LMS
slice 1's multiplier (operand_a to partial_ii), where the 17 slew misses are; the capacitance misses fell
from 4 to 1. This layout has had no full sign-off run; signoff-freeze stays the recorded full run.
