Design review
=============

The plan was read for faults in normal operation, at its limits, in errors and across mode changes, and
its budgets were computed again. Each finding below was fixed in the plan. The last column names the
bench run or flow run that covers it. Runs of the top-level bench are named by their ``+test`` value.

========== ================================================ ======== ================================================ ==============================================
Id         Failing case                                     Severity Fix                                              Covered by
========== ================================================ ======== ================================================ ==============================================
R1         Every correlation pass repeats the same shifts   high     Pass p reads chips (p S + i) mod 128, the code   bench ``workload``: all 128 shifts of every
           when chips are read 0 to 127 each pass and the            register rotates without jumps, column j taps it antenna reach the profiles and packets, compared
           code rotates once per pass                                2 j places away                                  with the model
R2         At S = 12 the last pass runs to shift 131 and    medium   Columns whose shift reaches 128 are masked in    correlator unit bench at S = 4, 8 and 12
           corrupts the next slot's user 0                           the last pass
R3         The correlator does not fit its band and the     high     Cells estimated again at 0.80 mm2, band heights  first synthesis area by unit and the placement
           cells are undercounted                                    follow measured cell area                        run record (density by band)
R4         One 60 um gap cannot carry the sample and        medium   A 140 um gap, in line through all four rows      global-route congestion at the gap (run record)
           weight bits across rows P and W low
R5         The first slot after power-up adapts random      high     Sequencer enable resets to 0, clear runs only    bench ``clear`` (random SRAM contents, clear
           weights, and a clear that yields to LMS is                while disabled and idle, at top priority         refused while enabled, first packet after a
           undone by a write-back                                                                                     clear against the model), gate simulations
R6         A lane that stops and restarts, or a persistent  high     Word-gap watchdog; the sequencer starts only     bench ``lane_stop``
           early slot start, completes a false midamble              when both lanes completed the same slot
R7         Slot numbers are arbitrary after reset           high     The first slot start after more than 864 chips   bench ``slot4_first``
                                                                     without one is uplink slot 0
R8         A core reset during a control read acknowledges  medium   The core side of the handshake is reset by the   bench ``core_reset_ctrl``
           with cleared or mixed data                                control reset's core copy only
R9         Unstated scaling rounds the weights to zero or   medium   Reference amplitude and power shift registers,   bench ``levels`` and the model's own tests
           wraps the power                                           kept bits and saturation stated, bit-exact model
R10        Register writes take effect in mid-slot          medium   Shadow copies at each carrier-slot start         bench ``shadow``
R11        The lane capture window leaves out the 5%        medium   Window stated with the derate                    per-lane table from extracted parasitics and
           derate                                                                                                     sign-off timing of the lane inputs
R12        ``set_max_delay -datapath_only`` stops the       medium   ``-ignore_clock_latency`` with ``set_false_path  ``signoff run --early`` in CI
           sign-off timer                                            -hold``
========== ================================================ ======== ================================================ ==============================================

Second reading
--------------

A second reading of the plan and the requirements found five more cases.

========== ================================================ ======== ================================================ ==============================================
Id         Failing case                                     Severity Fix                                              Covered by
========== ================================================ ======== ================================================ ==============================================
S1         A lane or control reset asserted asynchronously  high     The core takes the lane and control resets       the sign-off crossing check (reset and
           in the core collapses a register write or a               through synchronizers and applies them           synchronizer structure), bench ``reset_min``
           FIFO read inside the setup window                         synchronously; the FIFO write pointer has one
                                                                     more synchronizer stage than the reset copy
S2         The arithmetic shift in the LMS update takes     high     The update is rounded to nearest, halves away    the model's drift test over 40 subframes with
           half an LSB too much per update, so the weights           from zero, in the specification, model and RTL   one user, and the bench runs against the model
           of a weak user drift into saturation
S3         A carrier-slot can start with half of a new      medium   A commit bit copies the whole processing set at  bench ``shadow``
           midamble code                                             the next carrier-slot start
S4         No rule for results still unsent when their      medium   One queued packet per carrier, later ones        bench ``stall``
           memory is rewritten, and a clear can overwrite            dropped whole with a sticky flag, a carrier-slot
           a stalled packet                                          with unsent results is skipped, clear refused
                                                                     while the streamer holds a packet
S5         The channel through the macro rows needs 320     medium   The profile unit and the streamer read the       global-route congestion at the gap (run record)
           wires against about 250 tracks                            weights over one 48-bit bus, one SRAM per cycle
========== ================================================ ======== ================================================ ==============================================
