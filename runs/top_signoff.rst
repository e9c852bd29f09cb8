Top sign-off on the first routed layout
=======================================

``signoff run signoff/vrc_top.toml -j 5`` ran on the final DEF and GDS of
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

Whole run on the clean route
----------------------------

The top's whole sign-off ran on top-eco-4 (aa3a4a6, with the GDS merge of
7b6925d and the slice of ece7856) in 143 minutes on six jobs, 12.5 GB at
most. The run on top-eco-3 before it was stopped after 30 minutes for this
layout. The verdict was FAIL with 22 checks passed::

    PASS  lock, size, structure, design, equiv, rtl, bench, coverage,
          gatesim, mutants, placement, grid, corners, drc, exceptions,
          constrained, sdc, power, macros, routing, levels, goals
    FAIL  crossings    fail unlisted/func: 32 crossings with no [[crossing]] entry:
                       scan_in[31] (asynchronous) to u_slice7.scan_in[3] (core_clk)
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.096765 ns (at most 0.04685),
                       u_index_input.skid_beat[3]$_DFF_P_/CLK at 0.7688, mean 0.672;
                       859 of 1470 port registers over
                       fail slew/func/TT: 69.085 ps (at most 60),
                       u_ahb_slave.ahb_hrdata[10]$_SDFFE_PP0P_/CLK; 5 of 10513 pins over
    OPEN  ir           error drop/VDD: power.sources: ['M9', 8.4, 18.6] lies on no wire of VDD
    FAIL  lvs, parasitics, slack, electrical: only their pending rows, under which
          nothing failed any more

Slack passes at every mode and corner: +6.8 ps of setup at func SS and
+0.8 ps of hold at func FF, with no slew, capacitance or fanout miss. The
router's checker, the trace of opens and shorts, LVS and the DRC deck find
nothing (the deck ran on 407 windows of 10 um). Line and branch coverage is
100%, the mutant score 96.7% (control 90%), and the workload takes
469.8 mW at TT, 455.1 mW of it in the SRAMs' stated power.

- Crossings. The setup false path on the scan inputs makes them
  asynchronous to the crossing search, which then sees them reach the
  slices' scan pins. They now have an entry of scheme ``other`` in
  functional mode, with the same reason as the exception.
- IR. The grid draws the VSS strap of each M9 pair first, and the feed
  points stood on the wrong strap of each pair. The power-source script now
  puts VDD one strap and gap east, as the DEF shows.
- Clock slew. Five clock pins of the AHB slave's read-data registers see
  69.1 ps at TT, over ASAP7's 60 ps.
- Port skew. The tree balances the slices' pins and the top's flops as one
  group, so registers on port paths spread up to 96.8 ps from the mean at
  SS. The index input's registers at the west end of the spine are the
  latest. Sign-off holds them to 5% of the period, 46.9 ps. The tree must
  build the port registers as a group of their own near the mean.

Both clock items stay open in ``signoff/pending``.

With the feed points on their own straps, a run of ``--only ir,crossings``
(top-ir-1, 45 minutes) passed the crossings and computed the drop::

    PASS  crossings    9 of 9 items passed, 774 s
    OPEN  ir           fail drop/VDD: 1.7964 % (at most 1.5), 12.6 mV at u_slice2 (339.81, 34.505)
                       fail drop/VSS: 1.9593 % (at most 1.5), 13.7 mV at u_slice2 (339.792, 35.152)

With the slice's own 0.79% and 0.76% the block reaches 2.59% and 2.72%
against 2.5% (``scripts/check_ir_sum.py``). The worst point lies in slice 2,
next to the column under the keep-out, where no bump stands. The slices
draw almost all of the block's 470 mW, and reach the top's grid through
the M7 straps over them alone. A denser M8 and M9 mesh over the slices, or
wider M7 straps, is the next thing to try. The drop rests on the SRAMs'
stated power and is an estimate.
