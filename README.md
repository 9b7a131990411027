# Beam searcher

The beam searcher is the pilot-aided adaptive beam searcher of a TD-SCDMA smart-antenna baseband ASIC.
One instance serves one carrier pair of a six-carrier, eight-antenna cell. It takes the basic midamble of
every antenna from two forwarded-clock fiber lanes, correlates it against the cell's midamble, adapts the
eight antenna weights of each of 16 users by LMS, keeps a leaky power profile of each user's channel taps,
and sends weights and profiles on a 32-bit AXI4-Stream. It is hardened flat in IHP SG13G2 with eight SRAMs,
a 138.24 MHz core, two asynchronous 122.88 MHz lanes, a 50 MHz control port and a 25 MHz scan shift mode.

<img src="runs/layout-1.4b.png" alt="Final layout of release 1.4, cells coloured by unit" width="480">

Release 1.4's layout (run signoff-1.4b; cells drawn by flow/save_image.py from the final DEF, wires left out): the
correlator in blue, the profile unit in green, the LMS engine in red, the lanes in purple, the streamer in
orange, the control logic in dark grey, the spare cells in black and the eight SRAMs in yellow.

| Target | Limit | Measured (run signoff-1.4b, commit a8b2b50, unless named) |
| --- | --- | --- |
| Power on the bench workload, typical corner, func | at most 63.0 mW (release 1.2's goal) | 41.3 mW (1.3: 42.9, 1.1: 78.9) |
| Adaptation cycles (carrier-slot less correlation) | at most 34,000 | 32,841 (bench workload) |
| Slot cycles (both carriers between midambles) | at most 79,488 | 73,859 (bench workload) |
| Setup, extracted, func / shift | no negative slack | func slow +0.290 ns, typical +1.711, fast +1.991; shift +25.993 |
| Hold, extracted, every corner, both modes | no negative slack | slow +0.109, typical +0.071, fast +0.010 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | every pin met (electrical 19 of 19); worst slew 0.569 ns against 0.5952 at an SRAM data pin, slow |
| Clock-pin slew, port-register skew | 150 ps at typical; 0.5 / 0.6 ns | 107.0 ps; 0.229 ns (core, slow) |
| Core clock insertion and skew, slow / fast | 2.7, 0.6 ns | insertion 2.516 / 1.125; **skew 0.631 / 0.283, open** (own clock tables in the run) |
| Lane capture skew, insertion, D - L spread, slow / fast | 0.5, 2.7, 0.6 ns | lane 0: 0.041 / 0.027, 1.052 / 0.448, 0.090 / 0.030; lane 1: 0.061 / 0.038, 0.986 / 0.428, 0.220 / 0.073 (same tables) |
| Lane windows at the pins, worst margin against the hub's 0.7 to 3.6 ns launch, slow / fast | not negative | setup 3.498 / 3.992 ns, hold 0.424 / 0.550 ns (own check in the run) |
| Clock-domain crossings | every one listed and of its scheme; each bounded by the shorter period | crossings 12 of 12; the bounds are met in sign-off's slack check at every corner |
| Scan chains | at most 500 flops, one clock each | 20 chains: 17 core of 498 or 499 (55 spare flops among them), 207, 207, 81; all 20 flush on the final database (own check in the run) |
| Spare cells | about 60 groups, one per 200 x 200 um of rows | 55 groups of 11 cells (doc/generated/spares.rst) |
| Die area | 3,372,000 to 3,380,000 um2 | 3,376,190 um2; the hand-off LEF's 204 pins equal release 1.1's (make lef-pins in the run) |
| IR drop, antennas, DRC, LVS | 3% per rail, clean | IR drop 0.10% on VSS, 0.08% on VDD; 0 antenna faults; DRC clean with the kit's extra rules (density rules not run, no fill); LVS clean |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.0% / 97.9%; 29 of 30 and 19 of 20 |

The specification is in doc/: the plan (architecture, floorplan, clocking, the RTL freeze and the
releases), the interface (ports, registers, packets and number formats), the integration notes for the
chip team and the design review table. runs/ holds the run table (runs/signoff.csv) and a record of each
run that decided something, with its history.

## Status

Release 1.4 is 1.3's design with two more function rules mended (doc/plan.rst, Release 1.4): a lane's
waiting completion is withdrawn as soon as the lane is unaligned, so no slot runs on the midambles of two
subframes, and a slot takes both loss flags as it starts, so an event while it runs marks the packets of
the slots after it. Each mend has bench cases that fail on 1.3's RTL (`stale_gap`, `stale_reset` and
`stale_error` for the first, `outage_loss` for the second), with `lane_stop` and `word_gap` regenerated
under the new rules. The locked bench checks the new loss flag rule, and its errors run fails on 1.3's
RTL. ID[7:0] stays 0x02.

Release 1.4 is not signed off. `make signoff FLOW_CORES=11 SIGNOFF_JOBS=11` ran from a clean clone of
commit a8b2b50 in one piece, through the flow, one ECO round, the sign-off command, the own checks, the
power breakdown, the integration tables, the hand-off views and the LEF pin comparison (run signoff-1.4b,
run record signoff-1.4). Its sign-off command ended SIGNOFF PASS with 28 checks passed, and every own
check passed except the clock tables: the core clock's skew is 0.631 ns at the slow corner against the
plan's 0.6 ns, so `make signoff` ended with an error. `signoff run --release` at the same commit, on the
run's layout, ended SIGNOFF PASS with 30 checks; its bars do not read the own clock tables. The earlier
run's misses (one setup path and three SRAM pin slews from weak buffers of its ECO, core insertion 2.808
ns) are mended in the flow and pass in this run.

