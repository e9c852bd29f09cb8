Slice placement: placed timing
==============================

The placed slice of commit 84f3ba9 (netlist with 40 miss entries, 20,336
cells) meets 937 ps at the slow corner with 66 ps to spare, against the
target of no worse than -47 ps. Timing is read with the functional
constraints: 30 ps of setup uncertainty, 5% OCV on cells and nets, 10% on
the two macros, which have a typical view only, and ideal clocks.

======================================  ==========================
Figure                                  Placed slice
======================================  ==========================
Outline                                 120.528 x 134.46 um
Utilization (cells, taps, macros)       52.0% of 16,076 um2
Cells (no taps)                         22,710, SLVT 3.0%
Worst setup slack, TNS                  +66.4 ps, 0
Worst hold slack (ideal clocks)         +25.1 ps
Global route estimate                   22% of the tracks, 1 overflow
Static IR drop estimate                 0.68% VDD, 0.63% VSS
======================================  ==========================

Worst paths
-----------

The worst paths run from the miss table's order head to the index of the
miss request, through the 40-entry select (logic depth counts the cells
between the two registers).

======  =====  ==============================================  ==============================================
Slack   Depth  Start                                           End
======  =====  ==============================================  ==============================================
+66.4   22     u_miss_table.order_head[0]                      u_miss_table.miss_index[8]
+67.2   20     u_miss_table.order_head[0]                      u_miss_table.miss_index[7]
+67.7   22     u_miss_table.order_head[0]                      u_miss_table.miss_index[2]
+69.0   16     read_valid_q                                    u_data_store.read_data[81]
+69.6   14     u_data_store.candidate_select[1][31]            u_data_store.read_data[96]
+70.2   2      u_miss_table.bcast_entry[4]                     port bcast_entry[4]
======  =====  ==============================================  ==============================================

The tag compare, from the tag macros' read data to the compare-stage
registers, is the path that the floorplan was drawn for. With the two tag
columns 25 um apart and the lookup logic between them it has 114 ps to
spare. The macro's clock to read data takes 240 ps of the cycle with the 10%
derate.

======  =====  ==============================================  ==============================================
Slack   Depth  Start                                           End
======  =====  ==============================================  ==============================================
+113.6  15     u_lookup_pipeline.g_tag[3] rdata_out[35]        u_lookup_pipeline.update_mask[4]
+119.2  15     u_lookup_pipeline.g_tag[1] rdata_out[3]         u_lookup_pipeline.update_mask[7]
+119.8  17     u_lookup_pipeline.g_tag[2] rdata_out[3]         u_lookup_pipeline.update_mask[6]
======  =====  ==============================================  ==============================================

Run time
--------

Each stage ran on four threads.

=================  ========  ===========
Stage              Wall (s)  Memory (MB)
=================  ========  ===========
Floorplan          1.9       241
Power grid         1.7       271
Scan swap          1.1       245
First placement    3.0       338
Stitch, placement  13.8      558
Repair, detail     11.3      536
Views, each        3.5       368
=================  ========  ===========

The CI target (the flow through global placement, its checks and the early
sign-off) takes about four minutes, most of it in the early sign-off.

Checks
------

On this placement the floorplan check, the constraint, macro and supply
check and the SLVT check pass, and the early sign-off gives PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passed. Each check
fails on its own bad input in ``tests/cases`` (``make check-cases``): the
slice and top floorplan cases, an SLVT-heavy netlist, a constraint that
matches no port, a clock without port delays, two overlapping tag macros
and a cell with its VDD pin open.

Not run here: the clock tree, hold repair, routing, extraction and the
shift mode, which the later stages take on. The top's floorplan check has
only run on its bad input.
