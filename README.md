# Beam searcher

The beam searcher is the pilot-aided adaptive beam searcher of a TD-SCDMA smart-antenna baseband ASIC.
One instance serves one carrier pair of a six-carrier, eight-antenna cell. It takes the basic midamble of
every antenna from two forwarded-clock fiber lanes, correlates it against the cell's midamble, adapts the
eight antenna weights of each of 16 users by LMS, keeps a leaky power profile of each user's channel taps,
and sends weights and profiles on a 32-bit AXI4-Stream. It is hardened flat in IHP SG13G2 with eight SRAMs,
a 138.24 MHz core, two asynchronous 122.88 MHz lanes, a 50 MHz control port and a 25 MHz scan shift mode.

<img src="runs/layout-1.0.png" alt="Final layout, cells coloured by unit" width="480">

The layout of release 1.0 (cells drawn by flow/save_image.py from the final DEF, wires left out): the
correlator in blue, the profile unit in green, the LMS engine in red, the lanes in purple, the streamer in
orange and the control logic in dark grey, with the eight SRAMs in yellow. Release 1.1's ECO adds 316 cells on free
sites of this layout and moves none; runs/eco1-changed-area.png shows the changed area (run eco1).

The specification is in doc/: the plan (architecture, floorplan, clocking and the RTL freeze), the
interface (ports, registers, packets and number formats) and the integration notes for the chip team
(pins, supplies, lane windows, clocks, resets, scan and hand-off views). The design review table keeps the
review findings and what covers each. runs/ holds the run table and a record of each run that decided
something.

## Status

Release 1.1 is commit c6d6a07, and it is signed off. It adds the loss flag in the packet header (header
bit 22, ID[7:0] = 0x02; doc/interface.rst, Loss flag) as a functional ECO on release 1.0's final layout
(doc/plan.rst, Release 1.1; run record eco1). `make signoff FLOW_CORES=12 SIGNOFF_JOBS=12` ran on a clean
checkout of c6d6a07 in one piece (run signoff-1.1-clean, 2 hours 49 minutes): it rebuilt release 1.0 with
every database hash of run signoff-1.0, ran the ECO, and signed off the ECO's layout with
signoff/beam_searcher_eco1.toml: SIGNOFF PASS with 29 checks passed, and every own check passed.
`signoff run signoff/beam_searcher_eco1.toml --release` at c6d6a07 on that layout ended SIGNOFF PASS with
31 checks passed, the lock among them (run record signoff-1.1). The [frozen] check against 1.0's final
database passed: no port, pin, outline, placement or clock tree change but the listed ones, with 316
cells added, 60 removed, none moved or resized, and 674 nets rerouted. The ECO's layout is the same
database as that of the earlier run signoff-1.1 (make signoff at d865adf, in a checkout where 1.0 had
been rebuilt first), and both runs gave the same figures. The commits after c6d6a07 record these runs (the
README of c6d6a07 itself still calls 1.1 unrecorded, since the run came after it), and one changes the
generator of the lane windows table, flow/clock_table_rst.py, which rounded the check's margins a second
time: its summary now prints the check's own figures, and doc/generated/lane_windows.rst was made again
from run signoff-1.1-clean's reports and CSVs (fast setup margins 4.135 and 4.164 ns, as the check printed;
before, 4.136 and 4.163). A later commit, b24c65f, adds to the ECO copy's bench (eco/eco1/bench.patch):
its errors run now moves a loss of alignment across carrier 1's queue cycle and catches an RTL probe that
passed every run of the release's bench (run record queue-cycle, with design, bench, coverage, mutants
and gatesim of the ECO configuration passing at b24c65f). The figures below come from the release's
bench. No RTL, constraint, layout or sign-off configuration changed after c6d6a07.

Release 1.0 is commit 4f5c576, and it is signed off: `make signoff` from a clean checkout ran in one piece
and `signoff run --release` passed (run record signoff-1.0). The RTL, constraints and flow of 1.0 are
unchanged and locked; the ECO's changes are patches in eco/eco1, applied to a copy under build/eco1, and
`make signoff-1.0` still signs off 1.0's configuration on 1.0's layout.

