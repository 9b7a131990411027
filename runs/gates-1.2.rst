Register clock gates of release 1.2
===================================

Release 1.2 adds 82 clock gates to 1.1's seven, over 2,840 flops (commit d2ffcc9). The table sums them by
unit, with each gate's enable duty on the workload as make lockstep measured it (the fraction of its
clock's edges with the enable high, from build/lockstep/duty.tsv of the lockstep run at d2ffcc9). The
correlator's and LMS engine's first rows are 1.0's gates.

================== ===== ===== ====== ================= ========================
Unit               Since Gates Flops  Enable duty       Clock
================== ===== ===== ====== ================= ========================
u_correlator       1.0   2     2,734  0.0589            core_clk
u_lms              1.0   5     2,380  0.4669            core_clk
u_profile_unit     1.2   16    632    0.0002 to 0.0150  core_clk
u_register_file    1.2   15    591    0.0000 to 0.0006  core_clk
u_streamer         1.2   10    441    0.0000 to 0.0028  core_clk
u_lane0            1.2   11    240    0.0073 to 0.0739  lane0_clk, core_clk
u_lane1            1.2   11    240    0.0073 to 0.0739  lane1_clk, core_clk
u_weight_memory    1.2   4     192    0.1171            core_clk
u_profile_store    1.2   2     128    0.0011            core_clk
u_sample_buffer    1.2   2     128    0.0875            core_clk
u_control_port     1.2   3     105    0.0000 to 0.0001  core_clk, ctrl_clk
u_lms              1.2   4     75     0.0292 to 0.2334  core_clk
u_sequencer        1.2   3     56     0.0000 to 0.0584  core_clk
u_correlator       1.2   1     12     0.0005            core_clk
================== ===== ===== ====== ================= ========================

Each new gate's enable is the select of the recirculating mux it replaced, ORed with its registers' reset.
The sequencer's carrier and slot counters and slot cycle count load in 52.5 to 52.6% of the cycles, and
the result stream registers in nearly all, so they stay ungated, as do the profile unit's operand and
product registers, which load on every edge in 1.1. The lane capture flops at the pins stay ungated too.
The SRAM chip enables were already high only in cycles that read or write, and the extra bench's memory
enable rule now checks that on every SRAM.

Checks on this RTL:

- make lockstep: 13 of 13 bench runs with every one of release 1.1's 592 registers (8,908 bits) equal to
  its 1.2 counterpart at every edge of its clock, 2 min 28 s at 4 threads. A register that 1.2 writes in
  parts, one part per gate (the register file's code and user map words, the streamer's entry fields),
  is compared as the whole signal. make lockstep-fails: a copy whose loss flags sit behind a gate opened
  by the streamer's busy state fails the shadow run at 163.166 ns (lost_flag 3 in 1.1, 0 in 1.2), and a
  copy without the flag is refused for want of a counterpart.
- sign-off's design, bench (18 of 18), coverage (lines 99.0%, branches 97.9%) and mutants (29 of 30,
  20 of 20 in control logic with the extra bench; survivor 24, u_correlator.close_stage never reset).

The reset term was added after the first bench run: in simulation a reset that is already low at time
zero has no edge, so the registers behind a closed gate kept their random start values, and the clear
run failed on STEP. The lockstep check and the gated RTL agree with it in place.

What the lockstep run does not show: states the 13 runs never reach, scan and shift mode (scan_en and
scan_mode are 0 in every run), and anything about timing, which sign-off's slack check covers (each gate's
enable setup at the slow corner counts from the gate's own clock arrival).
