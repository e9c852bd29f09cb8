Top placement: repair order and scan pins
=========================================

With the strip fenced, the placed top still missed on the nets that cross a
row of slices, either between the strip and the spine or from the north scan
pins to the slices. Run top-place-2 (f082ed9) missed by 362 ps. Its worst
paths ran up and down across the north row several times::

    load_slew11382/A   226.8  296.5   (strip)
    load_slew11383/A   226.3  167.4   (spine)
    load_slew11380/A   225.4  296.5   (strip)
    load_slew11381/A   225.6  167.7   (spine)
    u_core_registers.read_data[31]$_DFF_P_/D   1228.4 ps, -313 ps

Repair had planned these buffers from where global placement left the
cells, some of them still inside a fence or a channel. Legalising then moved
the cells out and left the buffers behind, so a chain between two cells 10 um
apart crossed the row of slices six times. The flow now legalises right after
global placement and only then repairs. The channels stay blocked until the
first legalisation, and only the last timing repair may put repeaters there.

The slices' scan pins had been placed over the nearest open channel. The
slice keeps its scan pins near its west end, so for slices 2 and 6 the
chains ran 80 um east to a channel and back. The pins of each slice's
chains now stand above the slice's own scan pins, found in its LEF, and the
wires come straight down over the north slice on M7.

Late repair left runs of buffers in series, each driving only the next one
a few microns away. On the scan outputs of the south slices, seven such
buffers cost about 120 ps. The flow removes every buffer that a buffer drives
alone within 5 um (1,037 of them) and repairs once more.

===========  ========  =======================================  ========  =========
Run          Commit    Change                                   WNS (ps)  TNS (ps)
===========  ========  =======================================  ========  =========
top-place-2  f082ed9   fences, slice LEF, estimated timing      -362      -32,233
top-place-3  c461461   legalise first, scan pins over the       +32       0
                       slice's scan pins
top-place-4  c461461   the slice's own timing views             -142      -5,302
top-place-5  c461461   RTL of 3139c8b                           -86       -677
top-place-6  83ebd63   port buffers kept, series buffers        -14       -36
                       removed
top-place-7  b687e5d   denser M7 grid, closed middle channel,   -8.6      -42
                       every series buffer removed, two last
                       repairs
===========  ========  =======================================  ========  =========

The last five runs use the slice's LEF and Liberty as the slice's flow wrote
them at 22:29, and top-place-5 to 7 a netlist that the project's synthesis
script made from the RTL of 3139c8b (36,512 cells, 9,597 registers). The
timing is at SS with 5% derates, 30 ps of setup uncertainty and ideal clocks.

Between top-place-6 and 7 the results moved by up to 100 ps on small
changes (the M7 pitch, the pin order), always on the scan outputs and on the
crossings to the AHB slave. Two causes stood out and are fixed in
top-place-7. Buffers that repair put at the top of the north middle channel
reached the strip only through the spine, since the keep-out closes that
channel, so the channel now keeps no rows. And one repair after legalising
still gained 60 ps by sizing alone, so the flow now ends with two such
rounds. Removing every buffer that a buffer drives alone (3,772 of them)
rather than only those within 5 um gained another 30 ps.

In top-place-7 only the scan outputs of the south slices miss, in the
functional mode::

    scan_out[0] (output)     392.00  400.59   -8.59 (VIOLATED)
    scan_out[9] (output)     392.00  400.59   -8.59 (VIOLATED)
    scan_out[13] (output)    392.00  397.48   -5.48 (VIOLATED)

The slice's own view gives 230 to 237 ps from the clock to ``scan_out``, so
the top has about 160 ps for the 200 um to the north edge, 128 um of it
over the north slice without a cell site. The three known risks are met:

==================================  =====================================  ==========
Risk                                Worst path                             Slack (ps)
==================================  =====================================  ==========
Read buses at the east edge         u_slice0 to u_output_assembly          +11.6
                                    .lane_slot[9]
                                    prim_data[263] to its pin              +67.2
Fill broadcast to 96 slots          u_slice3 to u_assembly_queue           +50.2
                                    .slot_ready[23]
                                    fill_valid to u_fill_router            +193.5
North side split by the keep-out    AHB pins to u_ahb_slave                +588.2
                                    crossings, 937 ps bound                +295.1
==================================  =====================================  ==========

The placed top holds 46,396 cells in 7,611 um2 besides 8,160 taps, with
8.6% SLVT. Hold reads +10.4 ps with ideal clocks. The floorplan check passes
(keep-out, pin sides, channels of 11.66 um, orientation, layers, a scan
enable tree of 10 levels and at most 37 pins a net, five chains over all
9,597 scan flops). An IR analysis by hand, fed at the bumps, with the top's
cells at their default activity (26 mW) and no power in the slices, dropped
0.90% on VDD and 0.89% on VSS. Placement took 88 s and 1.04 GB on four
threads, the floorplan 4.5 s.

The plan puts the queue at the centre of the spine. The placer puts it
next to the index input, with its registers between x = 36 and 207 um, and
the broadcast still meets. A fence was tried for the queue's registers and
the logic that feeds them (14,159 cells) in a 100 um box at the centre. The
broadcast gained 13 ps, but the box kept the repeaters of slice 2's scan
outputs out of the middle of the spine, and those paths lost 135 ps
(WNS -148 ps). The flow keeps the queue where the placer puts it.

A global route of the placed design, run by hand and not part of the flow,
left 23 gcell edges on M6 over capacity, each by one track, all in the
first gcell rows at the south pins, where the shader nets start north over
slices 1 and 2. M4 and M6 are 29% and 26% used. Clock tree, hold
repair and detailed routing have not been run. The figures rest on the
slice's first views and move with them.
