Run queue-cycle: the loss flag at carrier 1's queue cycle in the bench
======================================================================

A setting event in the very cycle in which a carrier's packet is queued must not reach that packet. It
stays in the flag, so the carrier's next packet reads 1 (doc/interface.rst, Loss flag). Release 1.1's
bench (commit c6d6a07) judges a packet queued within 20 core cycles of an event as unsure, since it cannot
see either cycle from the ports. An RTL probe that lets an event of the queue cycle into the packet
(``entry_lost[c] <= lost_flag[c] | lose[c]`` in result_streamer.sv) passed every bench run, and the
README listed this as a weakness. Commit b24c65f adds a sweep to the ECO copy's ``errors`` run
(eco/eco1/bench.patch), so that a bench run sees the difference.

The sweep
---------

We use persistence rather than the exact cycle. One loss of alignment with no other setting event between
carrier 1's previous queue and its next-but-one gives exactly one of carrier 1's packet and its next
packet the lost bit: the packet if the loss came before its queue cycle, the next packet otherwise. The
probe gives both the bit when the loss falls in the queue cycle. The bench therefore fails any trial in
which both read 1 or neither does, and it needs no knowledge of which trial met the queue cycle.

After its other sections the ``errors`` run disables the sequencer, enables it once with one uplink slot
(no slot mismatch can come) and keeps result_tready at 1 (no drop and no skip). A first slot gives the
distance between the two carriers' headers, 6,183 core cycles; carrier 1 is queued that many cycles after
carrier 0, and carrier 0's header is seen at the ports. Each of five trials then resets one lane for 40 ns
a quarter period after core edge e0 + 6,183 - lead, with lead 8 down to 4 and the lanes taken in turn, so
the loss moves by exactly one core cycle per trial. The reset lane aligns again at the second slot start
after the reset, so carrier 1's next packet is two slots on. Carrier 0's packet of the trial slot must
read 0 and its packet two slots on 1. At the end the trials must fall on both sides of the queue cycle.

A first version placed the resets without quieting the lane. A word still in the lane FIFO when the reset
fell was read back as an error and took the lane out of alignment a cycle early, so in two of four lane 0
trials two leads landed on the same core cycle and the next cycle was skipped. The lane model now sends no
word for 8 word slots from 14 core cycles before the reset (``silent_until``), with its clock and slot
timing unchanged. With it each trial's loss lands exactly one core cycle after the one before.

Results
-------

``errors`` on the patched RTL, from the sign-off bench run below::

    carrier 1's header offered 6183 core cycles after carrier 0's
    lane 0 reset 8 cycles before carrier 1's header: lost bit 1, next packet 0
    lane 1 reset 7 cycles before carrier 1's header: lost bit 1, next packet 0
    lane 0 reset 6 cycles before carrier 1's header: lost bit 0, next packet 1
    lane 1 reset 5 cycles before carrier 1's header: lost bit 0, next packet 1
    lane 0 reset 4 cycles before carrier 1's header: lost bit 0, next packet 1
    errors: 0 errors, 38 result packets, 7881.8 us simulated
    BENCH PASS

The same bench on a copy of the patched RTL with the probe, built and run by hand in a clean clone of
b24c65f (the probe is not in the repository)::

    ERROR at 6525343.301 ns: lane 0 reset 6 cycles before carrier 1's header: carrier 1's packet and
    its next packet both have lost bit 1 for one loss of alignment
    errors: 1 errors, 38 result packets, 7881.8 us simulated
    BENCH FAIL

To see where the trials fall, a scratch copy of result_streamer.sv printed carrier 1's lose and queued
cycles (a debug print, not in the repository). The losses fell 2 and 1 cycles before the queue cycle, in
it, and 1 and 2 cycles after it, so one trial of five meets the queue cycle.

Sign-off of the ECO configuration in a clean clone of b24c65f, ``make eco1-src``, then ``signoff run
signoff/beam_searcher_eco1.toml`` with ``--only design,bench,coverage,mutants -j 8`` and, beside it,
``--only gatesim -j 5 -D flow=`` the flow folder of run signoff-1.1-clean (the ECO's synthesized and final
netlists of release 1.1):

=================================== ======================== ========================
Figure                              signoff-1.1-clean        queue-cycle
=================================== ======================== ========================
design                              14 of 14                 14 of 14
bench                               18 of 18                 18 of 18
Lines, branches                     98.9%, 97.8%             98.9%, 97.8%
Mutants caught, all / control       93.3% / 95.0%            93.3% / 95.0%
gatesim                             24 of 24                 24 of 24
errors run, simulated               4,294 us                 7,882 us
errors run, wall time               4.2 s                    8.7 s (bench alone)
Bench runs, wall time in all        20.4 s                   29.6 s (bench alone)
=================================== ======================== ========================

The signoff-1.1-clean column is that run's ``make signoff`` sign-off of the ECO's layout, in which the
bench shared the machine with other checks.
The survivors are the three of run record mutants. The gate-level ``errors`` runs give the same five
outcomes and take 39 to 43 s each. With gatesim and the mutants' builds running beside it, the bench
took 41.3 s in all, and sign-off noted that over 40 s makes gatesim and mutants slow; alone it took
29.6 s.

Not covered
-----------

Carrier 0's queue cycle is not swept, since it can only be timed from a lane midamble across the lane
FIFO's crossing, to within a cycle. A fault in carrier 0's entry alone at its queue cycle would pass. The
other setting events (slot mismatch, drop, skip, enable, clear) are not swept across a queue cycle. The
sweep relies on the latency from a lane reset to the loss staying within two core cycles of today's;
beyond that the run fails with "the trials do not straddle it", which calls for new leads, not an RTL
fix. Release 1.1's records and figures come from c6d6a07's bench, and no release run was made with
this one.
