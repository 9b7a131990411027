# Beam searcher

The beam searcher is the pilot-aided adaptive beam searcher of a TD-SCDMA smart-antenna baseband ASIC.
One instance serves one carrier pair of a six-carrier, eight-antenna cell. It takes the basic midamble of
every antenna from two forwarded-clock fiber lanes, correlates it against the cell's midamble, adapts the
eight antenna weights of each of 16 users by LMS, keeps a leaky power profile of each user's channel taps,
and sends weights and profiles on a 32-bit AXI4-Stream. It is hardened flat in IHP SG13G2 with eight SRAMs,
a 138.24 MHz core, two asynchronous 122.88 MHz lanes, a 50 MHz control port and a 25 MHz scan shift mode.

![Final layout, cells coloured by unit](runs/layout-freeze.png)

The picture above shows the cells of the final layout (run route-freeze after its ECO, drawn by
flow/save_image.py from the final DEF, wires left out): the correlator in blue, the profile unit in green,
the LMS engine in red, the lanes in purple, the streamer in orange and the control logic in dark grey, with
the eight SRAMs in yellow. runs/placement.png shows the first placement.

The specification is in doc/: the plan (architecture, floorplan, clocking and the RTL freeze) and the
interface (ports, registers, packets and number formats). The design review table keeps the review
findings and what covers each. runs/ holds the run table and a record of each run that decided something.

## Status

The design is not signed off. The figures below come from commit 38e6533 (its flow up to routing is that
of commit 5f9e9d4, which ran the route; its ECO stage ran after it) and the runs named beside them; runs/
has a record of each. The last full `signoff run` is
signoff-freeze, on the routed, filled GDS of run route-freeze after its ECO. It ended SIGNOFF FAIL: slack,
electrical, clocks, rtl, drc (four TV1.b) and record failed on their items, and fifteen checks that pass
on their items failed only because that run still read the pending list from before routing. The pending
list holds exactly the six open checks now; no run of the same layout has been made with it.

