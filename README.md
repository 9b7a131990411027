# Beam searcher

The beam searcher is the pilot-aided adaptive beam searcher of a TD-SCDMA smart-antenna baseband ASIC.
One instance serves one carrier pair of a six-carrier, eight-antenna cell. It takes the basic midamble of
every antenna from two forwarded-clock fiber lanes, correlates it against the cell's midamble, adapts the
eight antenna weights of each of 16 users by LMS, keeps a leaky power profile of each user's channel taps,
and sends weights and profiles on a 32-bit AXI4-Stream. It is hardened flat in IHP SG13G2 with eight SRAMs,
a 138.24 MHz core, two asynchronous 122.88 MHz lanes, a 50 MHz control port and a 25 MHz scan shift mode.

![Placement, cells coloured by unit](runs/placement.png)

The placement above (run placement-s4-repaired) shows the correlator in blue, the profile unit in green,
the LMS engine in red, the lanes in purple, the streamer in orange and the control logic in dark grey, with
the eight SRAMs in yellow.

The specification is in doc/: the plan (architecture, floorplan and clocking) and the interface (ports,
registers, packets and number formats). The design review table keeps the review findings and what covers
each. runs/ holds the run table and a record of each run that decided something.

## Status

The figures below come from commits cd6f5d7 and 0a78449 and the runs named beside them (runs/ has a
record of each). The design is not signed off. It has been placed, given a first stock clock tree and
routed globally without overflow; detailed routing converged with no router violations, but the route
stage's antenna check did not finish, so no routed database, GDS or full `signoff run` exists yet.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Adaptation cycles (carrier-slot less correlation, 16 users, 4 passes) | at most 34,000 | 32,841 | bench workload |
| Slot cycles (both carriers between midambles) | at most 79,488 | 73,859 | bench workload |
| Correlation cycles | 16,384 / S | 4,096 at S = 4 | bench workload |
| Core clock, slow corner, placed (estimated wires, ideal clock) | 7.2338 ns, WNS within -0.36 ns | WNS -0.064 ns, TNS -0.56 ns | placement-s4-repaired |
| Lane and control clocks, placed | 8.138 ns, 20 ns | met | placement-s4-repaired |
| Cells at synthesis | about 31,000 planned, 62,000 ceiling | 64,735 (61,068 without buffers) at S = 4 | synthesis after synthesis-s8 |
| Macro area | at least 656,000 um2 | 656,124 um2 (eight macros' LEF sizes) | floorplan |
| Utilization | 52% at the start | 45% at floorplan, 46.3% placed (core sized from the S = 8 netlist) | placement-s4-repaired |
| Scan chains | at most 500 flops, one clock each | 20 chains, at most 489 | placement-s4-repaired |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5; no overflow at global route; detailed route 0 router violations | global-route-first, route-first |
| Lane capture skew, insertion, data-to-clock spread (slow, estimated wires) | 0.5, 2.7, 0.6 ns | lane 0: 0.03, 0.96, 0.59; lane 1: 0.36, 1.70, 0.96 (fails) | clock-tables-cts-first |
| Core clock insertion and skew (slow, estimated wires) | 2.7, 0.6 ns | 2.97, 0.62 (both fail; SRAMs clocked last) | clock-tables-cts-first |
| Setup and hold at slow and fast corners, extracted | no negative slack | not run | none |
| Static IR drop | 3% per rail | not run | none |
| DRC and LVS | clean | not run | none |

Closed: the specification and review table, the reference model, the RTL of every unit, the top-level
bench (12 runs pass from random start states) and the correlator unit bench, mutation testing (27 of 30
and 18 of 20 caught), line and branch coverage of at least 90%, the mode constraints (`signoff run
--early` passes sdc, constrained and exceptions), and placement on the banded floorplan within 5% of the
core period.

Open: the cell count is about twice the plan's estimate; a clock tree that meets its budgets (the first
stock tree clocks the SRAMs last, at 2.97 ns, and lane 1's bits spread by 0.96 ns); a route stage that
completes (its antenna check did not end) and the GDS; the full sign-off run and the project's
own checks that need a layout (per-lane table, core clock table, TopMetal2 spacing); the scan flush and
the four-state simulation pass, but not yet on a final netlist; the RTL is not frozen. signoff/pending lists each open item.

Known weaknesses: the streamer is placed mid-way up the east side rather than beside the stream pins, and
the LMS band spreads into the east column. Five mutants survive (run record mutants): an SRAM enable stuck at
1 that only adds idle reads, three registers whose reset no output depends on, and a lane FIFO full flag
whose overwritten words arrive while the lane is already unaligned.

## Tools

The project needs these tools on PATH: the `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in $PDK_ROOT.

## Test

    make test

runs what CI runs (.ci/run calls it): the reference model's self-tests, a check that the committed test
cases equal the generator's output, the correlator unit bench at 4, 8 and 12 shifts, `signoff run` of the
lock, design, bench, coverage and mutation checks, the flow through detailed placement with the design and
floorplan checks, `signoff run --early` on the placed database, the floorplan check on a database with one
SRAM turned (where it must fail), the scan shift flush of every chain of the placed netlist and of a copy
with a broken chain (where it must fail), and a four-state Icarus simulation of the synthesized netlist in
which no output may be unknown after reset.

Other targets: `make bench` (the top-level bench alone), `make place` (the flow through detailed placement
with timing report and picture), `make cts`, `make scan-flush SCAN_DB=...`, `make four-state`.
