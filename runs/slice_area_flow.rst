Slice area: SRAM clock buffers, hold repair and port buffers
============================================================

The slice of 78d40c5 (miss table with the data-store pair map and the
entry freed on its arrival write) synthesizes to 20,904 cells, 837 more
than the slice that was signed off. Laid out with the flow of the main
line (run slice-area-flow-0, on the netlist of this build), it fills
53.1% of its core when placed and 56.8% at the final layout, outside 53%
within 3%::

    FAIL utilization: 56.8% of the core, target 53% within 3%
    FAIL scan enable: reaches 8465 of 8465 scan flops, widest net 66 pins, limit 64

Cause
-----

Cell area by class, from the LEF outlines of the final DEF with the
fillers left out (a script outside the repository, as in *Slice
utilization*):

=============  =================  =================
Class          Main flow (um2)    This flow (um2)
=============  =================  =================
Flops, gates   3,109.5 (8,545)    3,109.5 (8,545)
Logic          1,334.0 (11,986)   1,336.3 (11,951)
Repair         203.2 (2,461)      212.4 (2,522)
Port buffers   47.9 (469)         48.5 (475)
Clock tree     161.6 (821)        168.4 (983)
Hold buffers   426.4 (5,482)      129.4 (1,628)
Taps           68.8 (2,359)       68.8 (2,359)
Total          5,351.3            5,073.2
=============  =================  =================

The slice grows by 595 um2 after placement, and the hold buffers take 426
of it. Two causes had been found in a trial of these changes (*Miss rate
over whole waves*, section *Area of attempt 3*). The SRAM clock pins hang on a
BUFx4 of their own beside a register leaf, and that buffer clocked the
SRAMs 30 to 50 ps after the flops of their leaf, so the SRAM inputs had
to be padded. Hold repair also padded every end that was near its
margin, not only those that missed it.

The widest scan enable net reached 66 flops because the placement's setup
repair took buffers out of the tree that was built before global
placement, whose widest net had 33 pins.

Fix
---

Four changes of the slice's flow:

1. The SRAM clock buffer is a BUFx12f (``sram_clock_buffer``).
2. Hold repair keeps nothing in hand at ends that meet their margin, and
   the scan stitches are repaired with 2 ps beyond the constraints'
   uncertainty (``scan_hold_margin``, 0 before).
3. The 507 buffers and inverters of the scan enable tree are held from
   detailed placement on, so no later repair takes them out.
4. Before its last repair, the ECO puts a BUFx4 at the pin of every input
   whose routed wire inside the slice runs over 20 um
   (``port_wire_limit``), legalizes it and routes it incrementally. The
   timing model counts that wire as the pin's capacitance, which the top
   then drives.

The first try of the third change (run slice-area-flow-1, a67e564) held
the tree's nets as well. The repair at global route could then no longer
split one of them, and sign-off found 13 pins of that net over the slew
limit::

    FAIL  electrical   9 of 13 items passed, 424 s
            fail slew/func/SS: 13 pins over; worst u_miss_table.g_entry[17].u_data_gate.u_icg/SE 0.5648 ns (at most 0.32), ...

The flow's own report did not show it, because the constraints hold the
scan enable constant and the timer then computes no slew there. Only the
buffers are held now (run slice-area-flow-2, 7081c6e), and the net meets
its limit with the scan enable freed.

Hold buffers added by each stage (the repair's own count of inserted
buffers). The trial run slice-missrate-area-2 had the same flow
changes, with five port buffers:

=========================  =================  =================  =================
Stage                      slice-area-flow-0  slice-area-flow-2  slice-missrate-
                           (main flow)        (this flow)        area-2
=========================  =================  =================  =================
Repair after the tree      3,080              1,292              1,292
Global route               1,424              305                305
ECO, extracted wires       1,021              31                 31
Total                      5,525              1,628              1,628
=========================  =================  =================  =================

Port buffers
------------

The ECO placed six buffers. Pin capacitance is read from the SS and FF
timing models that the flow writes for the top, before (main flow) and
after:

=================  ===========  =================  =================
Input              Wire before  Main flow (fF)     This flow (fF)
                   ECO (um)
=================  ===========  =================  =================
lookup_seq[0]      92.0         9.13 / 9.20        0.67 / 0.74
lookup_seq[4]      92.8         10.15 / 10.22      0.65 / 0.73
lookup_seq[6]      91.2         9.20 / 9.27        0.65 / 0.73
lookup_seq[7]      94.9         9.47 / 9.54        0.66 / 0.74
scan_mode          26.4         6.42 / 6.84        0.69 / 0.77
fill_entry[0]      25.0         3.87 / 3.94        3.31 / 3.39
=================  ===========  =================  =================

The pin of fill_entry[0] lies above the east tag column, so the
legalizer placed its buffer 7.4 um west and 5 um below it, and 16.6 um
of wire remain. Every input wire of the final slice is now 16.6 um or
shorter, and the largest pin capacitance of the model is 3.54 fF at SS
(fill_data[123]), against 10.15 fF before. The 31 fill_data inputs over
2 fF carry at most that, on 15.9 um of wire or less.

The test and control inputs were decided from the same figures:

