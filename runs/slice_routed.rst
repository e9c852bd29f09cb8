Slice routing: clock tree to GDS
================================

The placed slice (+50 ps with ideal clocks) was taken through the clock tree,
two repairs, global and detailed routing, fill and a last hold repair on
extracted wires. Every stage ran on six threads, and the whole chain from the
placed database to the views takes under two minutes.

Stages
------

Slack is read at SS for setup and at FF for hold, with 30 ps and 8 ps of
uncertainty and the 5% and 10% derates. The tree stage is timed at SS alone
and before any repair. Global-route and routed figures come from the routes
and from extraction, in that order.

=======================  ========  ===========  ========  ========  ========  ========  =========
Stage                    Wall (s)  Memory (MB)  WNS (ps)  TNS (ps)  Hold      Overflow  DRC
=======================  ========  ===========  ========  ========  ========  ========  =========
Placed, ideal clocks     9.0       542          +50.4     0         +27.1
Clock tree               4.3       480          -138.7    -1659     -24.0
Repair after the tree    15.5      933          +2.5      0         +10.7
Global route, first                             -26.3     -151      +0.3      86 (1)
Global route, repaired   16.7      1004         +24.7     0         +12.1     45 (1)
Detailed route           10.1      889                                                  0
Fill                     2.6       572
Hold repair, extracted   11.7      1231         +38.0     0         +12.6               0
Final database, DEF      5.7       842          +38.0     0         +12.6
Views, each corner       5         700
=======================  ========  ===========  ========  ========  ========  ========  =========

(1) Gcell edges over the capacity left after the 25% layer adjustment, one
track each, all at the inner edges of the two tag columns (x = 47 and 72 um).
Every one of them has free tracks, so the flow went on to detailed
routing, which finished with no violation after five passes.

The tree has 254 to 269 ps of latency with 15 ps of skew by the builder's
estimate. The clock gates sit near the root, about 110 ps ahead of the
flops that they gate, which is why the tree stage reads -139 ps before
repair: the enables of the 80 gates came from slow two-input gates at SS.
The repair fixed these by sizing.

Hold buffers
------------

The repairs added about 7,100 hold buffers, 5,100 of them on scan inputs.
A chain link is a QN pin wired to the next flop's SI pin a few microns away,
and at FF with 8 ps of uncertainty and the 12 ps margin almost every link
needs one. The buffers raise utilization from 53% to 57%, and the route was
still clean. Ordering the chains by clock leaf after the tree would save
some of them and is not done yet.

Clock slew at the SRAMs
-----------------------

The tree builder puts the macros on a tree of their own, so the SRAM clock
pins are taken off before the tree and joined to the register tree after
it. In the first routed layout they went onto the nearest leaf net. Sign-off
then found the clock slew over its 60 ps limit at TT on the eight leaves
that carried an SRAM::

    fail slew/func/TT: 90.814 ps (at most 60), u_lookup_pipeline.update_set[1]$_DFF_P_/CLK; 101 of 8385 pins over

Each SRAM now gets a BUFx4 of its own beside the nearest leaf buffer, driven
from that buffer's input net, so the SRAM is clocked one stage deep like the
flops of the leaf, and the leaf keeps its load.

Scan enable slew
----------------

Sign-off also found the scan enable over Liberty's 320 ps at SS on 72 flops::

    fail slew/func/SS: 72 pins over; worst rebuffer1098/A 0.358 ns (at most 0.32), u_lookup_pipeline.update_view[0][26]$_DFF_P_/SE 0.358 ns (at most 0.32)

Repair leaves nets under case analysis alone, and the functional constraints
hold ``scan_en`` at 0, so its tree was built once before placement and never
looked at again. The hold repair on extracted wires now frees it for a
``repair_design`` first (four drivers resized, one buffer added).

=========================  ==================  ==================
Figure                     First routed        SRAM buffers,
                                               scan enable repair
=========================  ==================  ==================
Setup, extracted (ps)      +34.1               +38.0
Hold at FF (ps)            +12.0               +12.6
Clock pins over 60 ps, TT  101                 0 (35.5 ps worst)
Scan enable pins over      72                  0
Router violations          0                   0
Design area                9,122 um2, 57%      9,124 um2, 57%
=========================  ==================  ==================

Estimates and extraction
------------------------

Setup reads 14 ps better on extracted wires than on the global routes, and
hold 1.5 ps worse. An extraction reaches the timer only once its SPEF is read
back. The first final stage missed that and reported slack with no wires at
all (+103 ps setup, -18.5 ps hold), so every routed stage now writes its
SPEF and reads it again. The SRAM views are typical only, so every path
through a macro is an estimate.

The picture shows the cells packed into the upper two thirds of the core and
only fill in the south third, which the placement leaves empty. The tag
columns' edges, where the global route is tightest, would gain from
spreading the lookup logic south.
