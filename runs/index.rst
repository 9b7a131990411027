Runs
====

Each run that decided something has a record beside this table. Timing is setup at the slow corner
(1.08 V, 125 C) with 5% derate and the SDC's uncertainty, on estimated wire parasitics until the design is
routed. Area is standard-cell area without fill. Runs are named by the stage they reached.

======================== ======== ============= ============ ============= ========== ========= ============ ===========================
Run                      Commit   Stage reached WNS core ns  TNS core ns   Hold ns    Overflow  DRC count    Cell area mm2
======================== ======== ============= ============ ============= ========== ========= ============ ===========================
synthesis-s8             0dbcf35  synthesis     not timed    not timed     not timed  none      none         1.222 (80,891 cells)
placement-s4             6b1cb1c  placement     -5.957       -2,189.8      not timed  not run   not run      1.117 (46.2% utilization)
placement-s4-repaired    cd6f5d7  placement     -0.064       -0.561        not timed  not run   not run      1.120 (46.3% utilization)
global-route-probe       cd6f5d7  global route  not timed    not timed     not timed  0         not run      1.120
cts-first                0a78449  clock tree    +0.002       0.0           +0.050     not run   not run      see record
global-route-first       0a78449  global route  +0.004       0.0           -0.140     0         not run      see record
route-first              0a78449  detailed rt.  not timed    not timed     -0.140     0         0 (router)   see record
signoff-first            0a78449  sign-off      -2.346       -115.4        -0.291     0         see record   1.253 (routed, 50%)
route-second             34b24d2  detailed rt.  -1.527 (1)   -51.4 (1)     -0.092 (1) 0         0 (router)   1.257 (routed, 50%)
signoff-second           34b24d2  sign-off      -0.420       -2.548        met        0         see record   see record
route-freeze             5f9e9d4  detailed rt.  -1.309 (1)   -72.3 (1)     +0.001 (1) 0         0 (router)   1.252 (routed, 58%)
eco-freeze               38e6533  ECO           +0.035 (2)   0.0 (2)       +0.053 (2) 0         0 (router)   see record
signoff-freeze           38e6533  sign-off      -0.746       -1.372        met        0         4 (TV1.b)    see record
eco2-freeze              2ddf6c9  ECO, partial  -0.291       -0.532        +0.035     0         not run      invalid (3)
eco3-freeze              f87c8e4  ECO, partial  -0.371       -0.659        +0.042     0         not run      see record
route-closure-dev        d18c1b2  detailed rt.  +0.195 (1)   0.0 (1)       -0.256 (1) 0         0 (router)   see record
signoff-closure          9c5a096  sign-off      -0.229       -3.783        +0.054     0         0            1.278 (routed, 58.8%)
signoff-1.0              4f5c576  sign-off (4)  +0.181       0.0           +0.050     0         0            1.255 (routed, 58.1%)
streamer-placement       4f5c576  ECO (5)       +0.131       0.0           +0.030     0         not run      see record
eco1                     d865adf  ECO (6)       +0.181       0.0           +0.050     not run   0 (router)   1.258 (routed, 58.2%)
signoff-1.1              d865adf  sign-off (7)  +0.181       0.0           +0.050     not run   0            1.258 (routed, 58.2%)
signoff-1.1-clean        c6d6a07  sign-off (8)  +0.181       0.0           +0.050     not run   0            1.258 (routed, 58.2%)
signoff-1.2              62bc737  sign-off (9)  +0.108       0.0           +0.048     0         0            1.189 (routed)
signoff-1.3              8b46785  sign-off (10) +0.053       0.0           +0.008     0         0            1.186 (routed)
signoff-1.4              d8f2391  sign-off (11) -0.096       -0.096        +0.016     0         0            1.186 (routed)
signoff-1.4b             a8b2b50  sign-off (12) +0.290       0.0           +0.010     0         0            1.180 (routed)
======================== ======== ============= ============ ============= ========== ========= ============ ===========================

