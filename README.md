# Beam searcher

The beam searcher is the pilot-aided adaptive beam searcher of a TD-SCDMA smart-antenna baseband ASIC.
One instance serves one carrier pair of a six-carrier, eight-antenna cell. It takes the basic midamble of
every antenna from two forwarded-clock fiber lanes, correlates it against the cell's midamble, adapts the
eight antenna weights of each of 16 users by LMS, keeps a leaky power profile of each user's channel taps,
and sends weights and profiles on a 32-bit AXI4-Stream. It is hardened flat in IHP SG13G2 with eight SRAMs,
a 138.24 MHz core, two asynchronous 122.88 MHz lanes, a 50 MHz control port and a 25 MHz scan shift mode.

<img src="runs/layout-1.3.png" alt="Final layout of release 1.3, cells coloured by unit" width="480">

Release 1.3's layout (run signoff-1.3; cells drawn by flow/save_image.py from the final DEF, wires left out): the
correlator in blue, the profile unit in green, the LMS engine in red, the lanes in purple, the streamer in
orange, the control logic in dark grey, the spare cells in black and the eight SRAMs in yellow.

| Target | Limit | Measured (run signoff-1.3 unless named) |
| --- | --- | --- |
| Power on the bench workload, typical corner, func | at most 63.0 mW (release 1.2's goal) | 42.9 mW (1.2: 44.7, 1.1: 78.9) |
| Adaptation cycles (carrier-slot less correlation) | at most 34,000 | 32,841 (bench workload) |
| Slot cycles (both carriers between midambles) | at most 79,488 | 73,859 (bench workload) |
| Setup, extracted, func / shift | no negative slack | func slow +0.053 ns, typical +1.640, fast +1.988; shift +25.796 |
| Hold, extracted, every corner, both modes | no negative slack | slow +0.192, typical +0.074, fast +0.008 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner in both modes (electrical 19 of 19) |
| Clock-pin slew, port-register skew | 150 ps at typical; 0.5 / 0.6 ns | 123.4 ps; 0.323 ns (core, slow) |
| Core clock insertion and skew, slow / fast | 2.7, 0.6 ns | insertion 2.558 / 1.144, skew 0.548 / 0.269 (own clock tables) |
| Lane capture skew, insertion, D - L spread, slow / fast | 0.5, 2.7, 0.6 ns | lane 0: 0.027 / 0.024, 0.872 / 0.380, 0.098 / 0.029; lane 1: 0.034 / 0.024, 1.077 / 0.449, 0.078 / 0.028 |
| Lane windows at the pins, worst margin against the hub's 0.7 to 3.6 ns launch, slow / fast | not negative | setup 3.986 / 4.185 ns, hold 0.391 / 0.544 ns (own check on the run's layout and extraction) |
| Clock-domain crossings | every one listed and of its scheme; each bounded by the shorter period | crossings 12 of 12; the bounds are met in sign-off's slack check at every corner |
| Scan chains | at most 500 flops, one clock each | 20 chains: 17 core of 498 or 499 (55 spare flops among them), 207, 207, 81; all 20 flush on the final database (own check) |
| Spare cells | about 60 groups, one per 200 x 200 um of rows | 55 groups of 11 cells (doc/generated/spares.rst) |
| Die area | 3,372,000 to 3,380,000 um2 | 3,376,190 um2 (outline, pins and macros of 1.0; LEF pins not compared in this run, see Status) |
| IR drop, antennas, DRC, LVS | 3% per rail, clean | IR drop 0.10% per rail; 0 antenna faults; DRC clean with the kit's extra rules (density rules not run, no fill); LVS clean |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.0% / 97.9%; 26 of 30 by the top bench alone, 29 of 30 with the extra benches, 19 of 20 in control logic |

The specification is in doc/: the plan (architecture, floorplan, clocking, the RTL freeze and the
releases), the interface (ports, registers, packets and number formats), the integration notes for the
chip team and the design review table. runs/ holds the run table (runs/signoff.csv) and a record of each
run that decided something, with its history.

## Status

Release 1.3 is 1.2's design with five function rules mended (doc/plan.rst, Release 1.3): a word gap
restarts a lane's chip count, a slot mismatch keeps the newer completion, SLOT_CYCLES counts a slot that
waited from its own completion, and the register port makes an access whole or not at all under a control
reset and acknowledges no read that a core reset has begun to clear. Each mend has a test that fails on
1.2's RTL: the bench cases `word_gap` and `lane_skew` (and `lane_stop` under the new rule), the slot cycle
bench, and the register port's reset skew test. ID[7:0] stays 0x02.

`make signoff FLOW_CORES=10 SIGNOFF_JOBS=10` ran on a clean clone of commit 8b46785 through the flow and
its ECO round. Its sign-off command was stopped twice on faults of the configuration, each fixed by a
commit that the flow does not read (1.2's electrical rows in signoff/pending, which this layout no longer
fails, and the names of two crossing sources), and `make -o eco signoff` then ran at faffb3f on the same
layout (run record signoff-1.3). Its sign-off ended SIGNOFF PASS: every check passed, DRC with the kit's extra rules included, so release 1.3 is signed off by the project's sign-off. `signoff run --release` was not run.

The figures in this README come from run signoff-1.3 unless a row says otherwise. The own clock tables,
lane windows, four-state simulation and scan flush in the table were run on the run's final database and
extraction from this checkout, beside the run, and passed; the generated tables of the integration notes
were written from them. The steps of `make signoff` after the sign-off command (its own checks, the power breakdown, the integration tables, the hand-off views and the LEF pin comparison) were still running when the run was stopped, so they are not part of it.

