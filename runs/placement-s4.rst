Placement at four correlator shifts
===================================

The design was placed on the banded floorplan of the plan: a core of 2,481 x 1,550 um (52% utilization of
the first measured cell area and the macros), rows S, P, W low and W high with the 140 um gap in line,
20 um halos, pins in the hub's order on the south edge, scan flops swapped in before the power grid and
20 chains stitched by placement. Global placement ran without timing drive, as scan stitching on this kit
needs, at a target density of 0.60.

Before repair
-------------

The first detailed placement missed the core clock by 6 ns::

    clock            WNS ns       TNS ns  endpoints
    core_clk         -5.957    -2189.840       1535

The worst paths were high-fanout selects (the profile unit's tap multiplexer select and the correlator's
negate select) driven through chains of ``sg13g2_buf_1`` with slews of 1 to 1.6 ns. The flow had run only
``repair_design`` after placement, which buffers for fanout and slew limits but does not size for slack.

Fixes
-----

1. The place target now ends with the flow's post-placement ``repair_timing`` on the legal placement
   (3_6_place_repair_timing), with the supplies connected again after it.
2. In the profile unit the tap and weight operand registers now load every cycle, qualified by their valid
   flag, so the wide feed enable no longer sits on the multiplexer path.

After repair
------------

::

    clock            WNS ns       TNS ns  endpoints
    core_clk         -0.064       -0.561         21
    ctrl_clk          0.000        0.000          0
    lane0_clk         0.000        0.000          0
    lane1_clk         0.000        0.000          0

The worst path now runs inside an LMS slice (``phase_one`` to ``updated[16]``), 0.064 ns short of
7.2338 ns, which is within the 5% asked of placed timing (0.36 ns). Repair added 260 hold buffers, most of
them on SRAM data inputs. Utilization is 46.3% (cells 1.120 mm2, macros 0.656 mm2). The floorplan check
passes 8 of 8 items and the design check 6 of 6.

Scan: 8,800 flops, all ``sg13g2_sdfrbpq``, in 17 core chains of 488 or 489 flops, one chain of 207 for
each lane and one of 79 for the control domain. The 25 synchronizer pairs are kept together, so no chain
ends on a first stage.

The picture (placement.png) shows the cells by unit: correlator blue, profile unit green, LMS engine red,
lanes purple, streamer orange, register file, sequencer and control port dark grey, the rest light grey,
SRAMs yellow.

Weaknesses seen in the picture, not fixed yet:

- The streamer sits in the middle of the east side, not beside the stream pins in the south-east corner,
  so its output registers drive long wires to the pins.
- The south part of the east column is nearly empty, while the LMS band spreads east over the column that
  the plan keeps for the control logic.
- A few LMS cells sit in the correlator band, around the gap.

Not run: clock tree, global routing (so no congestion figure for the gap yet), hold at the fast corner.