The RTL is frozen (doc/plan.rst, RTL freeze): rtl/ is unchanged since commit cd6f5d7, and the outline was
set from its cell area: core 2,297.76 x 1,436.40 um, die 2,317.92 x 1,456.56 um, 52% starting
utilization at 1.6:1.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Adaptation cycles (carrier-slot less correlation, 16 users, 4 passes) | at most 34,000 | 32,841 | bench workload |
| Slot cycles (both carriers between midambles) | at most 79,488 | 73,859 | bench workload |
| Correlation cycles | 16,384 / S | 4,096 at S = 4 | bench workload |
| Setup, slow corner, extracted | no negative slack | -0.746 ns on 4 of 18,393 endpoints (TNS -1.372 ns); func and shift | signoff-freeze |
| Hold, every corner, extracted | no negative slack | met | signoff-freeze |
| Cells at synthesis | about 31,000 planned, 62,000 ceiling | 64,735 (61,068 without buffers) at S = 4 | synthesis after synthesis-s8 |
| Macro area | at least 656,000 um2 | 656,124 um2 (eight macros' LEF sizes) | floorplan |
| Utilization | 52% at the start | 52.1% at floorplan, 58% routed | route-freeze |
| Scan chains | at most 500 flops, one clock each | 20 chains, at most 489; every chain of the final netlist flushed at 25 MHz | signoff-own on route-freeze |
| Routing | Metal1 to Metal5, no overflow | 0 overflow at global route, 0 router violations, 0 antenna violations | route-freeze, signoff-freeze |
| Lane capture skew, insertion, D - L spread, slow / fast, extracted | 0.5, 2.7, 0.6 ns | lane 0: 0.048 / 0.025, 0.798 / 0.336, 0.083 / 0.028; lane 1: 0.108 / 0.054, 0.919 / 0.395, 0.150 / 0.058 | signoff-own on route-freeze |
| Core clock insertion and skew, slow / fast, extracted | 2.7, 0.6 ns | 2.423 / 1.116, 0.564 / 0.321 | signoff-own on route-freeze |
| Static IR drop | 3% per rail | VDD 0.07%, VSS 0.11% | signoff-freeze |
| Power on the bench workload (sign-off's power check) | no limit in the locked limits | 80.6 mW | signoff-freeze |
| DRC | clean | 4 TV1.b (TopVia1 spacing, where two power grids' via arrays meet; density not checked) | signoff-freeze |
| LVS | clean | passes | signoff-freeze |

Closed: the specification and review table, the reference model, the RTL of every unit (frozen), the
top-level bench (12 runs pass from random start states, and on the final netlist in sign-off's gatesim),
the correlator unit bench, mutation testing, line and branch coverage of at least 90% (in CI), the mode
constraints and the crossings (sdc, constrained, exceptions and crossings pass on the final layout), the
flow to GDS with scan chains stitched by placement, the clock trees within their budgets with sign-off's
extracted parasitics (own tables), routing without overflow, router or antenna violations, the grid, IR
drop, LVS, equivalence of the final netlist with the synthesized one, and the own checks of `make signoff`.

Open (signoff/pending lists each with its figure): setup at the slow corner by -0.746 ns on 4 endpoints
(an SRAM output path that the ECO made worse by placing its buffer at the SRAM's origin). A second ECO
of the same route with that fixed reached -0.291 ns in a partial sign-off run, but its new port buffers
left three loops in the netlist (run eco2-freeze); the ECO script is fixed since (commit f87c8e4), and a third ECO with it (run eco3-freeze) passes structure,
equiv, antenna and crossings and reaches -0.371 ns on 4 endpoints in LMS slice 1 with hold met, in a
partial sign-off run only (no full run of that layout was made). Also open: 11 slew and 4 capacitance misses and
23 scan ports without their own buffer (electrical); clock-pin slew at the typical corner on 3 pins
(clocks); the rtl check, which finds 3,815 registers whose next state it cannot match to the RTL while the
final netlist is equivalent to the synthesized netlist and passes every bench run; the cause is not
established. One case is confirmed in the final netlist: the synchronizer of each lane FIFO's Gray bit 3
takes write_binary[3], with which synthesis merged write_gray[3]; the two are equal in every state reachable
from reset but not from the random start states of the check's runs. Whether the other registers follow
from such merges was not worked out;
the drc check's four TV1.b (diagnosed in run record route-freeze: the core and SRAM grids put via
arrays on one TopMetal1 strap; the fix needs flow/pdn.tcl and a new run); and the record check, since no
run with `--record` has been committed.

Known weaknesses: the LMS engine spills out of its band through the channel into the correlator band;
some nets of the weight read bus detour east of the macro rows, about 1 mm longer than direct; the lane
clocks are built by the flow's tree builder over flops placed at their pins, not hand-built trunks; the
gated clock subtrees and the lane delays are balanced by the ECO stage after routing, not by the tree
builder; the smaller core at freeze did not shorten the wiring (run route-freeze); five mutants survive
(run record mutants); the control port has 77 core-side flops without reset; the placement timing report
written inside `make place` stopped after its header in two runs (run route-second).

## Own checks beside the command

`make signoff` builds everything from a clean checkout to GDS, runs the ECO stage (`make eco`: sign-off's
extraction of the routed layout, then flow/eco.tcl), runs `signoff run` on the result and then the
project's own checks, each of which is also seen to fail once on a bad input. It has not been run in one
piece from a clean checkout: its stages were run one at a time with the same commands (runs route-freeze
and eco-freeze, and `make signoff-own` on that layout). The own checks are:

- per-lane and core clock tables from sign-off's extracted parasitics at both corners (flow/clock_tables.tcl;
  fails with a lane skew budget of 0 and on a database without a clock tree);
- utilization at the floorplan (flow/check_floorplan.tcl; fails against a 70% target), and the floorplan
  check on a database with one SRAM turned;
- a four-state Icarus simulation of the final netlist in which no output is unknown after reset (fails on
  a netlist whose ctrl_rdata[0] flop has lost its reset);
- the scan shift flush of every chain of the final netlist at 25 MHz (fails on a copy with a broken chain).

Not built as own checks, because the command measures them: the TopMetal2 spacing rule TM2.bR (sign-off's
drc runs the kit's deck with its recommended rules and logs 'Executing rule TM2.bR') and clock-pin slew
(its clocks check). The SDC sets no clock slew limit of its own.

## Tools

The project needs these tools on PATH: the `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog 13, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in $PDK_ROOT.

## Test

    make test

runs what CI runs (.ci/run calls it): the reference model's self-tests, a check that the committed test
cases equal the generator's output, the correlator unit bench at 4, 8 and 12 shifts, `signoff run` of the
lock, design, bench, coverage and mutation checks, the flow through detailed placement with the design and
floorplan checks, `signoff run --early` on the placed database, the floorplan check on a database with one
SRAM turned (where it must fail), the scan shift flush of every chain of the placed netlist and of a copy
with a broken chain (where it must fail), and a four-state Icarus simulation of the synthesized netlist in
which no output may be unknown after reset, and of a copy with one reset cut (where it must fail).

Other targets: `make bench` (the top-level bench alone), `make place` (the flow through detailed placement
with timing report and picture), `make cts`, `make route`, `make gds`, `make eco`, `make signoff` (see
above; several hours on 8 cores, most of it in sign-off's DRC), `make clock-tables CLOCK_DB=...`,
`make scan-flush SCAN_DB=...`, `make four-state`.
