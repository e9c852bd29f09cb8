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
6,100 um2 of cells. The slice's netlist with 40 miss entries has 20,336
cells in 3,777 um2, 8,384 of them flops. Scan flops are 0.073 um2 larger
than plain ones and the tree and repair add about 10%, so we plan for
4,827 um2 of cells. The macros take 3,745 um2 (four 256x64 macros of
16.72 x 42 um and four 64x64 register files of 8.36 x 28 um), and the core
is (4,827 + 3,745) / 0.53 = 16,174 um2.

The outline then follows from the stack of slices. With slice width W and
height H, 12 um channels, a 40 um spine and a 35 um strip, the die is
``4W + 36`` wide and ``2H + 75`` tall. Setting the ratio to 3:2 gives
``4W + 36 = 1.5 (2H + 75)``, and with ``W H = 16,174`` um2 the slice is
120.1 um by 134.2 um. W is rounded up to 0.432 um (sites and M5 tracks)
and H to 0.54 um (two rows).

The first routed tops showed that 40 um of spine is too little (see the
spine's wires below), so the spine is now 60 um. The slice keeps its
shape, and the die keeps 3:2 by margins at the west and east edges, which
the index input and the output assembly use.

The top's floorplan script reads W and H from the slice's LEF and snaps
each step to the grids that the layout needs.

- The slices stand on a 0.432 um grid, the least common multiple of the
  site width and the M5 pitch, so that the slices' M5 pins land on the
  top's tracks. The column pitch is the largest multiple of the grid that
  keeps the channel at 12 um or less, 306 x 0.432 = 132.192 um, which
  leaves channels of 11.664 um.
- The south row stands on a strip of four rows (1.08 um) that holds the
  buffers of the south pins. Its top row touches the slices and takes no
  cells.
- The spine starts on the first row boundary above the south row and the
  north row on the first row boundary 60 um above that, so the spine is
  60.21 um. The strip is the north row's top plus 35 um, rounded up to a
  row, or 35.1 um. The die is then 365.31 um tall.
- The rows of slices are ``3 x 132.192 + 120.528 = 517.104`` um wide. Half
  of what 3:2 adds to that, rounded down to the slice grid, is the margin
  at each side edge, 15.12 um, and the die is 547.344 um wide.

============================  =======================
Item                          Size
============================  =======================
Slice                         120.528 x 134.46 um
Channel between slices        11.664 um
Margin at the west and east   15.12 um
South strip                   1.08 um (y 0 to 1.08)
Spine                         60.21 um (y 135.54 to 195.75)
North strip                   35.1 um (y 330.21 to 365.31)
Die                           547.344 x 365.31 um (1.498 : 1)
PLL keep-out                  30 x 30 um, 5 um halo
============================  =======================

These figures move with the slice's netlist, since its outline does. The
plan's slice of 128 x 145 um gave a die of about 548 x 365 um in the same
way.

The strip is 35 um because the keep-out is 30 um tall and its halo adds 5
on the south side. The keep-out is centred on the north edge, over the
middle channel of the north row, and with its halo it spans 40 x 35 um and
the whole height of the strip. Over that area we block placement and every
metal, M1 to M9, so no cell, pin, wire or supply strap of the block lies
under or beside the PLL. The strip's rows are cut at the halo.

The keep-out splits the strip in two, and a wire from one half to the other
must run down through the spine. Each half is therefore a fence in
placement. The west half holds the AHB slave (every ``hclk`` register and
the logic that feeds it or the AHB outputs) and the buffers of its pins.
The east half holds only the buffers of the north pins on that side. No
core logic may enter either half. Left free, the placer drew the core's
event counters into the strip after the AHB read data, 150 um from the
slice events that they count.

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
the spine, so the lane logic of a column serves both. The slices are found
by their master, and ``u_sliceN`` takes the place of slice N.

=====  ===========  ==========  ===========
Slice  x (um)       y (um)      Orientation
=====  ===========  ==========  ===========
0      15.12        1.08        R0
1      147.312      1.08        R0
2      279.504      1.08        R0
3      411.696      1.08        R0
4      15.12        195.75      MX
5      147.312      195.75      MX
6      279.504      195.75      MX
7      411.696      195.75      MX
=====  ===========  ==========  ===========

The channels keep their rows. They are blocked while the top's cells are
spread and first legalised, so they stay for routing, and are then opened
to the repeaters of the last timing repair. A net that crosses a row of
slices finds no other cell site over its 134 um. The north channel in the
middle is the exception. Its top ends under the keep-out, so a repeater
there reached the strip only by way of the spine, 298 um round, and the
channel keeps no rows.

The south pins' buffers stand in the strip under the south row, each right
above its pin. An outside driver alone could not meet the slew limit across
a slice's 134 um of M7, and the router, which enters an M7 pin from M6,
found the slices' M6 obstruction right above pins at the die's edge. The
input buffers are BUFx6f, since they drive the run across the slice.

The top routes on M1 to M7, but it may cross a slice only on M7, which runs
north to south. Every east-west wire of the top therefore runs in the spine
or the strip. The shader request and fill pins reach the spine over slices
1 and 2 on M7 and through the channel between them. The AHB handshake
crosses the north row the same way, from the slave in the strip to the
core registers in the spine.

Spine
-----

The spine is set by its wires, not its cells. The estimate below was made
for a 40 um spine, whose 833 horizontal M4 tracks and 625 M6 tracks it
filled to 79%. The heaviest cut is just east of the centre, where the fill
router sits.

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
capacity where the top's cells are sparse. The lane logic ORs the slices'
read data column by column from the west, so that the placer can join
each column's two slices to the lanes as they pass. If the eight read
buses ran east unmuxed, the bundle would grow to 768 wires between the
third and fourth columns. Each 5 um more of spine adds about 180 tracks,
and 7.5 um of width to keep 3:2.

The estimate proved low. Counting the nets of the placed 40 um top whose
pins span each cut, 1,300 to 1,570 crossed every cut between x = 100 and
400 um, and the first two detailed routes left thousands of faults on M2
and M4 between x = 350 and 425 um, where the output assembly adds its own
wiring (runs/top_route.rst). The spine therefore grew by 20 um, which adds
about 720 tracks and brings the cut near 60% of M4 and M6.

From west to east the spine holds the index input at the west edge, the
assembly queue next to it, the fill router, miss arbiter, retire scheduler
and core registers at the centre, and the output assembly ending at the
east edge. The queue sits west of the centre, where the index input draws
it, and its broadcast from the far slices still meets.
The top's cells fill about 40% of the spine's area.

Pins
----

=====  ============================  =====  ======  ===========================
Edge   Ports                         Pins   Layers  Where
=====  ============================  =====  ======  ===========================
West   ``idx_*``                     107    M4, M6  the spine's west end
East   ``prim_*``                    394    M4, M6  the spine's east end
South  ``shreq_*``, ``fill_*``       182    M7      middle, over slices 1 and 2
North  ``ahb_*``, ``hclk``,          92     M5      west of the keep-out
       ``hresetn``, ``core_clk``,
       ``core_rst_n``, the ``hclk``
       chain (bit 37)
North  the top's core chains (bits   12     M5      east of the keep-out
       32 to 36), ``scan_en``,
       ``scan_mode``
