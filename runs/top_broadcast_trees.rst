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
Global placement places the drivers against them, and afterwards each
buffer is moved back to its place in the spine from the positions of its
loads and source, and the next legalisation takes the nearest free sites.
Repair may still add buffers on the nets between them. Each slice's
reset copy register and its inverter are placed in the spine at that
slice's ``core_rst_n`` pin, so that the synchronizer's net to the eight
copies runs along the spine and each copy's run to its slice is short.

At the end of the ECO the flow times the slices' pins of every tree at SS
with the scan ports' case analysis lifted, once with each mode's
constraints, writes ``reports/broadcast_func.rpt`` and
``reports/broadcast_shift.rpt``, and stops if a tree reaches fewer than
eight slices or a pin is over 320 ps. Run with a limit of 150 ps on the
layout of top-broadcast-2, the check stopped with ``17 trees over 150 ps
at the slices``.

Trials
------

All three runs laid out the top of release 1.0's netlist against release
1.0's slice views (layout only, in a build folder of their own).

1. top-broadcast-1: a hub driving the four column buffers. The routed
   trunk of ``scan_en`` was 418 um long, and its far column buffer saw
   460 ps. The ECO's scan-tree repair then tried to put a buffer in front
   of a held column buffer and stopped (RSZ-3006).
2. top-broadcast-2: hub, two branches and four columns. Worst slew at
   the slices 205.9 ps (``u_slice3/fill_data[57]``), ``scan_mode``
   193.0 ps. The scan-tree repair now leaves the broadcast trees to their
   own check.
3. top-broadcast-3: as 2, with the reset copies placed and the ECO's hold
   target at 14 ps (*Hold at FF, flow against sign-off*).

=========================  ============  ============  ============
Flow figure                Release 1.0   top-broad-    top-broad-
                           (clean-4)     cast-2        cast-3
=========================  ============  ============  ============
Setup at placement (ps)    +47.1         +82.0         +82.0
Setup after the tree (ps)  +5.7          +29.7         +29.7
Setup before the ECO (ps)  +14.5         not kept      +60.9
Setup after the ECO (ps)   +14.1         +30.8         +46.0
Hold after the ECO (ps)    +5.1          +10.1         +13.5
ECO hold buffers           159           not counted   2,783
Worst tree slew (ps)                     205.9         206.1
Router violations          0             0             0
=========================  ============  ============  ============

Setup improved at every stage, because the drivers of the slices' inputs
are now placed against a fixed structure instead of eight pins spread
over the die.
