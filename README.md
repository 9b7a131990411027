# Beam searcher

The beam searcher is the pilot-aided adaptive beam searcher of a TD-SCDMA smart-antenna baseband ASIC.
One instance serves one carrier pair of a six-carrier, eight-antenna cell. It takes the basic midamble of
every antenna from two forwarded-clock fiber lanes, correlates it against the cell's midamble, adapts the
eight antenna weights of each of 16 users by LMS, keeps a leaky power profile of each user's channel taps,
and sends weights and profiles on a 32-bit AXI4-Stream. It is hardened flat in IHP SG13G2 with eight SRAMs,
a 138.24 MHz core, two asynchronous 122.88 MHz lanes, a 50 MHz control port and a 25 MHz scan shift mode.

<img src="runs/layout-1.2.png" alt="Final layout of release 1.2, cells coloured by unit" width="480">

Release 1.2's layout (run signoff-1.2; cells drawn by flow/save_image.py from the final DEF, wires left out): the
correlator in blue, the profile unit in green, the LMS engine in red, the lanes in purple, the streamer in
orange, the control logic in dark grey, the spare cells in black and the eight SRAMs in yellow.

| Target | Limit | Measured (run signoff-1.2 unless named) |
| --- | --- | --- |
| Power on the bench workload, typical corner, func | at most 63.0 mW (release 1.2's goal) | 44.7 mW (1.1: 78.9 mW); clock tree 18.3, register clock pins 11.9 |
| Adaptation cycles (carrier-slot less correlation) | at most 34,000 | 32,841 (bench workload) |
| Slot cycles (both carriers between midambles) | at most 79,488 | 73,859 (bench workload) |
| Setup, extracted, func / shift | no negative slack | func slow +0.108 ns, typical +1.653, fast +1.991; shift +25.089 |
| Hold, extracted, every corner, both modes | no negative slack | slow +0.184, typical +0.108, fast +0.048 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | **two SRAM pins over at the slow corner** (A_BM[31] slew 0.602 ns against 0.595, A_DOUT[55] 64.35 fF against 64), pending |
| Clock-pin slew, port-register skew | 150 ps at typical; 0.5 / 0.6 ns | 125.0 ps; 0.416 ns (core, slow) |
| Core clock insertion and skew, slow / fast | 2.7, 0.6 ns | **insertion 2.849** / 1.287, **skew 0.662** / 0.332, pending (own clock tables) |
| Lane capture skew, insertion, D - L spread, slow / fast | 0.5, 2.7, 0.6 ns | lane 0: 0.026 / 0.014, 1.000 / 0.425, 0.114 / 0.032; lane 1: 0.031 / 0.021, 1.087 / 0.454, 0.087 / 0.029 |
| Crossings, worst register-to-register slack against the 7.2338 ns bound (slow; own OpenSTA session on the run's database and extraction) | not negative | lane 0 / lane 1 to core +4.890 / +5.127, core to lane 0 / lane 1 +6.065 / +6.289, control to core +6.208, core to control +6.236 ns |
| Lane windows at the pins, worst margin against the hub's 0.7 to 3.6 ns launch, slow / fast | not negative | setup 4.078 / 4.228 ns, hold 0.372 / 0.537 ns (own check with the script of c88d615, on the run's layout) |
| Scan chains | at most 500 flops, one clock each | 20 chains: 17 core of 497 (55 spare flops among them), 207, 207, 79; all 20 flush on the final database (own check, c3abd1a) |
| Spare cells | about 60 groups, one per 200 x 200 um of rows | 55 groups of 11 cells (doc/generated/spares.rst) |
| Die area | 3,372,000 to 3,380,000 um2 | 3,376,190 um2 (outline, pins and macros of 1.0; LEF pins equal 1.1's) |
| IR drop, antennas, DRC, LVS | 3% per rail, clean | IR drop 0.066% per rail; 0 antenna faults; DRC clean with the kit's extra rules (density rules not run, no fill); LVS clean |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.0% / 97.9%; 27 of 30 by the top bench alone, 29 of 30 with the extra bench, 20 of 20 in control logic |

The specification is in doc/: the plan (architecture, floorplan, clocking, the RTL freeze and the three
releases), the interface (ports, registers, packets and number formats), the integration notes for the
chip team and the design review table. runs/ holds the run table (runs/signoff.csv) and a record of each
run that decided something, with its history.

## Status

Release 1.2 is not signed off. `make signoff FLOW_CORES=12 SIGNOFF_JOBS=12` ran in one piece on a clean
checkout of commit 62bc737 (run signoff-1.2, run record signoff-1.2). Sign-off ended SIGNOFF FAIL with 27
checks passed and electrical failed on two SRAM pins, and the own clock tables failed on the core clock's
insertion and skew at the slow corner. Those items stand in signoff/pending with their figures and
causes, as does the own four-state check of the final netlist, in which scan_out[11] is unknown in the one
sample taken before the first clock edge. Everything else of release 1.2 is met: the function is 1.1's (the locked bench and its cases pass
on RTL and netlists, and make lockstep finds every 1.1 register equal in every cycle), the power is
44.7 mW against the goal of 63.0, and timing, IR drop, antennas, DRC and LVS pass. Three own checks stopped
on the new netlist in that run for reasons of their own (the four-state check's faulty copy matched no
flop, the lane windows expected one lane clock root, and the final scan flush looked for its chain list in
the wrong folder). They were fixed at c88d615 and c3abd1a, and the lane windows and the flush of all 20
chains pass on the run's layout. The figures in this README come from run signoff-1.2 unless a row says
otherwise, and the commits after 62bc737 change documents, records, the picture's colours, a view comparison target
and those three checks, none of which the layout depends on.

| Release | Commit | What it is | Sign-off |
| --- | --- | --- | --- |
| 1.0 | 4f5c576 | the block | signed off (run record signoff-1.0); rebuilds with `make signoff` from that commit |
| 1.1 | c6d6a07 | the loss flag in the packet header, as an ECO on 1.0's layout | signed off (run record signoff-1.1); rebuilds with `make signoff` from that commit |
| 1.2 | 62bc737 | the same function on a new base layer: register clock gates, a resized clock tree, spare cells, the crossing bound | not signed off: four items open (run record signoff-1.2) |

Open items:

- Electrical: u_sample_buffer/u_sample1/u_macro/A_BM[31] slew 0.6017 ns against 0.5952, and A_DOUT[55]
  64.35 fF against 64, at the slow corner in both modes. The ECO rounds stop once no slack misses.
- Core clock at the slow corner: insertion 2.849 ns against 2.7, skew 0.662 ns against 0.6. The gate
  padding of the tree stage came out long once extracted, and the register tree that the gates left
  spans about 0.6 ns by itself. A third ECO round that took padding away was tried and not kept (run
  record signoff-1.2).
- Four-state simulation of the final netlist: scan_out[11] unknown at 1.000 ns, before the first clock
  edge (chain 11 ends on a gated LMS slice register with a reset); every later sample known. Cause not
  found.
- Mutant 24 (u_correlator.close_stage without reset) survives: the flattened copy that the mutants run
  keeps no unit names for the extra bench's bound checks.
- Density rules not run; the block carries no fill.
- Weaknesses kept from 1.1: a skip of carrier 0 that set carrier 1's flag is not visible at the ports,
  the clear term can't be told from the enable term, carrier 0's queue cycle is not swept, and the bench
  reference counts a lane reset as a loss.
- The lockstep check covers the states of the 13 bench runs, not every input sequence, and neither scan
  nor shift mode.

## Tools

The project needs these tools on PATH: the `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Icarus Verilog 13, KLayout, Python 3.11 and GNU make, with the IHP SG13G2 kit in $PDK_ROOT.

## Test

    make test

runs what CI runs (.ci/run calls it). Two groups run side by side. The function group runs the reference
model's self-tests, a check that the committed cases equal the generator's output, the correlator unit
bench, `signoff run` of the lock, design, bench, coverage and mutation checks, and the lockstep comparison
of the RTL with release 1.1's (make lockstep, and make lockstep-fails on a gate with a wrong enable). The
layout group runs the flow through detailed placement with the design and floorplan checks, `signoff run
--early` on the placed database, the floorplan check on a placement with one SRAM turned and on one
without the spare cells (both must fail), the scan shift flush of every chain of the placed netlist and of
a copy with a broken chain (which must fail), and the four-state simulation of the synthesized netlist and
of a copy with one reset cut (which must fail).

`make signoff` builds the block from RTL to GDS, runs the ECO rounds (`make eco`), `signoff run --record`
on the result, the own checks beside it (clock tables and lane windows from sign-off's parasitics,
utilization, the floorplan and spare checks, the design rules of the extra bench on faulty copies, the
four-state simulation and the scan flush of the final netlist, each also seen to fail once), the power
breakdown of sign-off's power table, the generated tables of the integration notes, the hand-off views and
the comparison of their LEF pins with release 1.1's. The command measures the TopMetal2 spacing rule and
clock-pin slew itself, so no own check stands in for those.

Other targets: `make bench`, `make place`, `make cts`, `make route`, `make gds`, `make eco`, `make handoff`,
`make power-estimate` (power at the tree stage), `make power-breakdown`, `make compare-views VIEWS_OLD=...`,
`make clock-tables CLOCK_DB=...`, `make lane-windows`, `make scan-flush SCAN_DB=...`, `make four-state`,
and `signoff run signoff/beam_searcher.toml --release` (the release bars).
