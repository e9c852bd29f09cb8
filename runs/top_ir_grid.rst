Top power grid: static IR drop
==============================

With the feed points on their own straps, the top's IR run on top-eco-4
(top-ir-1) read::

    fail drop/VDD: 1.7964 % (at most 1.5), 12.6 mV at u_slice2 (339.81, 34.505)
    fail drop/VSS: 1.9593 % (at most 1.5), 13.7 mV at u_slice2 (339.792, 35.152)

The slice's own run adds 0.79% and 0.76%, so the block reached 2.59% and
2.72% against 2.5% per rail.

Cause
-----

The eight slices draw 455 mW of the block's 470 mW, and sign-off places
each slice's share on the nodes of its M6 supply pins. The current leaves
the bumps on M9, spreads on M9 and M8, and comes down through M7 to the
slices' M6 straps. The top's M8 and M9 carried 1.6 um straps on a 10 um
and a 25 um pitch, a sixth and a sixteenth of each layer. Neither layer
carries a signal, since the router stops at M7.

The drop map of VSS from top-ir-1 (``doc/images/ir_vss_top_ir_1.png``,
written by ``scripts/ir_map.py``, full scale 15 mV, each slice drawn as
its one worst node) shows the drop rising between the bump columns and
along the south and north edges, not at one spot.

To compare grids quickly we solved the floorplan's grid alone with the
slices' power and the bumps as sources, in the router's own analysis with
sign-off's layer resistances. On the old grid this read 13.5 mV on VDD and
17.6 mV on VSS, near sign-off's 12.6 and 13.7 mV:

=======================================  ==========  ==========
Grid (floorplan, slices' power only)     VDD (mV)    VSS (mV)
=======================================  ==========  ==========
M8 1.6/10 um, M9 1.6/25 um (before)      13.5        17.6
M9 pitch 12.5 um                         12.7        16.0
M8 pitch 6 um                            10.1        13.5
both                                     9.6         12.1
both, M8 and M9 1.9 um wide (chosen)     8.2         10.5
=======================================  ==========  ==========

The M8 pitch helps most, since M8 is what spreads the current across the
M7 straps over a slice. The deck allows M8 and M9 up to 2 um wide, with
1 um of spacing between wide straps, so 1.9 um straps on a 6 um M8 pitch
(1.1 um apart) and a 12.5 um M9 pitch are close to the densest grid the
rules take. An M9 pitch of 10 um is refused by the grid generator, which
needs 10.6 um for a pair.

Fix
---

The top's M8 and M9 straps are 1.9 um wide, M8 on a 6 um pitch and M9 on
12.5 um, with every fourth M9 pair under a bump column. The feed points
were written again (``make top-power-sources``). The slice's grid, the
floorplan's outline, channels and keep-out are unchanged.

Results
-------

The trial top on the new grid (top-trial-b4) routed with no violation and
the same timing figures as on the old grid, since M8 and M9 carry no
signals. Its DRC and grid checks pass in the clean ``make signoff`` run
at 8eff7b7, whose IR check had not finished when this work was landed. The drop figures of the new grid are therefore those of the
floorplan model above, not of sign-off, and the IR rows stay in
``signoff/pending`` with top-ir-1's figures. The drop map after the
change is not drawn yet, since it needs sign-off's voltage table.
