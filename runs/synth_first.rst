First synthesis of both levels
==============================

The slice and the top were synthesized from commit 30e2d74 at the slow corner
(SS), with LVT, RVT and SLVT cells, flops in LVT, registers kept as written and
the slice as a black box at the top. Both netlists are free of the withdrawn
macro. The slack below is the synthesis estimate of the layout, with the
functional constraints.

=========  ======  =========  ==========  ==========  ========  =====
Level      Cells   Registers  Area (um2)  Slack (ps)  Estimate  SLVT
=========  ======  =========  ==========  ==========  ========  =====
vrc_slice  17,206  6,982      6,848       +6          26,000    2.7%
vrc_top    35,043  7,770      5,287       +1          18,000    2.1%
=========  ======  =========  ==========  ==========  ========  =====

The LVT share is 42.9% in the slice and 24.9% at the top, and the rest is RVT.
Both levels stay far under the SLVT limit of 32%.

Port paths and the clock tree
-----------------------------

The first slice run missed the clock by 3 ps on a path that has no logic at all::

    Note: [FLOW-046] the latest path runs from u_data_store.read_data[51]$_DFF_P_/QN to read_data[51]

Synthesis counted the port delays from the clock source, so an output lost the
estimated depth of the clock tree. The port budgets count from the mean clock
arrival at the registers instead, so the synthesis script now gives the clocks
a latency of zero, which times the ports from the registers' edge. On the same
RTL the slice went from 3 ps short to 2 ps to spare, and the latest path is now
inside the lookup pipeline.

Slice size and the miss table
-----------------------------

The slice comes out well under its estimate. Most of its registers are in the
miss table (5,440 of 6,982), so it was synthesized at other values of
``MISS_ENTRIES`` to see how the count moves.

============  ======  =========  ==========  ==========
Miss entries  Cells   Registers  Area (um2)  Slack (ps)
============  ======  =========  ==========  ==========
16            11,520  4,243      5,701       +7
24            14,182  5,614      6,261       +7
32            17,206  6,982      6,848       +6
40            20,180  8,353      7,443       +1
============  ======  =========  ==========  ==========

Each entry adds about 360 cells, nearly all of them the 128-bit fill and its
index. Even 40 entries, the largest accepted value, leave the slice about
5,800 cells under 26,000, so 40 comes nearest the estimate. Reaching 26,000
would take about 56 entries, outside the accepted range.

Top size
--------

The top is almost twice its estimate. Of its 7,770 registers, 4,112 are in the
output assembly buffer (eight primitives of 384 bits with their batch tags) and
2,193 in the assembly queue. The write and read selection of those two stores
accounts for most of the 27,000 logic cells. The plan already put the top's
own units at about 21,000 cells.

What was not checked
--------------------

No layout was made, so the slack is an estimate and says nothing about hold.
The top was timed without a view of the slice, whose ports were taken to meet
their own budget. The macros have a typical view only, so every figure that
rests on the tag or data read is an estimate. The early sign-off check of the
constraints passed on both netlists.
