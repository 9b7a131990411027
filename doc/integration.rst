Beam searcher integration notes
===============================

These notes are for the chip team that places the beam searcher beside the uplink hub. The block's
function, ports and registers are in the interface specification, and its floorplan and clocking in the
plan.

Placement and pins
------------------

The block is a rectangle with its long side south. The south edge matches the hub's frozen pin order:
both lane clock pins at the west end, the 42 lane data pins interleaved bit by bit (lane 0 bit 0, lane 1
bit 0, lane 0 bit 1, and so on, with the bits numbered sample, stream, valid, slot start) over the west
two thirds, and the result stream in the east third. The control port, core clock, resets and test pins
are on the north edge. Signals use Metal1 to Metal5. The supply pins are vertical TopMetal1 straps, and
TopMetal2 is left to the chip.

Lane timing
-----------

The hub launches lane data on the rising edge of the forwarded clock. The block is constrained for 3.6 ns
maximum and 0.7 ns minimum input delay at its pins, counted from the lane clock at its pin. The block
captures each lane at the pins with a matched hold delay on every bit, so that with D the pin-to-flop
data delay and L the lane clock's insertion delay, 1.05 D - 0.95 L <= 4.29 ns - setup and
0.95 D - 1.05 L >= -0.65 ns + hold hold at each corner. The per-lane setup and hold window at the pins,
measured on extracted parasitics at both corners, is delivered with the routed block; it does not exist
yet.

Clocks and resets
-----------------

The four clocks (core_clk, lane0_clk, lane1_clk, ctrl_clk) are asynchronous to each other. Each reset is
active low, asserted asynchronously and released synchronously inside the block, and must be held for at
least its minimum length (core_rst_n 58 ns, the lane and control resets 40 ns). A lane clock must run
during its lane reset.

Scan
----

The block has 20 scan chains of rising-edge ``sg13g2_sdfrbpq`` flops, each within one clock:

============== =========== ====================
Chains         Clock       Flops per chain
============== =========== ====================
0 to 16        core_clk    488 or 489
17             lane0_clk   207
18             lane1_clk   207
19             ctrl_clk    79
============== =========== ====================

scan_en selects the shift path, and scan_mode takes every asynchronous reset straight from its pin and
holds every clock gate open. Both must be 0 in functional operation. In the shift mode every clock runs at
40 ns.

Hand-off views
--------------

GDS, LEF abstract, Liberty, netlist, SPEF and the mode constraints (constraints/func.sdc and
constraints/shift.sdc) make up the hand-off. Only the constraints exist so far; the other views follow the
routed layout.