The figures in this README come from run signoff-1.4b (commit a8b2b50) unless a row says otherwise. Since
then, commit 025ae9f changed the ECO's gate balancing for the skew miss; it was tried on that run's routed
base (skew 0.530 ns, insertion 2.526 ns, no timing or electrical miss), but no release run has used it.

| Release | Commit | What it is | Sign-off |
| --- | --- | --- | --- |
| 1.0 | 4f5c576 | the block | signed off (run record signoff-1.0); rebuilds with `make signoff` from that commit |
| 1.1 | c6d6a07 | the loss flag in the packet header, as an ECO on 1.0's layout | signed off (run record signoff-1.1); rebuilds with `make signoff` from that commit |
| 1.2 | 62bc737 | the same function on a new base layer: register clock gates, a resized clock tree, spare cells, the crossing bound | not signed off: four items open (run record signoff-1.2) |
| 1.3 | 8b46785 | five function mends of 1.2's RTL (word gap, completion pairing, slot cycle count, the register port under each reset), laid out again | SIGNOFF PASS, but not from one run in one piece, and without hand-off views (run record signoff-1.3) |
| 1.4 | a8b2b50 | completion lifetime and loss flag timing mended, laid out again | not signed off: SIGNOFF PASS, but the core clock's skew is over its limit (run record signoff-1.4; the first run, of d8f2391, ended SIGNOFF FAIL) |

The loss flag ECO of release 1.1 (its patches and flow/eco1 scripts) runs at commit c6d6a07, and the
streamer placement patches in runs/streamer-placement apply to 4f5c576. Neither is part of the build or CI.

Open items and weaknesses:

- Release 1.4 is not signed off: the core clock's skew is 0.631 ns at the slow corner against 0.6 ns. u_lms
  slice 1's gated subtree spreads over 0.41 ns by itself, and the ECO's gate balancing gave it no buffer,
  since one would have taken its last register 1 ps past the latest core register (signoff/pending). The
  change of 025ae9f lets the ECO go 0.1 ns past that; it needs a release run of its own.
- The tree stage's removal of the tree builder's delay buffers matches only names at the top of the
  hierarchy: 25 delaybuf cells with a module prefix stayed on run signoff-1.4's layout (4 of them ahead of
  u_register_file/u_slot_cycles_gate). Left as it is; gate balancing takes their branches as they come.
- ECO round 1 leaves a few hold misses of 5 to 20 ps at the fast corner on some layouts (signoff-1.4's
  routed base gave -0.005 ns on 3 scan endpoints in a trial), which the next round repairs; the rounds
  stop after four, and sign-off then judges what the last round left.
- In the RTL, a completion that arrives in the two cycles after its lane loses alignment stands for one
  cycle, in which a slot can take it; the model withdraws it at once. That midamble is whole and of the
  current subframe, and no case sits on that cycle.
- Mutants 25 (u_correlator.close_stage without reset) and 90 (u_sequencer.shadow_load without reset)
  survive in 1.4's draw, as in 1.3's; no better test was written for this release. The design rules bench
  catches both on the RTL (make design-rules-fails), but the flattened copy that the mutants run keeps no
  unit names for its bound checks. shadow_load is a pulse that clears itself in the first cycle after
  reset, and its only reader also needs commit_pending, which the reset clears, so no test at the ports
  can see it.
- The reset skew test models pin arrival times of flops only: logic has no delay, no flop goes metastable,
  the register file stand-in sees its reset without skew, and resets are swept around core edges only,
  not around the control clock edges of the acknowledge's crossing.
- The model and the RTL differ by one chip on when a lane aligns after a reset or a word gap: the RTL
  aligns on a slot_start that follows exactly 864 counted chips, the model needs one more. No case sits on
  that boundary.
- The cases `stale_gap`, `stale_reset` and `stale_error` run at 8 lane cycles a word and take about 13 s
  each, `outage_loss` about 11 s and `lane_skew` about 12 s, longer than the other cases.
- The slot cycle bench tells slots apart by the carrier order of the sample reads, so it is meant only for
  runs without skipped carrier-slots or core resets.
- Density rules not run; the block carries no fill.
- No test places a loss event in the exact cycle of a slot start, which the rule gives to the later slots;
  the locked bench lets an event within a few cycles of the slot start go either way.
- Carrier 0's queue cycle is not swept by the errors run, only carrier 1's.
- Weaknesses kept from 1.1: a skip of carrier 0 that set carrier 1's flag is not visible at the ports,
  the clear term can't be told from the enable term, and the bench reference counts a lane reset as a
  loss.
- The lockstep check covers the states of the 20 bench runs, not every input sequence, and neither scan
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
function mends (make lockstep, in which every run must pass the bench and match its registers, and make
lockstep-fails on a gate with a wrong enable and on a renamed loss flag), the register port's
reset skew test on a generic-cell netlist with each flop's reset and data pins delayed on their own (make
control-skew, and make control-skew-fails on release 1.2's port), and the slot cycle bench at 4 and 12
correlator shifts (make slot-cycles). The layout group runs the flow through detailed placement with the
design and floorplan checks, `signoff run --early` on the placed database, the floorplan check on a
placement with one SRAM turned and on one without the spare cells (both must fail), the scan shift flush of
every chain of the placed netlist and of a copy with a broken chain (which must fail), and the four-state
simulation of the synthesized netlist and of a copy with one reset cut (which must fail).

`make signoff` builds the block from RTL to GDS, runs the ECO rounds (`make eco`: each round repairs on the
sign-off command's extraction of the layout before it and is extracted and checked again, until a round
misses no slack, electrical or clock item, at most four rounds), `signoff run --record`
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
