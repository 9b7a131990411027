Mutation testing
================

``signoff run --only mutants`` at commit cd6f5d7 (the same run is part of CI) caught 27 of 30 mutants
over all modules (limit 26) and 18 of 20 in control logic (limit 14). An earlier run at commit a535686,
before the errors run overflowed both lane FIFOs, caught 25 of the first draw: it showed the slot-mismatch
compare and the sequencer's idle condition untested, and the errors run was written for them (slot
mismatch, a slot pending while the sequencer is busy, FIFO overflow, core reset in mid-processing).

The draw changes with the RTL. In run signoff-closure (commit 9c5a096, after the lane FIFO change) the
check caught 86.7% of the mutants over all modules (limit 85%) and 90.0% in control logic (limit 70%).

The two lane FIFO survivors of that draw both act only while a lane word finds its FIFO full. The FIFO
fills only while the core clock stands still: a core reset clears both sides of both FIFOs, and in
normal running a word is read within a few core cycles, so a FIFO holds at most two words. The errors run
stops the core clock, but the words it loses arrive while the lane is unaligned, so no output shows them.
The bench run fifo_full_release stops the core clock 16 ns after both lanes place their first slot start,
before the core has read it, and holds it for 1 us. The slot start waits in the full FIFO, the lane
restarts its chip count on it and must stay unaligned at the next slot start 850 chips later (the status
register reads 0x0300, both overflow bits), then align at the boundary 868 chips after that (0x0303).
With either mutant applied by hand to a copy of the RTL the run fails at the second check: the words
written into the full FIFO overwrite the held slot start, the lane counts about 970 chips and aligns too
early (status 0x0301 for the Gray bit on lane 0, 0x0302 for the storage write on lane 1). The run relies
on a stopped core clock, as the errors run does, and catches the two mutants only for a stop between 8 and
28 ns after the later slot start, at the bench's one core clock phase. The top bench holds the twelve runs
that the sign-off allows in design.json, so this run stands in signoff/beam_searcher.toml as an extra
bench, which counts for the bench and mutants checks but not at a release.

``signoff run --only design,bench,mutants`` with that run (commit 4789515) caught 90.0% over all modules
and 90.0% in control logic, 90.0% of each by the design's own bench alone.

At commit 2d2abad the same check caught 28 of 30 mutants over all modules (93.3%)
and 19 of 20 in control logic (95.0%), 90.0% of each by the design's own bench alone. Three mutants
survived: ``sample_buffer.sv:42`` (lane 0 write valid stuck at 1 in the enable of ``u_sample0``),
``midamble_correlator.sv:190`` (``close_stage`` never reset) and ``slot_sequencer.sv:146``
(``shadow_load`` never reset). We looked at each one at the ports, by simulation on hand-made copies of
the RTL under the build folder, and for the sequencer by a proof.

Core resets on a correlator pass close
--------------------------------------

Yosys keeps one close-tag flop per correlator column, and the drawn mutant removes the reset of column
1's flop. A core reset while the tag is in column 1 leaves it there, since the array clock is gated off
during the reset. At the next correlator start, columns 1 to 3 load their cleared sums into the unload
chain. These entries never leave it. The chain only moves when column 0 holds a tap and the tap hold has
ended, column 0 stays empty until pass 0 closes, and columns 1 to 3 load again in the three cycles after
that, before the hold ends. No port changes. Only the column's own assertion (a load over a tap that has
not left the chain) sees the overwrite, and the mutants check simulates the RTL without assertions. A
lost reset on column 0's tag would show, because column 0 would then offer empty taps at the head of the
chain, ahead of the real ones.

The errors run now places both of its core resets in the correlator on a pass close, at no cost in
simulated time:

- The reset during carrier 0's correlation falls in the cycle in which column 0 holds the close tag of
  pass 14. It is counted from the later lane's last midamble word. At that slot's clock phases the
  correlator starts on the 14th core edge after it, and column 0 holds the tag of pass p in the cycle
  after edge 131 + 128 p from there.
- The reset during carrier 0's held packet falls one cycle after column 0 closes carrier 1's pass 1, with
  the tag in column 1. It is counted from the first word of carrier 0's packet, two core edges before
  carrier 1's correlator starts.

After each reset the next slot's packets must equal the reference packets, as before. On a copy of the
RTL, these were the results of the errors run (``make bench`` with ``BENCH_RTL`` on the copy, flops
starting from zeros, so that only the timed resets leave a tag behind):

