Slice placement: placed timing
==============================

The placed slice of commit 01aa876 (netlist with 40 miss entries, 20,336
cells) meets 937 ps at the slow corner with 48 ps to spare, against the
target of no worse than -47 ps. Timing is read with the functional
constraints: 30 ps of setup uncertainty, 5% OCV on cells and nets, 10% on
the two macros, which have a typical view only, and ideal clocks.

======================================  ==========================
Figure                                  Placed slice
======================================  ==========================
Outline                                 120.528 x 134.46 um
Utilization (cells, taps, macros)       52.6% of 16,011 um2
Cells (no taps)                         23,018, SLVT 3.3%
Worst setup slack, TNS                  +48.0 ps, 0
Worst hold slack (ideal clocks)         +25.5 ps
Global route estimate                   23% of the tracks, no overflow
Static IR drop estimate                 0.64% VDD, 0.58% VSS
======================================  ==========================

Worst paths
-----------

The worst paths run from the retire read request to the data store's
candidate select, and from the miss table's order head to the index of the
miss request, through the 40-entry select. Logic depth counts the cells
between the two registers.

======  =====  ==============================================  ==============================================
Slack   Depth  Start                                           End
======  =====  ==============================================  ==============================================
+48.0   22     read_way_q[2]                                   u_data_store.candidate_select[1][39]
+52.4   22     read_way_q[2]                                   u_data_store.candidate_select[1][38]
+52.8   18     read_way_q[2]                                   u_data_store.candidate_select[0][38]
+54.0   14     u_miss_table.busy[13]                           u_lookup_pipeline.update_allocate
+58.1   21     u_miss_table.order_head[1]                      u_miss_table.miss_index[5]
+58.4   19     u_miss_table.order_head[1]                      u_miss_table.miss_index[6]
======  =====  ==============================================  ==============================================

The tag compare, from the tag macros' read data to the compare-stage
registers, is the path that the floorplan was drawn for. With the two tag
columns 25 um apart and the lookup logic between them it has 93 ps to
spare. The macro's clock to read data takes 240 ps of the cycle with the 10%
derate.

======  =====  ==============================================  ==============================================
Slack   Depth  Start                                           End
======  =====  ==============================================  ==============================================
+92.9   15     u_lookup_pipeline.g_tag[2] rdata_out[34]        u_lookup_pipeline.update_mask[4]
+94.9   15     u_lookup_pipeline.g_tag[2] rdata_out[34]        u_lookup_pipeline.update_mask[6]
+96.8   14     u_lookup_pipeline.g_tag[2] rdata_out[34]        u_lookup_pipeline.update_take_word[6]
======  =====  ==============================================  ==============================================

Run time
--------

Each stage ran on four threads.

=================  ========  ===========
Stage              Wall (s)  Memory (MB)
=================  ========  ===========
Floorplan          2.3       241
Power grid         1.4       260
Scan swap          1.3       245
First placement    2.8       338
Stitch, placement  13.0      546
Repair, detail     12.4      520
Views, each        3.4       369
=================  ========  ===========

The CI target (the flow through global placement, its checks and the early
sign-off) takes about three and a half minutes, most of it in the early
sign-off.

The same scripts also ran in plain OpenROAD, as a check that they keep to
its commands. Two fixes came of it: macro names are now given with their
escapes, and the path report reads the start from the path's pins. Its fresh
grid check also found the south rail with no via, which the router's check
had let pass, so the rows now stop short of the south edge too. That run
placed the slice at -101 ps (TNS -341 ps) in about seven minutes, since its
repair leaves more behind.

Checks
------

On this placement the floorplan check, the constraint, macro and supply
check and the SLVT check pass, and the early sign-off gives PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passed. Each check
fails on its own bad input in ``tests/cases`` (``make check-cases``): the
slice and top floorplan cases, an SLVT-heavy netlist, a constraint that
matches no port, a clock without port delays, two overlapping tag macros
and a cell with its VDD pin open.

On the top's placed DEF of b687e5d the floorplan check passes pin sides,
orientation, channels (6.48 um at most), layers and all 37 chains, and fails
the keep-out: the north row ends 28.6 um below the north edge, so slices 5
and 6 reach 1.4 um into the 30 um keep-out and 6.4 um into its halo.

Not run here: the clock tree, hold repair, routing, extraction and the
shift mode, which the later stages take on.
