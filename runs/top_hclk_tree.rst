Top hclk tree in the strip
==========================

The clean ``make signoff`` at 15e14bf (clean-3) gave SIGNOFF FAIL at the
top on one item, the clock-pin slew at TT, in both modes::

    FAIL  clocks       14 of 16 items passed, 7610 s
            fail slew/func/TT: 66.651 ps (at most 60), u_ahb_slave.ahb_hrdata[20]$_SDFFE_PP0P_/CLK; 13 of 10555 pins over
            fail slew/shift/TT: 66.651 ps (at most 60), u_ahb_slave.ahb_hrdata[20]$_SDFFE_PP0P_/CLK; 13 of 10555 pins over

The same item passed at 56.5 ps in clean-2. The slice of 15e14bf has new
timing views, the top was placed again on them, and the margin went.

Cause
-----

All 53 hclk sinks (the AHB slave's registers and one clock gate) stand in
the west half of the strip, at x 235 to 252 um and y 331 to 346 um. Every
one of the 26 buffers of the hclk tree stood in the channel between
slices 4 and 5, at x 144 to 147 um and y 325 to 330 um, so each leaf drove
its five to seven registers over about 100 um of wire. On extracted wires
at SS:

==============================  ==========  =======  ==========  ========
Leaf                            Cell        Loads    Wire (fF)   Slew ps
==============================  ==========  =======  ==========  ========
``clkbuf_leaf_8_hclk``          BUFx12f     6        15.0        71.3
``clkbuf_0__12262_`` (gated)    BUFx16f     7        n/a         67.2
``clkbuf_leaf_9_hclk``          BUFx12f     5        14.0        63.9
==============================  ==========  =======  ==========  ========

The flow's leaf resize on extracted wires had already taken these leaves
to the two largest buffers. The wire, not the drive, sets the slew.

Two things put the tree there. The strip's fence takes the hclk registers
and the logic that feeds them, but its search passes clock gates by, since
they are sequential cells, so the placer put the held-data gate in the
spine 140 um south of its registers. And the tree builder placed its
buffers outside the fence, in the nearest rows below it at the top of the
channel, where they stood right after the tree was built. The long-wire
repair of the clock nets after it also takes the hclk root back from the
pin beside them. The tree builder's own report showed it::

    [INFO CTS-0901]  Latency 300.6 - 306.0 ps, skew 5.4 ps, largest slew at a register 142.0 ps, wire 1226 um

Fix
---

- Placement (``flow/top/place.tcl``): every clock gate whose gated clock
  reaches a register of the fence joins the fence.
- Clock tree (``flow/top/cts.tcl``): after the clock-net repair, each hclk
  tree buffer moves to the middle of its loads, leaves first, and the root
  back beside the ``hclk`` pin. The buffers are then in the strip and join
  its fence with the other new cells before legalisation.

Results
-------

Trial top-hclk-1 ran the top's flow from placement to GDS with this change
on the clean-3 slice, in a build folder of its own (15e14bf plus the
change, which the main line carries as 475d8bd), and flat timing with the
eight slices.
The flow's leaf resize found no leaf over its 50 ps at SS, and the worst
clock pin of the design on extracted wires at SS is now 48.4 ps (an
output-assembly leaf of core_clk), against 71.3 ps on the hclk leaves
before.

==============================  ===============  ===============
Figure                          clean-3          top-hclk-1
==============================  ===============  ===============
hclk buffers in the strip       0 of 26          26 of 26
Worst clock-pin slew, SS (ps)   71.3 (hclk)      48.4 (core_clk)
Flow setup after the ECO (ps)   +44.9            +14.1
Flow hold after the ECO (ps)    +5.1             +5.1
Flat timing, setup / hold (ps)  +26.2 / +4.4     +14.1 / +3.9
==============================  ===============  ===============

Setup in the flow fell to +14.1 ps on a path from the retire scheduler's
``load_seq`` through the spine, which the hclk tree does not touch. The
placement of the whole top changes with one more cell in the fence, and
that path moved with it.

The sign-off command's clock, slack and electrical checks on that layout
(``signoff run signoff/vrc_top.toml --only clocks,slack,electrical -j 10``,
run top-hclk-signoff-1, 72 minutes) pass, with the clock-pin slew at
37.4 ps at TT::

    PASS  electrical   13 of 13 items passed, 2792 s
    PASS  slack        36 of 36 items passed, 2794 s
    PASS  clocks       16 of 16 items passed, 4286 s
    figures: period_ns=0.937 setup_slack_ns=0.022446 hold_slack_ns=0.000515

==============================  ===============  ==================
Sign-off figure                 clean-3          top-hclk-signoff-1
==============================  ===============  ==================
Clock-pin slew, TT (ps)         66.65 (fail)     37.4
Port skew core_clk, SS (ps)     28.4             34.9
Port skew hclk, SS (ps)         12.5             6.6
Mean hclk arrival, SS (ps)      254.8            128.8
Setup, func SS (ps)             +45.1            +22.4
Hold, func FF (ps)              +2.5             +0.5
==============================  ===============  ==================

The worst hold is now an input, ``fill_data[43]`` to the fill router's
``south_data[43]`` at FF, at +0.5 ps where the flow read +5.1 ps. It
passes, but with almost nothing in hand, and the placement that moved with
the fence also took 22.7 ps of setup. The other checks of the top (design,
bench, routing, DRC, LVS, IR and the rest) were not run on this layout, and
it has not been through a clean ``make signoff``.

In the clean run clean-4 at 0500b19 the top gave the same figures in its
whole sign-off (top-signoff-7, SIGNOFF PASS with 29 checks): 37.4 ps of
clock-pin slew at TT on ``u_output_assembly.g_slot[7].g_vertex[0].data[17]``,
0 of 10,555 pins over 60 ps, hclk's mean arrival 128.8 ps at SS, 95.5 ps
at TT and 76.6 ps at FF, and the hold of +0.5 ps at FF on the same input.
The class is closed.