The figures below come from run signoff-1.1-clean (make signoff on a clean checkout of c6d6a07, release
1.1) unless a row names 1.0, and doc/generated/ holds its tables. The outline is the one set at freeze: core 2,297.76 x 1,436.40 um, die
2,317.92 x 1,456.56 um.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Adaptation cycles (carrier-slot less correlation, 16 users, 4 passes) | at most 34,000 | 32,841 | signoff-1.1-clean (bench workload) |
| Slot cycles (both carriers between midambles) | at most 79,488 | 73,859 | signoff-1.1-clean (bench workload) |
| Setup, extracted, func and shift | no negative slack | slow +0.181 ns, typical +1.608, fast +1.981 (func); shift +25.030 | signoff-1.1-clean |
| Hold, extracted, every corner, both modes | no negative slack | +0.050 ns worst (fast corner) | signoff-1.1-clean |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits | met at every corner in both modes | signoff-1.1-clean |
| Clock-pin slew, port-register skew | 150 ps at typical; 0.5 / 0.6 ns | 104.5 ps; 0.159 ns worst | signoff-1.1-clean |
| Lane capture skew, insertion, D - L spread, slow / fast | 0.5, 2.7, 0.6 ns | lane 0: 0.102 / 0.058, 0.828 / 0.355, 0.137 / 0.064; lane 1: 0.064 / 0.036, 0.863 / 0.368, 0.123 / 0.045 | signoff-1.1-clean (own clock tables) |
| Core clock insertion and skew, slow / fast | 2.7, 0.6 ns | insertion 2.574 / 1.176, skew 0.519 / 0.286 | signoff-1.1-clean (own clock tables) |
| Lane windows at the pins, worst margin against the hub's 0.7 to 3.6 ns launch, slow / fast | not negative | setup 3.898 / 4.135 ns, hold 0.611 / 0.632 ns (per bit in doc/integration.rst) | signoff-1.1-clean (own lane windows) |
| Cells at synthesis | 62,000 planned (about 31,000 in the plan), at most 1.5 times that | 65,757; 62,067 logic cells; 8,893 registers (patched netlist) | signoff-1.1-clean |
| Die area | 3,372,000 to 3,380,000 um2 | 3,376,190 um2 | signoff-1.1-clean |
| Utilization | 52% at the start | 52.4% at floorplan (1.0), 58.2% routed | signoff-1.1-clean |
| Scan chains | at most 500 flops, one clock each | 20 chains, at most 499 | signoff-1.1-clean (own scan flush) |
| Routing | Metal1 to Metal5, no overflow | 0 router violations, 0 antenna violations, 3.99 m of wire | signoff-1.1-clean |
| Static IR drop | 3% per rail | VDD 0.069%, VSS 0.115% | signoff-1.1-clean |
| Power on the bench workload | no limit in the locked limits | 78.9 mW (clock 38.4 mW) | signoff-1.1-clean |
| DRC | clean | clean (density rules not run, see below) | signoff-1.1-clean |
| LVS | clean | clean | signoff-1.1-clean |
| Coverage, mutants | 90% lines and branches; 85% / 70% of mutants | 98.9% / 97.8%; 93.3% / 95.0% (patched copy) | signoff-1.1-clean |
| ECO changes against 1.0's final database | ports, pins, outline, placement and clock tree frozen but the listed cells | 316 cells added, 60 removed, 0 moved, 0 resized, 674 nets rerouted | signoff-1.1-clean ([frozen]) |