- scan_mode gets a buffer. Its pin drove 26.4 um of wire to an INVx4,
  the first of four inverters that reach seven ends (4.55 to 5.16 fF on
  the extracted net before the ECO). The buffer brings the model's pin
  to 0.69 / 0.77 fF, so the top's tree for this net sees eight small
  loads of known size.
- scan_en gets none. The first cell of its tree (508 cells in 13 levels
  to 8,465 scan enables and 80 clock-gate test enables) stands 1.2 um
  from the pin, and the model reads 0.45 / 0.48 fF. A buffer would add a
  stage ahead of the tree and gain nothing at the top.
- core_rst_n gets none: 6.6 um of wire to its port buffer, 1.71 / 1.78
  fF.
- slice_id gets none: 7.6 to 13.0 um of wire, 1.75 to 2.12 fF at SS,
  and the top ties it, so no path is timed through it there.

The clock (core_clk) is left to the tree.

Results
-------

Both runs used the netlist of 78d40c5 synthesized in this build, on six
threads. The flow's figures come from the final report on extracted
parasitics, with setup at SS and hold at FF.

==================================  =================  =================
Figure                              slice-area-flow-0  slice-area-flow-2
                                    (main flow)        (this flow)
==================================  =================  =================
Utilization, placed                 53.1%              53.2%
Utilization, final                  56.8%              55.1%
Hold buffers (final DEF)            5,482              1,628
Cell area (um2)                     5,351.3            5,073.2
Setup at SS (ps)                    +34.8              +20.8
Hold at FF (ps)                     +4.6               +2.1
Widest scan enable net (pins)       66                 33
Floorplan check, final              2 faults           0 faults
==================================  =================  =================

The routed ECO finished with no router violation, and the final report
lists no slew, capacitance or fanout violation. Setup at SS falls by 14
ps. The worst path runs from the request FIFO's write pointer to the
compare register and passes a hold buffer of 65.5 ps.

Sign-off
--------

The whole sign-off of the slice ran once on slice-area-flow-2, without
``--record`` (run slice-area-flow-2-signoff, six jobs, 16.6 min). Every
check passes but the comparison with the recorded figures, which are the
main line's slice::

    FAIL  record       11 of 14 items passed, 0 s
            fail cell_area_um2: 5004.4, recorded as 5115.5 (within 102)
            fail synth_cells: 20904, recorded as 20067 (within 401)
            fail wire_length_um: 2.6903e+05, recorded as 2.3883e+05 (within 4.78e+03)
    SIGNOFF FAIL vrc_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

It reads +39.9 ps of setup at func SS and +1.2 ps of hold at func FF,
19.6 ps of port skew, 36.9 ps of clock slew, 0.797% of IR drop, 59.2 mW,
no judged DRC marker, all mutants and 95% of the control mutants killed,
and 98.2% of lines and 97.4% of branches covered. The lock check did not
apply in this worktree.

The worst hold end is a scan stitch between two miss-table entries
(``u_miss_table.g_entry[26].data[4]`` to ``g_entry[27].data[5]``), with
1.2 ps left beyond the 8 ps of hold uncertainty. Flat timing has read
hold 4 to 6 ps worse inside a block than the block alone, so it may miss
there.

Not run
-------

No top was laid out on this slice, so flat timing, the hand-off check of
the timing model against flat timing, the top's sign-off and the top's
repair of the scan_mode tree are unchecked. The scan shift and
four-state simulations of the layout were not run. The scan enable tree
still starts with an HB1xp67 delay cell, which the tree's repair before
global placement takes because the cells that synthesis may not use are
barred only from detailed placement on. This was left as it is.

Scan stitches at 5 ps
---------------------

With 2 ps kept at the scan stitches the slice's sign-off read +1.2 ps of
hold at func FF, which leaves little for flat timing at the top. 3a00229
keeps 5 ps there. The slice's sign-off then reads +4.0 ps of hold at func
FF and +65.2 ps of setup at func SS, and the final layout fills 55.5% of
the core (slice-scanmargin-1-signoff). Release 1.1's clean run at 003fe8f
gives the same figures (slice-signoff-13), and the top laid out on this
slice passes its sign-off, flat timing and the hand-off check of the
models against flat timing (top-signoff-12, flat-13, handoff-6).

Port buffers at every input pin
-------------------------------

With 20 um as the limit, the top timed on the slice's models read up to
0.157 ps of hold away from flat timing, most of it the top's driver of a
pin whose 6 to 16 um of slice wire the model lumps at the pin
(``runs/handoff.rst``). Since ea6219e the ECO brings the first buffer of
every input with more than 2 um of wire to its pin, moving the port buffer
where that is the pin's only load, and routes and extracts the moves before
its hold repair. The decisions above for ``scan_mode``, ``core_rst_n`` and
``slice_id`` therefore no longer stand: their buffers move to the pin like
the others, and ``scan_en`` still keeps its tree. On the trial slice
(slice-portpin-1) 215 buffers moved and one was inserted, the flow reads
+53.0 ps of setup and +5.1 ps of hold after the ECO, as in clean-10, and the
final layout has 27,043 cells and 55% of the core in the flow's own
report.
