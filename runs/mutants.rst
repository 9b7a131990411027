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
and 90.0% in control logic, 90.0% of each by the design's own bench alone. Survivors, with what was tried:

=========================================================== ================================================
Mutant                                                      Why no bench run sees it
=========================================================== ================================================
``sample_buffer.sv:42``, lane 0 write valid stuck at 1 in   The SRAM then reads in idle cycles. Every reader
the SRAM enable                                             takes its data exactly two cycles after its own
                                                            request, so the extra reads reach no output.
``midamble_correlator.sv:190``, ``close_stage`` never reset The errors run resets the core in mid-correlation
                                                            and then compares the next slot's packets with a
                                                            reference; they still match, since the stage is
                                                            loaded before it is used.
``slot_sequencer.sv:146``, ``shadow_load`` never reset      A load that survives a core reset copies the
                                                            processing set while no commit is pending, which
                                                            leaves the shadow registers at their reset values.
=========================================================== ================================================

These are listed as weaknesses of the bench. None of them was removed by changing the design.
