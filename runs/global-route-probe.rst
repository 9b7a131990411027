Global route of the placed design
=================================

To judge the channel through the macro rows before the clock tree exists, the repaired placement
(3_6_place_repair_timing of commit cd6f5d7) was routed globally by flow/route_probe.tcl with the flow's layer
adjustments (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15). Clock nets are routed as plain nets here.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          276993        116629           42.11%             0 /  0 /  0
    Metal3          506982        205340           40.50%             0 /  0 /  0
    Metal4          675990         72904           10.78%             0 /  0 /  0
    Metal5          859425        111153           12.93%             0 /  0 /  0
    Total          2319390        506026           21.82%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4943995 um
    nets through the gap at row P: 135

There is no overflow on any layer. 135 nets have a route guide inside the 140 um gap at the height of
row P: the 128 sample bits towards the LMS band, the 48-bit weight bus towards the profile unit, and
control, reset and scan nets, less the bits that the placer put on the far side of the rows. With the
first plan's 192-bit weight path the channel would have carried over 320 data wires.

Not run: detailed routing, and the global route after the clock tree with the tree's non-default rules.
