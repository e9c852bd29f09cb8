Erigeron-VRC integration notes
==============================

Erigeron-VRC is a hard block placed once in each of the GPU's two
geometry front ends. The two copies share nothing. Index
fetch sits to its west, the binning unit to its east, the position shader
to its south, and the AHB fabric, the GPU PLL and the test controller to
its north. These notes list what chip integration has to provide and what
it receives.

Hand-over
---------

=================================  ============================================
View                               Contents
=================================  ============================================
GDS and LEF of ``vrc_top``         the full block, eight slices included
Liberty of ``vrc_top``             one view for each of SS, TT and FF
Netlists                           the top and the slice, after routing
SPEF                               each level, at each corner
SDC                                one file for each mode, ``func`` and
                                   ``shift``
Slice abstract and timing model    LEF and Liberty of ``vrc_slice``
Top database                       the routed top with the eight slice
                                   placements
Data-store memory map              the *Erigeron-VRC data-store memory map*
=================================  ============================================

``make handoff`` collects these views from the final databases into
``build/handoff``, one folder for each level and one for the constraints,
and writes ``manifest.tsv`` with each file's size, sha256, level, corner,
and the run and commit of the database that it came from. It runs no layout
stage, and ``HANDOFF_SOURCE`` can point it at another build folder. The
constraints read the sign-off command's ``sdc.tcl`` as installed, and each
mode's file reads ``margins.sdc`` from its own folder.

A few things about the views are worth knowing:

- ASAP7 has one set of RC rules, so the SPEF files of the three corners of
  a level are one extraction under three names.
- The Liberty area of each level is its outline (16,206.195 um2 for the
  slice, 199,950.237 um2 for the top), not the area of the cells inside.
- The timing models were written from the functional constraints without
  their input drivers. Path exceptions with ``-through`` or ``-to`` stay
  out of a model, so it can be tighter than the block's own timing.
- The supply pins of both abstracts also list the ends of the M1 and M2
  rails (and of the M5 or M8 straps) where they meet the outline. The top's
  M9 straps reach 9 nm beyond its outline at the north and south edges.

The SRAMs have only typical Liberty, so every timing and power figure that
depends on them is an estimate.

Placement
---------

The north edge must face the GPU PLL. A 30 x 30 um keep-out, centred on the
north edge, is reserved for the PLL, which chip integration places there.
The block has no cell, pin or wire inside it, and no cell in its 5 um
halo. The block routes its signals on M1 to M7 and its power on M8 and M9,
so chip-level wires must not cross it. The outline and the pin sides are
fixed by the *Erigeron-VRC floorplan*.

Clocks and resets
-----------------

``core_clk`` comes from the GPU PLL at 1.067 GHz and ``hclk`` from the AHB
fabric at 400 MHz. The two have no phase relation. In scan shift the
tester drives both at 100 MHz.

``core_rst_n`` may be asserted and released at any time, because the block
synchronizes it. ``hresetn`` must be released synchronously to ``hclk``.
Their minimum lengths, and what each does alone, are in the *Erigeron-VRC
interface*, section Resets. Two of its rules reach beyond the block:

- The position shader must be reset together with the core. The block
  forgets its outstanding requests, and a fill that arrives for one of them
  later is dropped.
- After test, ``core_rst_n`` must be asserted before functional traffic.

Neighbours
----------

Every data interface is a valid and ready pair, and the block registers
every port. The neighbours must keep to these rules.

================  ==============================================================
Neighbour         Rule
================  ==============================================================
Index fetch       Holds a beat stable while ``idx_valid`` is high and
                  ``idx_ready`` low. Marks the first triangle of each draw with
                  ``idx_draw_start``, which drains the block and sweeps its tags
                  before the next triangle enters.
Binning unit      May hold ``prim_ready`` low for any time. The block then stops
                  taking beats once its buffers fill.
Position shader   Answers every request exactly once, with the request's tag,
                  in any order. Must not stop answering while the block waits,
                  because a draw start and a full miss table both wait for
                  fills.
AHB fabric        Decodes the block's 4 KB window into ``ahb_hsel``. Uses word
                  transfers only. Allows the wait states that the interface
                  gives for a core register.
================  ==============================================================

Port timing
-----------

The port budgets and the driver and load they assume are in the
*Erigeron-VRC interface*, section Port timing. A budget counts from the
mean clock arrival at the block's port registers, so the chip's clock
tree must deliver ``core_clk`` to the block's clock pin with the latency
that the Liberty view gives.

Power
-----

The block's grid ends in an M8 and M9 mesh under bumps on a 50 um grid. Its
static IR drop is within 2.5% of the supply per rail, counted from the
bumps, so the chip's own drop to the bumps comes on top. The macro power
that the IR analysis assumes is in the *Erigeron-VRC specification*,
section Memories.

Test
----

The block has 38 scan chains on ``scan_in[37:0]`` and ``scan_out[37:0]``,
numbered as the interface's test section says. Chain 37 is clocked by
``hclk`` and the others by ``core_clk``. ``scan_mode`` stays high for the
whole test and ``scan_en`` selects shift. The stitching records each
chain's length and polarity, because ASAP7's scan flop inverts and a chain
may therefore invert its data. In functional mode the scan outputs follow
the last flop of their chain, and the block's constraints time no setup on
the scan ports, so the chip must not use them outside test. Their hold is
timed in both modes.

Limits worth knowing
--------------------

- The lookup and retire latency bounds hold without slice conflicts. A
  draw-start triangle waits for the drain and the tag sweep first.
- With all misses in one slice, the slice adds nine cycles of its own to
  every shader round trip, which shows when the round trip is short, and a
  cold stream into one slice runs at about half a miss per clock. Misses
  spread over the slices run at one per clock. The *Erigeron-VRC
  specification*, section Throughput, gives the figures.
