Scan-enable slew at the top
===========================

Before
------

top-signoff-4 (the clean ``make signoff`` at 8eff7b7) failed its
electrical check in both modes at SS, on the SE pins of the AHB slave::

    fail slew/func/SS: 16 pins over; worst u_ahb_slave.u_held_gate.u_icg/SE 0.3538 ns (at most 0.32), u_ahb_slave.ahb_hrdata[26]$_SDFFE_PP0P_/SE 0.348 ns (at most 0.32)
    fail slew/shift/SS: 16 pins over; worst u_ahb_slave.u_held_gate.u_icg/SE 0.3538 ns (at most 0.32), u_ahb_slave.ahb_hrdata[26]$_SDFFE_PP0P_/SE 0.348 ns (at most 0.32)

The other pins over were the rest of the AHB slave's read-data and held
registers, ``u_output_assembly.prim_valid`` (336 ps, on another net of the
tree) and ``rebuffer676/A`` on the scan_mode tree (325 ps).

Diagnosis
---------

On the final database, the worst net (``net624``) is driven by a BUFx3 at
(246, 195) um. Its 15 loads are one buffer beside the driver, 13 scan
flops at about (240, 333) um and the AHB slave's clock gate at (146, 328)
um: a 136 um run from a small driver to 14 loads. Placement's repair built
the tree on estimated wires, where it met 320 ps; nothing looked at the tree
again once routed, because ``scan_en`` and ``scan_mode`` are held at 0 in
the functional constraints that the flow times, so their nets have no slew
in the flow's timing at all.

Attempts
--------

1. ``repair_design -case_ports -slew_margin 5`` in the first round of the
   repair on extracted wires (run eco-trial-1, not committed). It mended
   the 14 slew misses, but it also took 224 long wires and 1,594 nets into
   or over the slices, inserting 1,775 buffers in 1,742 nets and resizing
   1,486 cells. Setup fell to -62.0 ps after the round and came back to
   +10.5 ps only after three rounds, against +61.0 ps without it.
2. Repair of the scan trees alone (``repair_scan_trees`` in
   ``flow/top/eco.tcl``, run eco-trial-2). The buffer trees of the two
   ports are walked through buffers and inverters, the case analysis is
   lifted so that their slews are timed on the extracted wires, and each net
   whose loads read more than 290 ps (the cells' limit is 320 ps at SS)
   gets a BUFx4f halfway between its driver and those loads, which it then
   drives. The functional value is set again after. A second pass found
   no net over.

After
-----

eco-trial-2 inserted five buffers. The flow's figures after the three
repair rounds stayed as they were: setup +61.0 ps, hold +5.0 ps, no router
violation. ``signoff run signoff/vrc_top.toml --only electrical,clocks`` on
that layout (run top-elec-1) passed every slew, capacitance and fanout
item; the only failure was the pending row that the fix had made stale,
which has left the list. Its clock checks passed port skew and clock slew
as on the layout before (top-clocks-1). The worst pin in the functional mode at SS is now
``rebuffer6241/A`` at 283 ps against 320 ps.
