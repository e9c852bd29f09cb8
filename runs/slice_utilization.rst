Slice utilization at the final layout
=====================================

Before
------

The own floorplan check at the final stage of the clean run at 8eff7b7
(own-5) failed on the slice::

    FAIL utilization: 56.9% of the core, target 53% within 3%

The slice places at 52.6% (placed.def), inside the band.

Diagnosis
---------

Cell area of the slice's placed and final DEF of that run, by the cells'
LEF outlines, fillers left out (a script outside the repository):

=============  ===============  ===============
Class          Placed (um2)     Final (um2)
=============  ===============  ===============
Flops, gates   3,081 (8,465)    3,081 (8,465)
Logic          1,320 (11,921)   1,323 (11,892)
Repair         158 (1,939)      170 (1,998)
Clock tree     none             156 (838)
Hold buffers   none             565 (7,119)
Taps           69 (2,359)       69 (2,359)
Total          4,627            5,364
=============  ===============  ===============

Of the 737 um2 that the slice grows by after placement, the hold buffers
take 565, 3.5% of the 16,011 um2 core. Following each hold chain to the
pin that it ends on: 5,166 of them pad scan stitches (the SI pins of
SDFHx1 flops, fed from the previous flop's QN with no logic between), 138
and 91 pad D pins and most of the rest feed inverters. The flow repairs
hold with 12 ps in hand at SS and FF (flow/slice/settings.tcl), for the 4
to 6 ps that flat timing reads worse inside a block.

Attempts
--------

1. Delay cells for hold (run slice-hold-cells-1, branch ``hold``, not
   merged). Hold repair was given HB1xp67 to HB4xp67, which synthesis may
   not use. It took 7,280 of them (6,756 HB1xp67), about as many as the
   buffers before, so the final slice filled 56.3%, still outside the band,
   and the flow's setup slack at SS fell from +50 ps to +34.3 ps.

No other attempt ran. The cause points at the scan stitches: a smaller
hold margin for the SI pins alone, or stitches that take a longer wire or
a flop's slower output, would each cut most of the 5,166 padded stitches;
neither has run. The miss stays in the pending list.