North  each slice's four chains      64     M5      above the slice's scan pins
=====  ============================  =====  ======  ===========================

Pins use every third track of their layer, 0.144 um apart on M4 and M5
and 0.192 um on M6 and M7. The east edge is the tightest. Its 394 pins
need about 32 um of the spine's 40 um on M4 and M6 together, so they are
spread over both layers and the whole spine edge. The south pins must be on
M7, because they enter above the slices. They are centred on the middle
channel and spread about 27 um to each side, between the M7 supply
straps. On the north edge each group takes the free tracks nearest its
target. The clock and reset pins sit next to the keep-out on its west side
(the PLL drives the clock from there), then the AHB pins and the ``hclk``
chain. The top's five core chains and ``scan_en`` and ``scan_mode`` sit
next to the keep-out on its east side. The four chains of each slice pass
straight through the top, so their pins stand above the slice's own scan
pins, and both slices of a column share one group of 16 pins. Their wires
come down over the north slice on M7.

Slice floorplan
---------------

Inside a slice the pin edge faces the spine, and the floorplan follows the
lookup and retire paths.

- The four tag register files stand in two columns of two near the middle
  of the slice, close to the pin edge, with their pins facing each other
  across about 25 um. The compare, way select and victim choice sit
  between them, so the one-cycle compare spans only that gap.
- The four data macros stand in two columns of two against the slice's
  west and east edges, with their pins facing the centre. Pair 0 (data
  macros 0 and 1) is on the west side and pair 1 on the east side. Each
  pair holds four ways of every set, the even ways of an even set and the
  odd ways of an odd set in pair 0.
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

The top's grid has these layers. Each strap set is a VSS and a VDD strap.

=====  ==================  ============  ==========================================
Layer  Width               Pitch         Connection
=====  ==================  ============  ==========================================
M1/M2  0.018 um rails      one row       to M7 by via stacks in the spine and strip
M7     0.544 um            4.32 um       to the slices' M6 straps, cut pitch 0.078 um
M8     1.6 um              10 um         to M7, cut pitch 0.078 um
M9     1.6 um, 4 um apart  25 um         to M8, cut pitch 0.114 um; the top's pins
=====  ==================  ============  ==========================================

The cut pitches keep V6 and V7 at least 45 nm apart and V8 57 nm apart, as
the DRC deck asks, also in the via stacks from the rails to M7. The M7
pitch was halved from 8.64 um after the top's own cells alone dropped 1.5%
on VSS, because every rail was fed only once in 8.64 um through a single
stack of vias. M8 and M9 carry only power. The kit gives them no
resistance, so the flow sets 8.4 and 8.9 mohm/um for its own analysis.

The bumps sit on a 50 um grid from (12, 25) um, with VDD and VSS
alternating along each column, and each takes a 16 um pad. A pad that
would reach into the keep-out or its halo is left out, which leaves 69
bumps. Every other M9 pair is centred under a bump column, so each bump
lands on its own rail's strap. The floorplan writes the bump positions to
``build/vrc_top/bumps.csv``, from which the IR analysis takes its feed
points.

The static IR drop limit of 2.5% per rail is shared between the levels
because their drops add. The slice gets 1.0% (6.3 mV at 0.63 V) and the
top 1.5% (9.5 mV). The macros' power is fixed by the *Erigeron-VRC
specification*, section Memories, and the logic's share comes from the
workload's activity on the placed design.

Placed top
----------

``make top-place`` places the top and ``make top-picture`` draws it into
``build/vrc_top/top.png``. The placement keeps the top's cells in the spine
and the strip by three rules.

- Each half of the strip is a fence. The west half holds the AHB slave (the
  ``hclk`` registers and the logic that feeds them or the AHB outputs) and
  its pin buffers, the east half only the buffers of its pins.
- The channels are blocked until the first legalisation, and after it only
  timing repair may put repeaters there. The north middle channel is
  blocked throughout.
- Cells are legalised before repair plans any buffer, so that no buffer is
  planned over a slice, where no cell can stand.

The units of the spine then fall in data-flow order without guides of
their own. The placed figures and the three known risks are in the run
record *Top placement: repair order and scan pins*, and the choice of
fences in *Top placement: fences in the strip*.