=============================================== ==============================================================
Copy of the RTL                                 Errors run
=============================================== ==============================================================
unchanged                                       passes (also from all ones and from random starts, seeds 3, 7
                                                and 11)
column 0's close tag not reset                  fails at the first reset: carrier 0's packet of the next slot
                                                starts 0.9 us early and differs from the reference in 32
                                                words, the weights of its four active users
column 1's close tag not reset (the drawn       fails at the second reset on the column's assertion. Every
mutant)                                         packet equals the reference
the same with the assertion removed             passes
=============================================== ==============================================================

The sign-off's own mutated netlist with mutant 24 also passes the new errors run. We therefore count the
mutant as one that no bench can catch at the ports. The two reset times depend on latencies in the RTL
(the lane crossing and sequencer start, and the streamer's first word), which the bench cannot see. A
change to either latency moves the resets off the pass close without any run failing, so the times must
be measured again after such a change.

The other two survivors
-----------------------

The sequencer's mutant flop has no reset but keeps clocking its next-state logic, and that logic gives 0
while the sequencer is held in IDLE. A core reset lasts at least until the second edge of its
synchronizer, so the flop is 0 when the reset ends. A load that outlasted a reset would still copy
nothing, because the same reset clears the pending commit, and the shadow set is copied only while a
commit is pending. To check this we built a miter of the sequencer and register file against a copy with
the mutant in Yosys, treating the reset as a free input, making the asynchronous resets synchronous
(``async2sync``) and starting from zeros. ABC ``dprove`` reports the two networks equivalent over every
output of the pair. The miter script was written for this study under the build folder and is not
in the repository. The same miter fails in frame 5 when the load ignores the held-packet condition, so
the miter does see a real difference. The mutant cannot change an output, so no test can catch it.

The sample buffer mutant keeps ``u_sample0`` enabled in every cycle, so the SRAM also reads in idle
cycles and its wrapper takes those reads into the read data register. The correlator and the LMS engine
take read data exactly two cycles after their own reads, so the extra reads only matter after a read that
met a lane write and was not done. The LMS engine then takes a fresh read of the address that it last
requested instead of the data of that read. That happens only in a carrier-slot that reports an overrun, and the
interface specification (Beam searcher interface, Result packets) says that such a packet's results may
be wrong. In the errors run the mutant changes nothing, since every slot of that run carries the same
samples and the overrunning midamble writes back the same values. In a copy of the bench that changes the
lanes' samples for the overrunning slot, the mutant changes 28 weight words of users 12 to 15 in the
packet with the overrun bit set (header ``0xB580FFFF``) and no other word of the run. No bench can hold
that packet to a value, so the mutant stays a survivor.

``signoff run --only design,bench,mutants`` at commit 2d2abad with the new errors
run gave the same figures as before:

=================================== ================= =================
Figure                              Before the change After the change
=================================== ================= =================
Caught, all modules                 28 of 30, 93.3%   28 of 30, 93.3%
Caught, control logic               19 of 20, 95.0%   19 of 20, 95.0%
Caught by the design's own bench    90.0%, 90.0%      90.0%, 90.0%
Errors run, simulated time          3,465.1 us        3,465.1 us
Errors run, wall time back to back  3.2 to 3.4 s      3.2 to 3.3 s
Twelve design runs, wall time       17.7 s            23.3 s
=================================== ================= =================

The totals of the twelve runs come from the two sign-off runs on a shared machine under varying load, and
their difference is that load, not the bench. ``signoff run --only gatesim`` with the new bench on the
netlists of the ``make signoff`` run of commit 4f5c576 (synthesized and final, whose RTL is the same)
passed 24 of 24 items.

Survivors:

=========================================================== ================================================
Mutant                                                      Why no bench run sees it
=========================================================== ================================================
``sample_buffer.sv:42``, lane 0 write valid stuck at 1 in   The SRAM also reads in idle cycles. The reads
the SRAM enable                                             show only in a packet whose overrun bit is set,
                                                            whose results the specification leaves open.
``midamble_correlator.sv:190``, ``close_stage`` never reset Column 1's close tag. The empty taps that it
                                                            leaves in the chain are overwritten before they
                                                            reach column 0, so no port changes. The errors
                                                            run makes it trip the column's assertion.
``slot_sequencer.sv:146``, ``shadow_load`` never reset      The flop is cleared through its next-state logic
                                                            during every reset, and the copy needs a pending
                                                            commit. Proved equivalent at the outputs of the
                                                            sequencer and register file.
=========================================================== ================================================

None of them was removed by changing the design or the draw.
