Finish and first full sign-off run
==================================

The routed database of run route-first (flow of commit 0a78449) was finished in this folder's flow:
filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2`` only), the flow's final report with extraction, and
the merged GDS (6_final.gds). Then ``signoff run signoff/beam_searcher.toml -j 6`` ran on it, the whole
configuration, with the pending list of that time. This is the first full sign-off run; the design in it
still had the unbuffered scan_en of run route-first.

Checks that passed, or failed only because their pending row had nothing left to hold: lock, design, size,
structure, equiv (final netlist against the synthesized netlist), placement, macros, grid, parasitics,
corners, bench (18 items), sdc, constrained, exceptions, coverage, power, ir, lvs, routing, gatesim (the
bench on the final netlist) and mutants.

What failed, from the run's own lines:

``slack`` -- setup at the slow corner and hold at every corner::

    fail setup/func/slow_1p08V_125C: -2.3459 ns (at least 0), u_weight_memory/bank_delay[0]$_DFF_PN0_/Q to
      u_profile_unit/weights[188]$_DFFE_PN0P_/D; 139 of 18393 endpoints miss, by 115.4 ns in all
    fail hold/func/slow_1p08V_125C: -0.29122 ns (at least 0), u_lms/g_slice[1].u_slice/updated_first[20]$_DFFE_PN0P_/Q
      to u_weight_memory/u_weight1/u_macro/A_DIN[20]; 22 of 18372 endpoints miss, by 1.321 ns in all
    fail hold/func/fast_1p32V_m40C: -0.18881 ns ... 66 of 18372 endpoints miss, by 2.63 ns in all

The worst setup path runs through one bit of the 48-bit weight read bus, ``narrow_data[44]``, driven by an
``a22oi_1`` that sees 347 fF and a 4.4 ns slew. Its route leaves the weight mux above row W low at
x = 1,333 um, runs east on Metal5 to x = 1,866 um (east of the macro rows), down on Metal4 and back west:
about 1,450 um for 430 um of half-perimeter. The extraction gives the net 341 fF at the slow corner, two
thirds of it coupling; the flow's global-route estimate had met setup (+0.004 ns, run
global-route-first). Over the whole design the platform's per-layer estimate matches the extraction at
nominal (620 pF from the routed lengths against 619 pF extracted), but sign-off's slow corner takes the
capacitance 1.12 times nominal, which the flow did not.

The hold misses are at SRAM data and address inputs: the stock tree clocked the SRAMs last.

``electrical`` -- 8,878 slew misses at the slow corner, all but a few on the scan enable (the SCE pins see
a 964 ns transition on the unbuffered net); 17 capacitance misses (worst a buffer in the LMS engine at
395 fF, limit 300) and two fanout misses of 13 (limit 8) on buffers in the sample buffer.

``clocks`` -- clock-pin slew at the typical corner 391 ps (limit 150) on 9 of 8,800 pins, in one LMS
slice's gated tree.

``antenna`` -- 141 nets break the antenna rule (the route stage's repair was off).

``crossings`` -- 442 crossings had no ``[[crossing]]`` entry; its drafts are now in the configuration.

``rtl`` -- the final netlist against the RTL: 3,826 of 8,842 registers and 154 of 2,000 macro inputs
"differ" (the first ones listed are the streamer's capture_data bits and the weight SRAMs' address bits
4 to 7 and enables). The same final netlist passed equiv against the synthesized netlist and gatesim (every
bench run on the final netlist against the model). points.txt lists 3,743 RTL registers as unmatched
(mostly correlator column sums, sample stages, FIFO storage and shadow registers), 83 as differing and 181
as undecided. The cause is not found yet; it is open.

``drc`` -- see the end of this record.

Changes made for the next runs (commits 34b24d2 and 5f9e9d4): the flow's own SDC leaves the test pins free
(scan_en buffered); the flow's wire capacitance is 1.12 times the platform's value at the slow corner and
0.88 times at the fast; the SRAM clock pins hang on the register tree; the lane capture flops sit at their
pins; an ECO stage repairs the routed database against sign-off's extracted parasitics; the crossings are
listed.
