# Beam searcher

The beam searcher is the pilot-aided adaptive beam searcher of a TD-SCDMA smart-antenna baseband ASIC.
One instance serves one carrier pair of a six-carrier, eight-antenna cell: it takes the basic midamble of
every antenna from two forwarded-clock fiber lanes, correlates it against the cell's midamble, adapts each
of 16 users' eight antenna weights by LMS, keeps a leaky power profile of each user's channel taps, and
sends weights and profiles on a 32-bit AXI4-Stream. It is hardened flat in IHP SG13G2 with eight SRAMs, a
138.24 MHz core, two asynchronous 122.88 MHz lanes, a 50 MHz control port and a 25 MHz scan shift mode.

The specification is doc/plan.rst (architecture, floorplan and clocking) with doc/interface.rst (ports,
registers, packets and number formats). doc/design_review.rst keeps the review findings and what covers
each.

## Status

Work in progress: no layout exists yet.

## Tools

The project needs these tools on PATH: the `signoff` command (the project's sign-off; only its verdict
SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts ($FLOW_HOME), Yosys with read_slang,
Verilator, Python 3.11 and GNU make, with the IHP SG13G2 kit in $PDK_ROOT.

## Test

    make test

runs what CI runs (.ci/run calls it): the reference model's self-tests, a check that the committed test
cases equal the generator's output, the correlator unit bench at three shift counts, `signoff run` of the
lock, design, bench and mutant checks, the flow through global placement with its checks, `signoff run
--early` on the placed database and the floorplan check.