Closed: the specification and review table, the reference model, the RTL of every unit (frozen), the
top-level bench (on RTL and on the final netlist in sign-off's gatesim), the rtl check against the RTL,
equivalence, structure and crossings, the mode constraints, placement, routing, antennas, the grid and IR
drop, setup and hold at every corner in both modes, electrical limits and port buffers, clock-pin slew and
port skew, the core clock insertion and skew, power, DRC and LVS, the lane budgets at both corners, the
lane windows at the pins, the scan chains (own flush), the hand-off views, and the record
(runs/signoff.csv). For release 1.1: the loss flag in the model, the patched RTL and the bench, with the
directed runs of review findings E1 to E5 (doc/design_review.rst), the ECO on 1.0's layout with its
[frozen] check and goals, and the sign-off of the ECO's layout (runs signoff-1.1 and signoff-1.1-clean).

Open:

- Density: sign-off's drc check runs the kit's density rules only when the configuration asks for them
  (`[decks] density`), and those rules judge a filled layout. The block's GDS carries no metal or active
  fill, since the flow has no fill step, so the density rules were not run on it, and no own density
  check stands in. The chip's fill has to cover the block.
- The streamer is placed in the east column, not beside the result stream pins in the south-east corner.
  Placement regions for it fail in the global placer, which gives the region a negative target density
  (run records route-closure-dev and streamer-placement). Holding its 34 output flops at their pins met
  setup and hold after routing and the ECO rounds, but that layout had one open net and 0.741 ns of core
  clock skew, so it was not taken. The result port paths meet timing where the streamer stands (+2.45 ns on the outputs, +0.50 ns on result_tready, slow corner).
- 1,073 of the LMS engine's 24,290 cells (7% of its cell area) lie south of the SRAM rows in the
  correlator band, and the LMS slices' registers then span up to 0.4 ns of the clock tree each. The core
  skew of 0.519 ns leaves 0.08 ns to the plan's 0.6 ns.

Known weaknesses of release 1.1, found by probes of the RTL that the bench must catch: a skip of carrier 0
that also set carrier 1's flag cannot be seen at the ports, since carrier 0 is sent first and a carrier 0
skip with carrier 1's entry free always follows a carrier 1 skip or drop whose flag is still set; the
clear sweep's own term cannot be told from the enable term, since a clear is accepted only while the
sequencer is disabled; since b24c65f the bench moves a loss of alignment across carrier 1's queue cycle
alone (the errors run, run record queue-cycle), so a fault in carrier 0's entry alone at its queue cycle passes every
bench run, and the sweep depends on today's latency from a lane reset to the loss, within two core cycles
(the run fails, saying so, if its trials no longer fall on both sides). The bench's own reference counts a
lane reset as a loss, which holds for every lane reset that the bench makes. The ECO moved four 1.0 loads
onto its taps (two SCD pins, and the RESET_B and SCE pins of u_sequencer/queue_slot[1]), and its
streamer flops hang on an added leaf buffer 77 um from its upper net (run record eco1).

Known weaknesses of release 1.0: three mutants survive in the current draw (run record mutants), and at a release the two
lane FIFO mutants that the extra bench run catches count as survivors too; the lane clocks are built by
the flow's tree builder over flops placed at their pins, not hand-built trunks; the gated clock subtrees
and the lane delays are balanced by the ECO stage after routing; the ECO's first round saw no setup
violation on the extraction it started from and left one after rerouting, which the second round
repaired, so the rounds are needed; the control port has 77 core-side flops without reset; one scan hop
runs through the channel from the LMS band to a register of u_profile0 (run record route-closure-dev); the
errors run times its two core resets from the ports with latencies taken from the RTL, so a change of
those latencies moves the resets off the correlator pass close without any run failing (run record
mutants).

## Own checks beside the command

`make signoff` builds release 1.0 to GDS with its ECO rounds (`make eco`), then the loss flag ECO on
1.0's final database (`make eco1`, eco/eco1/eco1.mk), runs `signoff run --record` on the ECO's layout
with signoff/beam_searcher_eco1.toml, the project's own checks (each also seen to fail once on a bad
input), the generated tables of doc/integration.rst and the hand-off views (`make handoff`, each view read
back by a tool that consumes it). Each of the two layout stages is redone only when the content of its
inputs changes. `make signoff-1.0` runs 1.0's own configuration on 1.0's layout. The own checks are:

- per-lane and core clock tables from sign-off's extracted parasitics at both corners (flow/clock_tables.tcl;
  fails with a lane skew budget of 0);
- each lane bit's setup and hold time at the pins and its margin against the hub's launch window, one
  corner per session (flow/lane_windows.tcl; fails on a late launch and on a missing SPEF);
- utilization at the floorplan (fails against a 70% target), the floorplan check on a database with
  one SRAM turned, and the utilization of the ECO's routed layout without fillers against the top of the
  plan's band, 60% (flow/eco1/utilization.tcl; fails against 30%);
- a four-state Icarus simulation of the final netlist in which no output is unknown after reset (fails on
  a netlist whose ctrl_rdata[0] flop has lost its reset);
- the scan shift flush of every chain of the final netlist at 25 MHz, with the chain list that the ECO
  extended (fails on a copy with a broken chain).

Not built as own checks, because the command measures them: the TopMetal2 spacing rule TM2.bR (sign-off's
drc runs the kit's deck with its recommended rules) and clock-pin slew (its clocks check).

## Tools

The project needs these tools on PATH: the `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog 13, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in $PDK_ROOT.

## Test

    make test

runs what CI runs (.ci/run calls it, with SIGNOFF_JOBS=14): the reference model's self-tests, a check that the committed test
cases equal the generator's output, the correlator unit bench at 4, 8 and 12 shifts, `signoff run` of the
lock, design, bench, coverage and mutation checks, `signoff run` of the ECO configuration's lock, design
and bench on the patched copy, the flow through detailed placement with the design and
floorplan checks, `signoff run --early` on the placed database, the floorplan check on a database with one
SRAM turned (where it must fail), the scan shift flush of every chain of the placed netlist and of a copy
with a broken chain (where it must fail), and a four-state Icarus simulation of the synthesized netlist in
which no output may be unknown after reset, and of a copy with one reset cut (where it must fail).

Other targets: `make bench` (the top-level bench alone), `make place` (the flow through detailed placement
with timing report and picture), `make cts`, `make route`, `make gds`, `make eco`, `make signoff` (see
above; about three hours on 12 cores, an hour and a half of it in sign-off's DRC), `make handoff`,
`signoff run signoff/beam_searcher.toml --release` (the release bars; its drc leaves out the kit's extra
rules on a block of this size, about 35 minutes on 4 jobs),
`make lane-windows`, `make clock-tables CLOCK_DB=...`, `make scan-flush SCAN_DB=...`, `make four-state`.
