Broadcast trees to the slices
=============================

Cause
-----

With the slice's ECO port buffers (*Slice area: SRAM clock buffers, hold
repair and port buffers*), the slices' ``scan_mode`` pins showed 0.68 fF
instead of 9.98 fF in their timing models. The top's placement repair,
which sizes a net by its pin loads, then built no tree on ``scan_mode``,
and the ECO's scan-tree repair, one buffer halfway per pass, could not
reach all four columns. Sign-off's electrical check failed in both modes
at SS (top-portbuf-signoff-1)::

    fail slew/func/SS: 10 pins over; worst u_slice..../scan_mode 0.7997 ns (at most 0.32)

The net was never designed. It only had a tree while the slices' pin
capacitance was large enough for repair to notice it.

Fix
---

``flow/top/broadcast.tcl`` finds by query every net that reaches one pin
of all eight slices, 241 of them in the top's netlist: ``scan_en``,
``scan_mode``, ``lookup_seq``, ``lookup_rem``, ``lookup_set``,
``head_seq``, ``retire_pulse``, ``inval_start``, ``fill_entry`` and
``fill_data``. The clock is left to the clock tree. Before global
placement each net gets a tree of its own:

===========  ==================  =============================================
Level        Cell                Place
===========  ==================  =============================================
Port buffer  BUFx12f             at the pin, in its half of the north strip
             (ports only)
Hub          BUFx12f             middle of the spine, under or over the
                                 driver or port, between the two branches
Branch       BUFx8               middle of the spine, between its two columns
Column       BUFx6f              middle of the spine, between the pins of
                                 slices c and c + 4
===========  ==================  =============================================

The buffers are held against repair, so the structure stays as built.
Global placement places the drivers against them. Afterwards each buffer
is moved back to its place from the positions of its loads and source,
and the runs from a hub to its branches get BUFx8 repeaters, so that no
run is longer than 70 um. Each tree takes a row of its own in the middle
60% of the spine, and the next legalisation takes the nearest free sites.
Repair may still add buffers on the nets between them. Each slice's reset
copy register and its inverter are placed in the spine at that slice's
``core_rst_n`` pin, so that the synchronizer's net to the eight copies
runs along the spine and each copy's run to its slice is short.

At the end of the ECO the flow times every input of each tree and the
slices' pins that it reaches at SS, with the scan ports' case analysis
lifted, once with each mode's constraints. It writes
``reports/broadcast_func.rpt`` and ``reports/broadcast_shift.rpt``, and
stops if a tree reaches fewer than eight slices or a pin is over 320 ps. Run with a limit of 150 ps on the
layout of top-broadcast-2, the check stopped with ``17 trees over 150 ps
at the slices``.

Trials
------

Every run laid out the top of release 1.0's netlist against release 1.0's
slice views, in a build folder of its own.

1. top-broadcast-1: a hub driving the four column buffers. The routed
   trunk of ``scan_en`` was 418 um long, and its far column buffer saw
   460 ps. The ECO's scan-tree repair then tried to put a buffer in front
   of a held column buffer and stopped (RSZ-3006).
2. top-broadcast-2: hub, two branches and four columns. Worst slew at
   the slices 205.9 ps (``u_slice3/fill_data[57]``), ``scan_mode``
   193.0 ps. The scan-tree repair now leaves the broadcast trees to their
   own check.
3. top-broadcast-3: as 2, with the reset copies placed and the ECO's hold
   target at 14 ps (*Hold at FF, flow against sign-off*). Its sign-off
   (``signoff run signoff/vrc_top.toml --only slack,electrical,clocks``,
   top-broadcast-3-signoff) passed slack, with hold +6.6 ps at func FF,
   but failed electrical on one pin in every mode and corner::

       fail slew/func/SS: 1 pins over; worst broadcast_240_branch_0/A 0.3723 ns (at most 0.32)

   That is the west branch of the ``scan_mode`` tree, 160 um from its hub
   at the scan pins' x. The flow's check had read only the slices' pins.
   The clocks group was stopped unread, because the next trial overwrote
   the layout under it.
4. top-broadcast-4: repeaters every 70 um at most between a hub and its
   branches (533 in all), and the check on every input of a tree. Worst
   slew 310.2 ps at ``u_slice5/scan_mode``: with every buffer on the
   middle row of the spine, legalisation had moved that tree's column
   buffer 40 um west along the row, and its run to the two slices grew
   to 136 um. Flow setup fell to +17.8 ps.
5. top-broadcast-5: each tree on a row of its own. Worst slew 184.5 ps
   over every pin of every tree (``u_slice3/fill_data[29]``), scan_mode
   176.8 ps.

==========================  ===========  ===========  ===========  ===========
Flow figure                 Release 1.0  top-broad-   top-broad-   top-broad-
                            (clean-4)    cast-2       cast-3       cast-5
==========================  ===========  ===========  ===========  ===========
Setup at placement (ps)     +47.1        +82.0        +82.0        +83.9
Setup after the tree (ps)   +5.7         +29.7        +29.7        +32.5
Setup before the ECO (ps)   +14.5        not kept     +60.9        +51.7
Setup after the ECO (ps)    +14.1        +30.8        +46.0        +27.2
Hold after the ECO (ps)     +5.1         +10.1        +13.5        +13.6
ECO hold buffers            159          not counted  2,783        1,841
Worst tree slew (ps)                     205.9        206.1        184.5
                                         (slices)     (slices)     (every pin)
Router violations           0            0            0            0
==========================  ===========  ===========  ===========  ===========

Setup improved at placement and after the tree, because the drivers of
the slices' inputs are placed against a fixed structure instead of eight
pins spread over the die. The ECO's hold repair to 14 ps takes most of
that back on the same paths. The sign-off figures of the release are in
*Release 1.1*.