| Release | Commit | What it is | Sign-off |
| --- | --- | --- | --- |
| 1.0 | 4f5c576 | the block | signed off (run record signoff-1.0); rebuilds with `make signoff` from that commit |
| 1.1 | c6d6a07 | the loss flag in the packet header, as an ECO on 1.0's layout | signed off (run record signoff-1.1); rebuilds with `make signoff` from that commit |
| 1.2 | 62bc737 | the same function on a new base layer: register clock gates, a resized clock tree, spare cells, the crossing bound | not signed off: four items open (run record signoff-1.2) |
| 1.3 | 8b46785 | five function mends of 1.2's RTL (word gap, completion pairing, slot cycle count, the register port under each reset), laid out again | signed off, SIGNOFF PASS (run record signoff-1.3); `--release` not run |

Open items and weaknesses:

- `signoff run --release` was not run on release 1.3.
- No hand-off views were written for release 1.3, and its LEF pins were not compared with 1.1's; the steps of `make signoff` that make them were still running when the run was stopped, so they are not part of it. The outline, pins and macro places are 1.0's, from the same floorplan scripts.
- The per-pair crossing slack table of release 1.2 was not made again. The crossings' bounds are timed by
  sign-off's slack check, which passes at every corner.
- Mutants 25 (u_correlator.close_stage without reset) and 90 (u_sequencer.shadow_load without reset)
  survive. The design rules bench catches both on the RTL (make design-rules-fails), but the flattened
  copy that the mutants run keeps no unit names for its bound checks. shadow_load is a pulse that clears
  itself in the first cycle after reset, and its only reader also needs commit_pending, which the reset
  clears, so no test at the ports can see it.
- The reset skew test models pin arrival times of flops only: logic has no delay, no flop goes metastable,
  the register file stand-in sees its reset without skew, and resets are swept around core edges only,
  not around the control clock edges of the acknowledge's crossing.
- The model and the RTL differ by one chip on when a lane aligns after a reset or a word gap: the RTL
  aligns on a slot_start that follows exactly 864 counted chips, the model needs one more. No case sits on
  that boundary.
- A completion stands while its lane is unaligned, so after a lane stops its last completion can pair
  with the other lane's completion of the same slot number a subframe later, as the rules allow (bench
  `lane_stop`); that packet mixes the antennas of two subframes.
- Packets after a word gap in a lane that is already unaligned keep lost = 0, since such a gap is no loss
  event under the loss flag rules (bench `word_gap`).
- `lane_skew` runs for about 15 s, longer than the other cases.
- The slot cycle bench tells slots apart by the carrier order of the sample reads, so it is meant only for
  runs without skipped carrier-slots or core resets.
- Density rules not run; the block carries no fill.
- Weaknesses kept from 1.1: a skip of carrier 0 that set carrier 1's flag is not visible at the ports,
  the clear term can't be told from the enable term, carrier 0's queue cycle is not swept, and the bench
  reference counts a lane reset as a loss.
- The lockstep check covers the states of the 16 bench runs, not every input sequence, and neither scan
  nor shift mode.
- In doc/plan.rst the Units table has a unit name wider than its column, which docutils reports as a
  malformed table.

## Tools

The project needs these tools on PATH: the `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog 13, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in $PDK_ROOT.

## Test

    make test

runs what CI runs (.ci/run calls it). Two groups run side by side. The function group runs the reference
model's self-tests, a check that the committed cases equal the generator's output, the correlator unit
bench, `signoff run` of the lock, design, bench, coverage and mutation checks (the extra benches of the
configuration included), the lockstep comparison of the RTL with release 1.1's RTL carrying the same
function mends (make lockstep, and make lockstep-fails on a gate with a wrong enable), the register port's
reset skew test on a generic-cell netlist with each flop's reset and data pins delayed on their own (make
control-skew, and make control-skew-fails on release 1.2's port), and the slot cycle bench at 4 and 12
correlator shifts (make slot-cycles). The layout group runs the flow through detailed placement with the
design and floorplan checks, `signoff run --early` on the placed database, the floorplan check on a
placement with one SRAM turned and on one without the spare cells (both must fail), the scan shift flush of
every chain of the placed netlist and of a copy with a broken chain (which must fail), and the four-state
simulation of the synthesized netlist and of a copy with one reset cut (which must fail).

`make signoff` builds the block from RTL to GDS, runs the ECO rounds (`make eco`), `signoff run --record`
on the result, the own checks beside it (clock tables and lane windows from sign-off's parasitics,
utilization, the floorplan and spare checks, the design rules and slot cycle benches on faulty copies, the
four-state simulation and the scan flush of the final netlist, each also seen to fail once), the power
breakdown of sign-off's power table, the generated tables of the integration notes, the hand-off views and
the comparison of their LEF pins with release 1.1's. The command measures the TopMetal2 spacing rule and
clock-pin slew itself, so no own check stands in for those.

Other targets: `make bench`, `make place`, `make cts`, `make route`, `make gds`, `make eco`, `make handoff`,
`make power-estimate` (power at the tree stage), `make power-breakdown`, `make compare-views VIEWS_OLD=...`,
`make clock-tables CLOCK_DB=...`, `make lane-windows`, `make scan-flush SCAN_DB=...`, `make four-state`,
`make control-skew`, `make slot-cycles`, and `signoff run signoff/beam_searcher.toml --release` (the
release bars).
