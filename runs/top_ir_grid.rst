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

To compare grids quickly, the floorplan's grid was solved alone with the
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

The clean ``make signoff`` at 8eff7b7 rebuilt the layout of top-trial-b4,
and its top run (top-signoff-4) computed the drop on the new grid::

    FAIL  ir           2 of 3 items passed, 6367 s
            fail pending/*: nothing fails under the pending row vrc_top:ir:*: remove the row

Its only failure was the project's stale pending row. From its voltage
tables:

=========  ==============  ==============  ==========================
Rail       top-ir-1        top-signoff-4   Worst point
=========  ==============  ==============  ==========================
VDD        12.6 mV, 1.80%  8.77 mV, 1.25%  ``u_slice2`` (339.8, 34.5)
VSS        13.7 mV, 1.96%  8.03 mV, 1.15%  ``u_slice2`` (339.8, 35.2)
=========  ==============  ==============  ==========================

With the slice's 0.79% and 0.76% the block comes to 2.04% and 1.91%
against 2.5% per rail. That sum was taken by hand, since the top's run had
not written its report when the work was landed, so ``scripts/check_ir_sum.py``
did not run on it. The slices now draw 58.56 mW each from their own
workload run, so the total is 484 mW. The VSS map after the change is
``doc/images/ir_vss_top_signoff_4.png`` on the same 15 mV scale.
