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

1. Delay cells for hold (run slice-hold-cells-1, a trial, not merged).
   Hold repair was given HB1xp67 to HB4xp67, which synthesis may not use.
   It took 7,280 of them (6,756 HB1xp67), about as many as the buffers
   before, so the final slice filled 56.3%, still outside the band,
   and the flow's setup slack at SS fell from +50 ps to +34.3 ps.

2. A smaller hold margin at the scan inputs (run slice-hold-scan-1, a
   trial, not merged). Before any hold repair (the clock-tree stage of the
   clean run), the 8,385 SI ends read 136 under 0 ps of hold slack, 718 from
   0 to 4, 1,647 from 4 to 8 and 1,881 from 8 to 12 at SS and FF. Each hold
   repair now first takes the SI pins out of the hold checks and repairs
   every other end with 12 ps in hand, then takes them back and repairs them
   with 6 ps, which still covers the flat-timing difference
   (flow/common/hold_repair.tcl in that trial). After the tree the other
   ends took 1,388 buffers (mostly the SRAMs' write-data and address pins,
   down to -33 ps) and 1,577 SI ends took 2,990, about two each. The final
   slice held 6,450 hold buffers, 4,040 of them on scan stitches, filled
   56.7% of its core and had +31.1 ps of setup at SS in the flow.

The SI ends sit close to their hold limit before any repair, so about two
buffers a stitch remain even at half the margin. The hold check of a
stitch already carries the constraints' 8 ps of hold uncertainty, and its
library hold time is about 6.6 ps at FF, against a clock-to-output of
about 17 ps: a stitch between neighbours on one leaf meets hold by a few
picoseconds with no buffer, and the flow's margin is what pads it.

3. No margin at the scan inputs (run slice-hold-scan-2, a trial, not
   merged). The same two-step repair, with 0 ps in hand at the
   SI pins beyond the constraints' uncertainty and 12 ps at every other
   end. The final slice holds 4,817 hold buffers and fills 55.8% of its
   core, inside the band, with +26.2 ps of setup at SS in the flow (+38.0
   before). A top laid out on that slice and flat timing with the eight
   slices (run flat-hold-scan-2) pass: +26.2 ps setup at func SS and +4.4
   ps hold at FF, the worst hold inside a slice, against +38.0 and +5.2 in
   clean-2. The slice's sign-off on it (run
   slice-signoff-hold-scan-2, without ``--record``) passed every check but
   the comparison with the recorded figures, whose cell area (5,295.2 um2)
   it undercuts at 5,115.5 um2: +38.0 ps setup, +3.9 ps hold, mutants,
   IR and DRC passing::

       FAIL  record       13 of 14 items passed, 0 s
               fail cell_area_um2: 5115.5, recorded as 5295.2 (within 106)
       SIGNOFF FAIL vrc_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Attempt 3 meets the target at the final layout, but it is a change of the
slice's flow after the clean run at ba8d641: it needs both sign-off runs
and a clean ``make signoff`` before it can be merged, so the main line
keeps the flow of clean-2 and the miss stays in the pending list with the
figure of that run.

Merged and run clean
--------------------

Attempt 3 was merged as 15e14bf and went through the clean ``make
signoff`` clean-3 at that commit (``runs/clean_signoff.rst``). The slice's
layout there equals the trial's: 4,817 hold buffers, 5,115.5 um2 of cells
and 55.8% of the core at the final layout, inside 53% within 3%::

    ok   utilization: 55.8% of 16011 um2
    floorplan check: vrc_slice: 0 faults

===============================  ==============  ==============
Figure                           clean-2         clean-3
                                 (ba8d641)       (15e14bf)
===============================  ==============  ==============
Hold buffers in the slice        7,119           4,817
Cell area (um2)                  5,295.3         5,115.5
Utilization, final               56.9%           55.8%
Slice setup, func SS (ps)        +50.2           +38.0
Slice hold, func FF (ps)         +11.9           +3.9
Flat timing, setup / hold (ps)   +38.0 / +5.2    +26.2 / +4.4
===============================  ==============  ==============

The slice's hold slack at FF falls to +3.9 ps, the stitches' own margin
once the constraints' 8 ps of uncertainty is taken, and flat timing keeps
+4.4 ps inside a slice. The floorplan row left the pending list.