(1) With the parasitics that sign-off extracted from the routed layout, read by the ECO stage before it
changed anything. Global route figures are in the records.
(2) The ECO stage's own reckoning, with the nets it changed timed without wires; sign-off's figure for the
same layout is the next row.
(3) The ECO's port buffers left nets named like ports, and the written netlist had three loops and three
nets with fighting drivers (see the record); the figures of this row do not stand for a usable layout.
(4) Release 1.0: make signoff from a clean checkout of 4f5c576 in one piece (run signoff-1.0-clean), and
signoff run --release on its layout. Both ended SIGNOFF PASS. Earlier runs of the same layout, judged at
a77b462, are in the record.
(5) Attempt 3 of the record (result output flops held at their pins) after its two ECO rounds, with
sign-off's extraction, on a patch to the flow of 4f5c576 that is not part of any release. Its layout
fails sign-off's parasitics check on one open net and the core clock skew budget (see the record).
(6) Release 1.1's loss flag ECO on 1.0's final database: the patch and its round 0, with sign-off's
extraction; no repair round was needed. The routing was incremental, so no global route overflow is
reported.
(7) make signoff at d865adf on the ECO's layout, in a checkout where 1.0 had been rebuilt from a clean
clone of 5c611cf; SIGNOFF PASS, not a release run in one piece (see the record).
(8) Release 1.1: make signoff from a clean checkout of c6d6a07 in one piece, which rebuilt 1.0 with
signoff-1.0's hashes and gave the ECO's layout of run signoff-1.1 again, and signoff run --release at
c6d6a07 on its layout. Both ended SIGNOFF PASS. The ECO's databases are incremental, so no global route
overflow is reported.
(9) Release 1.2: make signoff from a clean checkout of 62bc737 in one piece; SIGNOFF FAIL on two SRAM pins'
slew and capacitance (see the record).
(10) Release 1.3: make signoff from a clean checkout of 8b46785 through the flow and its ECO round, then
make -o eco signoff at faffb3f on the same layout after two stops of the sign-off command on configuration
faults (see the record).
(11) Release 1.4: make signoff from a clean checkout of d8f2391 in one piece; SIGNOFF FAIL on one setup
path and three SRAM pin slews from the second ECO round, the errors run open (see the record).
(12) Release 1.4 laid out again: make signoff from a clean checkout of a8b2b50 in one piece; SIGNOFF PASS,
but the own clock tables measure the core skew at 0.631 ns against 0.6 (see the record).

Records:

- eco1.rst: release 1.1's loss flag ECO on 1.0's layout: 1.0 rebuilt with its hashes, the patch, its
  round, the [frozen] figures and the changed area (eco1-changed-area.png).
- signoff-1.1.rst: release 1.1: its run in one piece from a clean checkout and its release sign-off, the
  earlier sign-off of the same layout, and the own checks.
- queue-cycle.rst: after release 1.1, the ECO bench's sweep of a loss of alignment across carrier 1's
  queue cycle, the probe that it catches, and the ECO configuration's function checks with it.
- signoff-1.2.rst: the release run of 1.2 (make signoff of 62bc737 from a clean checkout), its sign-off
  and own checks, the core clock tables and the crossing slacks, and the third ECO round tried after it.
- clock-tree-1.2.rst: tree cells for release 1.2 judged at the tree stage on release 1.0's placement,
  power and core insertion for five cell choices.
- gates-1.2.rst: the 82 register clock gates of release 1.2 by unit with their enable duty on the
  workload, and the lockstep and sign-off function checks on that RTL.
- power-breakdown.rst: release 1.1's sign-off power split by class, unit and clock domain, with the
  method for register clock pins and where the power goes, as the base for release 1.2.

- synthesis-s8.rst: the first synthesis at eight correlator shifts, and the choice of four.
- placement-s4.rst: placement on the banded floorplan, before and after timing repair, with the picture
  (placement.png).
- global-route-probe.rst: global routing of that placement, congestion and the nets through the gap.
- route-first.rst: the first detailed route, clean in the router, and the antenna check that did not end.
- mutants.rst: mutation testing and the surviving mutants.
- cts-first.rst: the first clock tree, its latency and skew.
- clock-tables-cts-first.rst: per-lane and core clock tables of the first tree, estimated wires.
- global-route-first.rst: the first global route after the tree, and the antenna repair that did not finish.
- signoff-first.rst: finish of the first route and the first full sign-off run on it.
- route-second.rst: the second route (test pins buffered, SRAM clocks on the register tree, lane flops at
  their pins) and its first ECO.
- signoff-second.rst: the full sign-off run on that layout.
- route-freeze.rst: the route at the frozen outline, its ECO and the full sign-off run on it, two later ECOs of
  the same route with partial sign-off runs, with the
  layout picture (layout-freeze.png).
- route-closure-dev.rst: the floorplan with bands sized by unit area and a 200 um channel, routed; the
  weight bus routes compared with route-freeze; the cause and fix of the rtl check's misses.
- signoff-closure.rst: make signoff from a clean checkout in one piece, its ECO rounds, sign-off and own
  checks, with the layout picture (layout-closure.png).
- signoff-1.0.rst: release 1.0, its clock changes, ECO rounds, release sign-off, own checks and hand-off
  views, with the layout picture (layout-1.0.png); runs/signoff.csv holds its recorded figures.
- streamer-placement.rst: three attempts to place the streamer or its output stage by the result pins, two
  of them judged at global route and one routed, with the placement picture (placement-result-flops.png) and the patches
  (streamer-placement/).
- signoff-1.3.rst: the release run of 1.3 (the RTL mends laid out again), the two stops of its sign-off
  command, its sign-off and the own checks on its layout, with the layout picture (layout-1.3.png).
- signoff-1.4.rst: the release runs of 1.4 (completion lifetime and loss flag timing mended, laid out
  again): signoff-1.4b with the flow mends, its sign-off, own checks, skew miss and release bars, with the
  layout picture (layout-1.4b.png), whose recorded figures runs/signoff.csv holds; and the first run
  signoff-1.4, the cause of its misses and its own checks (layout-1.4.png).
