Top sign-off on the first routed layout
=======================================

We ran ``signoff run signoff/vrc_top.toml -j 5`` on the final DEF and GDS of
top-route-1 (flow 24ccd35 and 665fa53, filled straight from the routed
database because the route had not closed). The run was stopped after 68
minutes, while the DRC deck was still running. These are the lines it had
printed::

    PASS  lock, size, design, placement, equiv, rtl, bench, coverage,
          gatesim, mutants, power, grid, macros, corners
    FAIL  structure    fail unread_input: 31 unread inputs not listed under [[allow]]
    FAIL  lvs          fail gds/cells: 1310438 cells differ between the GDS and the database
    ERROR ir           error drop/VDD: power.sources: ['M9', 9.2, 18.6] lies on no wire of VDD
    FAIL  crossings    fail other/core_rst_n: matches no crossing that an earlier entry has not taken
    FAIL  electrical   fail slew/func/SS: 122 pins over; worst rebuffer597/A 0.8028 ns (at most 0.32)
    FAIL  parasitics   fail SS: 1 of 61515 loaded nets have no or partial parasitics: net5976
    FAIL  slack        fail setup/func/SS: -0.45154 ns, core_rst_n to u_core_reset.u_reset_sync.stage1
                       fail hold/func/FF: -0.050414 ns, fill_data[107] to u_fill_router.south_data[107]

The setup misses other than ``core_rst_n`` are small at SS on extracted
wires, and hold fails on the fill inputs by about 50 ps at every corner.
The feed points stood 0.8 um beside the M9 straps, since the grid script's
offset places a strap's centre, and the configuration now has them on the
straps. The GDS merge dropped the fillers and M1 wires, so LVS traced
nothing. DRC, routing, clocks, sdc, constrained and exceptions had not
reported when the run was stopped, and the verdict was not reached.

A second route (top-route-2) ran with the rails held one site off the
slices and M2 to M4 cut by 0.5, 0.3 and 0.3 in global routing. The cut
overflowed 81,335 gcell edges and was taken out of the flow again. The
router left 7,549 violations, and the repair on extracted wires (5,868 hold
buffers and an incremental route) left 5,903 with hold at -3 ps and
``core_clk`` setup at -65 ps. That layout was not filled or signed off.

=============  =============  ========  ========  ======  ==========
Run            Stage          WNS (ps)  TNS (ps)  Hold    Violations
=============  =============  ========  ========  ======  ==========
top-route-1    routed         -451.5                -52.5   14,585
top-route-2    routed                                      7,549
top-eco-1      repaired       -65       -1,538    -3      5,903
=============  =============  ========  ========  ======  ==========

The figures of top-route-1 are sign-off's, those of the others the flow's
own on extracted wires. Hold of top-route-1 is at SS and FF alike.
