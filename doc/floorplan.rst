Erigeron-VRC floorplan
======================

The die is a 3:2 rectangle, wider than tall. The eight slices stand in two
rows of four. Between the rows runs a horizontal spine that holds most of
the top logic, and along the north edge runs a strip that holds the PLL
keep-out, the AHB slave and the north pins. Data enters on the west end of
the spine and leaves on its east end, which is the direction that the
retire lanes already run.

.. code-block:: text

   +---------------------------------------------------------------+
   |  AHB slave, AHB and clock pins  [ PLL ]  top scan pins        |  strip
   +---------------+---------------+---------------+---------------+
   |    slice 4    |    slice 5    |    slice 6    |    slice 7    |  north row (MX)
   +---------------+---------------+---------------+---------------+
   | index input    queue, fill router, arbiter   output assembly  |  spine
   +---------------+---------------+---------------+---------------+
   |    slice 0    |    slice 1    |    slice 2    |    slice 3    |  south row (R0)
   +---------------+---------------+---------------+---------------+
                         shader request and fill pins

Sizes
-----

The slice's core holds its cells after scan, the clock tree and repair,
and its eight macros, at 53% utilization. The plan started from about
6,100 um2 of cells. The first synthesis of the slice gave 17,266 cells in
3,190 um2, 6,986 of them flops. Scan flops are 0.073 um2 larger than plain
ones and the tree and repair add about 10%, so we plan for 4,069 um2 of
cells. The macros take 3,745 um2 (four 256x64 macros of 16.72 x 42 um and
four 64x64 register files of 8.36 x 28 um), and the core is
(4,069 + 3,745) / 0.53 = 14,744 um2.

The outline then follows from the stack of slices. With slice width W and
height H, 12 um channels, a 40 um spine and a 35 um strip, the die is
``4W + 36`` wide and ``2H + 75`` tall. Setting the ratio to 3:2 gives
``4W + 36 = 1.5 (2H + 75)``, and with ``W H = 14,744`` um2 the slice is
115.3 um by 127.8 um. W is rounded up to 0.432 um (sites and M5 tracks)
and H to 0.54 um (two rows).

============================  =======================
Item                          Size
============================  =======================
Slice                         115.344 x 127.98 um
Channel between slices        12 um
Spine                         40 um
North strip                   35 um
Die                           497.4 x 331.0 um
PLL keep-out                  30 x 30 um, 5 um halo
============================  =======================

A script of the flow derives the outline from a slice netlist in the same
way, so these figures move when the netlist does. The top's floorplan reads
the slice's size from its LEF and places the slices on a 1.728 um grid,
the least common multiple of the site width and the M3, M5 and M7
pitches, so that slice pins land on the top's tracks.

The strip is 35 um because the keep-out is 30 um tall and its halo adds 5
on the south side. The keep-out is centred on the north edge, over the
middle channel of the north row. It holds no cell, pin or wire of the
block, and its halo holds no cell. The keep-out splits the strip in two.
The AHB slave, its pins and the clock and reset pins sit on the west side,
and the top's scan pins on the east side.

Slice placement
---------------

==========  =================  ===========  ================================
Slices      Row                Orientation  Pin edge
==========  =================  ===========  ================================
0 to 3      south, west to     R0           north, facing the spine
            east
4 to 7      north, west to     MX           south, facing the spine
            east
==========  =================  ===========  ================================

Slices of one column (0 and 4, 1 and 5, and so on) face each other across
the spine, so the lane logic of a column serves both. Every channel between
neighbouring slices is 12 um.

The top routes on M1 to M7, but it may cross a slice only on M7, which runs
north to south. Every east-west wire of the top therefore runs in the spine
or the strip. The shader request and fill pins reach the spine over slices
1 and 2 on M7 and through the channel between them. The AHB handshake
crosses the north row the same way, from the slave in the strip to the
core registers in the spine.

Spine
-----

The spine is set by its wires, not its cells. Its 40 um give about 833
horizontal M4 tracks and 625 M6 tracks. The heaviest cut is just east of
the centre, where the queue and fill router sit.

=========================================  ======
Wires across the cut east of the centre    Count
=========================================  ======
Retire lanes (four of 128 bits) and tags   536
Miss requests of the four east slices      160
Fill bus                                   138
Lookup bus                                 107
Results and broadcasts of the east slices  100
Read requests to the east slices           60
Head, pulses, credits, status, events      50
Total                                      about 1,150
=========================================  ======

That is about 79% of the M4 and M6 tracks, and M2 adds some local
capacity where the top's cells are sparse. The lanes are muxed in each
slice column as they pass. If the eight read buses ran east unmuxed, the
bundle would grow to 768 wires between the third and fourth columns. The
spine is the first place to look if global routing overflows. Each 5 um
more of spine adds about 180 tracks, and 7.5 um of width to keep 3:2.

From west to east the spine holds the index input at the west edge, the
assembly queue, fill router, miss arbiter, retire scheduler and core
registers at the centre, and the output assembly ending at the east edge.
The top's cells use only about a quarter of the spine's area.

Pins
----

=====  ============================  =====  ======  ===========================
Edge   Ports                         Pins   Layers  Where
=====  ============================  =====  ======  ===========================
West   ``idx_*``                     107    M4, M6  the spine's west end
East   ``prim_*``                    394    M4, M6  the spine's east end
South  ``shreq_*``, ``fill_*``       182    M7      middle, over slices 1 and 2
North  ``ahb_*``, ``hclk``,          90     M5      west of the keep-out
       ``hresetn``, ``core_clk``,
       ``core_rst_n``
North  the top's scan chains and     12     M5      east of the keep-out
       ``scan_en``, ``scan_mode``
North  each slice's four chains      64     M5      above the slice's column
=====  ============================  =====  ======  ===========================

Pins use every third track of their layer, 0.144 um apart on M4 and M5
and 0.192 um on M6 and M7. The east edge is the tightest. Its 394 pins
need about 32 um of the spine's 40 um on M4 and M6 together, so they are
spread over both layers and the whole spine edge. The south pins must be on
M7, because they enter above the slices.

Slice floorplan
---------------

Inside a slice the pin edge faces the spine, and the floorplan follows the
lookup and retire paths.

- The four tag register files stand in two columns of two near the middle
  of the slice, close to the pin edge, with their pins facing each other
  across about 25 um. The compare, way select and victim choice sit
  between them, so the one-cycle compare spans only that gap.
- The four data macros stand in two columns of two against the slice's
  west and east edges, with their pins facing the centre. Ways 0 to 3 (the
  first pair) are on the west side and ways 4 to 7 on the east side.
- The retire data register and the slice's port registers sit along the
  pin edge.
- The miss table fills the half of the slice away from the pin edge, where
  its fills travel to either data column.

The macros' pins are all on one long side, on M4. A macro on the west side
of a slice is mirrored so that its pins face east.

Routing layers and power
------------------------

==========  ==================  ===========================================
Level       Signal layers       Power
==========  ==================  ===========================================
Slice       M1 to M6            rails on M1 and M2, straps up to M6, brought
                                out as M6 straps
Top         M1 to M7            rails on M1 and M2, M7 straps joining the
                                slices' M6, M8 and M9 mesh
==========  ==================  ===========================================

M8 and M9 carry only power. They are fed from bumps on a 50 um grid, whose
positions the power scripts state. The static IR drop limit of 2.5% per
rail is shared between the levels because their drops add. The slice gets
1.0% (6.3 mV at 0.63 V) and the top 1.5% (9.5 mV). The macros' power is
fixed by the *Erigeron-VRC specification*, section Memories, and the
logic's share comes from the workload's activity on the placed design.
