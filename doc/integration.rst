Erigeron-VRC integration notes
==============================

Erigeron-VRC is a hard block placed once in each of the GPU's two geometry
front ends, and the two copies share nothing. Index fetch sits to its west,
the binning unit to its east, the position shader to its south, and the AHB
fabric, the GPU PLL and the test controller to its north. These notes give
what chip integration must provide and what it receives. Figures are from
the runs named beside them. Unless a figure says otherwise, it comes from
the clean ``make signoff`` at e74d8af (run clean-11, release 1.1).

Hand-over
---------

=================================  ===========================================
View                               Contents
=================================  ===========================================
GDS of ``vrc_top``                 the full block, eight slices included
Top database                       the routed top with the eight slice
                                   placements (DEF and database)
Netlists                           the top and the slice, after routing
SPEF                               each level, one RC set for all corners
SDC                                one file for each mode, ``func`` and
                                   ``shift``, under ``constraints/``
Slice abstract and timing model    LEF, and Liberty at SS, TT and FF, of
                                   ``vrc_slice``
Top abstract and timing model      LEF, and Liberty at SS, TT and FF, of
                                   the whole block (``vrc_top``)
Data-store memory map              the *Erigeron-VRC data-store memory map*
=================================  ===========================================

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
- The *Erigeron-VRC data-store memory map* puts way w of set s in pair
  ``w[0] ^ s[0]`` at word ``{w[2:1], s}``, as release 1.1's views do.
  Release 1.0's views put way w in pair ``w[2]`` at word ``{w[1:0], s}``,
  so a memory test on those views must use that earlier map.

The SRAMs have only typical Liberty, so every timing and power figure that
depends on them is an estimate.

Placement and the PLL keep-out
------------------------------

The die is 547.344 x 365.31 um. The north edge must face the GPU PLL, which
chip integration places in the 30 x 30 um keep-out centred on that edge
(x 258.672 to 288.672 um, y 335.31 to 365.31 um). With its 5 um halo the
reserved box spans x 253.672 to 293.672 um and y 330.31 um up to the edge.
Inside that box the block has no cell, pin, wire or supply strap on any
layer from M1 to M9, so the PLL and its wiring may use any layer
there. Outside the box the block uses M1 to M7 for signals and M8 and
M9 for its power mesh over the whole die, so no chip-level wire may cross
the block. The outline, the pin sides and the keep-out are set by the
*Erigeron-VRC floorplan*.

``core_clk`` and ``core_rst_n`` have their pins on M5 right beside the halo
on its west side (x 251.58 and 251.72 um), where the PLL drives the clock.

Pins and budgets
----------------

The block has 851 signal pins. Each lies at the die edge on the layers
below.

=====  =====  ======  ===========================================================
Edge   Pins   Layers  Ports
=====  =====  ======  ===========================================================
West   107    M4, M6  ``idx_*``
East   394    M4, M6  ``prim_*``
South  182    M7      ``shreq_*``, ``fill_*``, in the middle over slices 1 and 2
North  168    M5      ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``,
                      ``ahb_*`` and chain 37 west of the keep-out.
                      ``scan_en``, ``scan_mode`` and chains 32 to 36 east of
                      it. The eight slice chains of each column above that
                      column.
=====  =====  ======  ===========================================================

Port delays count from the mean clock arrival at the block's registers,
not from the clock pin. An input delay is the time that the neighbour's
launch and wire may take after that arrival, and an output delay is what
the neighbour needs before it captures. The ready signal of each
handshake takes its interface's budget.

===========  ===================================  ========  ========  =========
Edge         Ports                                Clock     Input     Output
===========  ===================================  ========  ========  =========
West         ``idx_*``                            core_clk  380 ps    380 ps
East         ``prim_*``                           core_clk  470 ps    470 ps
South        ``fill_*``                           core_clk  470 ps    470 ps
South        ``shreq_*``                          core_clk  515 ps    515 ps
North        ``ahb_*``, ``hresetn``               hclk      1.1 ns    1.1 ns
North        ``scan_in`` and ``scan_out`` 0 to    core_clk  470 ps    515 ps
             36, functional mode
North        ``scan_in`` and ``scan_out`` 37,     hclk      470 ps    515 ps
             functional mode
All          every port in scan shift             its own   2.0 ns    2.0 ns
===========  ===================================  ========  ========  =========

The minimum delay is 0 on all ports, and hold is checked on each clocked
port in both modes. Inputs are timed as driven by a ``BUFx2_ASAP7_75t_R``
and outputs as loading 10 fF, so the chip should place buffers near the
pins. ``scan_en`` and ``scan_mode`` are held constant in each mode and
are not timed. In functional mode setup is not timed on the scan ports,
because a scan input reaches no register there and a scan output has no
defined value, so the chip must not use them outside test. ``core_rst_n``
has no phase to ``core_clk`` and is bounded to one core period up to its
synchronizer, with no hold check. The same figures stand in
``constraints/vrc_top_func.sdc`` and ``constraints/vrc_top_shift.sdc`` and
as the ``timing.port`` entries of ``signoff/vrc_top.limits.toml``.

Clocks
------

``core_clk`` comes from the GPU PLL at 1.067 GHz (0.937 ns) and ``hclk``
from the AHB fabric at 400 MHz (2.5 ns). The two have no phase relation. In
scan shift the tester drives both at 100 MHz. Both clock pins are timed as
driven by a ``BUFx2_ASAP7_75t_R``.

The insertion delay from each clock pin to the block's registers is given
below from the top's sign-off at e74d8af (top-signoff-13): the mean arrival
over the top's registers, 10,555 clock pins in all, and the port register
farthest from that mean with its distance, which the port-skew check holds
to 5% of the period (46.85 ps on ``core_clk``). The run's report gives the
mean and the port registers' spread, not the earliest and latest of every
register.

========  ======  =========  =====================  ===========
Clock     Corner  Mean (ps)  Farthest port          Spread (ps)
                             register (ps)
========  ======  =========  =====================  ===========
core_clk  SS      694.9      681.4                  13.5
core_clk  TT      524.7      514.1                  10.6
core_clk  FF      429.8      421.6                  8.2
hclk      SS      148.9      146.3                  2.6
hclk      TT      111.9      108.1                  3.8
hclk      FF      90.5       86.7                   3.8
========  ======  =========  =====================  ===========

The port budgets count from the mean, so the chip's tree should reach the
block's ``core_clk`` pin earlier than the neighbours' registers by the mean
insertion delay, 695 ps at SS and 430 ps at FF. The slices have trees of
their own (256 ps at SS and 153 ps at FF in slice-signoff-14), and the top
drives their clock pins that much earlier, so the slices' registers land
near the top's. The clock slew at the registers is at most 34.5 ps at TT
(60 ps allowed). The hclk tree stands in the strip beside the AHB slave's
registers; in clean-3 it stood in a channel 95 um from them and reached
66.65 ps (``runs/top_hclk_tree.rst``). Before the rework of the top's tree, registers behind
late clock gates stood up to 96.8 ps from the mean at SS
(``runs/top_clock_tree.rst``).

Resets
------

Both resets are active low, act synchronously and are independent. They may
be asserted and released in any order and may overlap in any way.

============  ===================  ==========================================
Reset         Minimum length       Release
============  ===================  ==========================================
core_rst_n    2 ``core_clk``       at any time, since it is synchronized
              cycles               inside the block
hresetn       4 ``hclk`` cycles    synchronous to ``hclk``, within the AHB
                                   input budget
============  ===================  ==========================================

Each clock must run while its reset is low, and ``core_clk`` must also run
while ``hresetn`` is low. After ``core_rst_n`` rises the slices write all
tag words invalid, and ``idx_ready`` and ``fill_ready`` rise 64 to 100
``core_clk`` cycles later. The position shader must be reset together with
the core, because the block forgets its outstanding requests and drops a
fill that arrives for one of them later. After test, ``core_rst_n`` must be
asserted before functional traffic. The reasons for these lengths, and what
each reset does alone, are in the *Erigeron-VRC interface*, section Resets.

Power
-----

The block has one supply, VDD (0.7 V nominal) with VSS. Its pins are the
M9 straps, 1.9 um wide in pairs 3.4 um apart on a 12.5 um pitch, running
the full height of the die, over M8 straps of the same width on a 6 um
pitch. The chip connects them through bumps with 16 um
pads on a 50 um grid from (12, 25) um, VDD and VSS alternating along each
column. A pad that would reach into the keep-out halo is left out, which
leaves 76 bumps (39 VDD and 37 VSS), written by the floorplan to
``build/vrc_top/bumps.csv``. The IR analysis feeds the grid at those
positions only.

The static IR drop limit of 2.5% per rail counts from the bumps and is
shared between the levels, because their drops add. The chip's own drop to
the bumps comes on top.

=========  =====  ======  ======  ============================
Level      Share  VDD     VSS     Run
=========  =====  ======  ======  ============================
Slice      1.0%   0.80%   0.76%   slice-signoff-14, at e74d8af
Top        1.5%   1.27%   1.16%   top-signoff-13, at e74d8af
Sum        2.5%   2.06%   1.92%   ir-sum-5 (scripts/check_ir_sum.py)
=========  =====  ======  ======  ============================

Both shares are met on the denser M8 and M9 grid (``runs/top_ir_grid.rst``). The worst point is in ``u_slice2``
at (339.8, 34.5) um. The workload takes 488.9 mW at TT (top-signoff-13),
473.8 mW of it in the eight slices (59.22 mW each, slice-signoff-14).

Test
----

``scan_mode`` is high for the whole test. It blocks all SRAM writes,
holds the core-ready level low and makes the slices sweep their tags again
when it falls. ``scan_en`` selects shift, and it is also the test enable of
every clock gate, so all gates are open while it is high. Shift runs at
100 MHz on both clocks. Only shift is a timed mode, so capture is meant to
run at the shift rate, and no at-speed capture is constrained. Each chain
stays in one clock domain.

===============================  ========  ========  ==========  =========
Chains                           Clock     Count     Flops       Polarity
===============================  ========  ========  ==========  =========
``4s``, ``4s+1``, ``4s+2``,      core_clk  24        2,117       inverted
slice ``s`` chains 0 to 2
``4s+3``, slice ``s`` chain 3    core_clk  8         2,114       true
32 to 35, top core chains        core_clk  4         2,101       inverted
36, top core chain               core_clk  1         2,098       true
37, top ``hclk`` chain           hclk      1         53          inverted
===============================  ========  ========  ==========  =========

An inverted chain gives out the complement of what was shifted in, because
ASAP7's scan flop has only an inverted output. A full load takes 2,117
shifts, about 21 us at 100 MHz. The lengths, polarities and order were
traced on the final netlists of the clean run at e74d8af (clean-11), and a
pattern was flushed through all 38 chains in simulation (``make
scan-shift-top``). The
flop order of each chain is written by the stitching to
``build/vrc_slice/4_scan_chains.tsv`` and ``build/vrc_top/scan_chains.tsv``.
In functional mode ``scan_en`` and ``scan_mode`` must be held low.

Registers
---------

The AHB-Lite slave decodes a 4 KB window and takes word transfers only. Its
registers (identity, status, control and the event counters) are listed in
the *Erigeron-VRC interface*, section AHB-Lite slave. Core-domain registers
answer after 3 to 10 wait states, and with ERROR while the core is in reset
or initialising. No register reaches the SRAMs.

Neighbours
----------

Each data interface is a valid and ready pair, and the block registers
all its ports. The neighbours must keep to these rules.

================  ==============================================================
Neighbour         Rule
================  ==============================================================
Index fetch       Holds a beat stable while ``idx_valid`` is high and
                  ``idx_ready`` low. Marks the first triangle of each draw with
                  ``idx_draw_start``, which drains the block and sweeps its tags
                  before the next triangle enters.
Binning unit      May hold ``prim_ready`` low for any time. The block then stops
                  taking beats once its buffers fill.
Position shader   Answers each request once, with the request's tag, in any
                  order. Must not stop answering while the block waits,
                  because a draw start and a full miss table both wait for
                  fills.
AHB fabric        Decodes the block's window into ``ahb_hsel``. Uses word
                  transfers only, and allows the wait states of core
                  registers.
================  ==============================================================

The lookup and retire latency bounds hold without slice conflicts, and a
draw-start triangle first waits for the drain and the tag sweep. Misses
spread over the slices in rotation run at one per clock up to a shader
round trip of about 68 cycles, and at 0.956 to 1.000 at R = 72 by the
starting index. Beyond it the assembly queue sets the rate, because a
triangle with a miss keeps its entry for about R + 20 cycles: with every
index new and the slices in rotation the block gives 0.889 to 0.919
misses per clock at R = 80 and 0.327 to 0.331 at R = 256 (rates-knee-1
and rates-knee-2). A cold stream into one slice runs at about 0.86 of a
miss per clock at short round trips, and that slice adds nine cycles to
each shader round trip, which shows when the round trip is short. The
*Erigeron-VRC specification*, section Throughput, gives the figures and
the streams they come from.

Estimates
---------

Both SRAMs (``fakeram_256x64`` and ``fakeregfile_64x64``) have a typical
view only. Their arcs are timed at every corner from that view with a 10%
derate, and the figures that rest on them are estimates:

- the slice's paths out of and into the SRAMs, at worst +57.3 ps of setup
  from a tag register file into the compare at SS, +68.0 ps of setup into a
  data macro at SS and +19.8 ps of hold into a tag register file at FF
  (slice-signoff-4)
- the power of the slice and of the block, and the IR drops, which take the
  SRAMs' power as stated for one access per clock

Timing at the block's pins does not rest on the SRAMs, because all ports
of the slice and of the block are registered.

Open items
----------

The clean ``make signoff`` at e74d8af (clean-11, release 1.1) gives
SIGNOFF PASS for the slice (slice-signoff-14) and for the top
(top-signoff-13), and the project's own checks pass, and so do the
hand-off views with their checks (handoff-7). These items stay open:

===========================  ==================  ==================  ==================
Item                         Limit               Figure              Run
===========================  ==================  ==================  ==================
One slice's miss rate at     0.95 of the rule    0.914               top-signoff-13
a 100-cycle round trip
One slice's miss rate at     0.95 of the rule    0.811               top-signoff-13
a 48-cycle round trip
===========================  ==================  ==================  ==================

The miss rates bind only when one slice takes every miss. Misses spread
over the slices in rotation reach 1.000 of the rule at R = 32
(top-bench-1) and more than the rule at longer round trips, where the
assembly queue sets their rate (bench-rates-1). A single slice reaches
0.965 at a 256-cycle round trip on a stream whose n-th index lies in set
n mod 64, and 0.964 over random sets. Each slice spreads its fills over
both data-store pairs and frees an entry on its write on arrival, and the
nine fixed cycles of a miss entry cap the two figures at 0.917 and 0.842.
With one new index a triangle, all in one slice, the queue caps the slice
at 0.74 of the rule at R = 256 (bench-rates-1); the rule is read for
streams in which every index is new.

Each slice input whose wire from the pin to its first cell is longer than
2 um has that buffer brought to the pin on the routed slice, so the
slice's timing model holds little more than the pin's own capacitance
(median 0.70 fF at SS). Where the rows at a pin are full or the pin lies
over a macro the buffer stands up to 16 um away. A chip timed with the
models reads every worst slack as flat timing does, to 0.1 ps, in both
modes at every corner (handoff-7, at e74d8af). The top drives the pins
that all eight slices share (``scan_en``, ``scan_mode``, the lookup,
queue-state and fill buses) through buffer trees of its own in the spine,
one buffer per column of two slices.

The top's hold at FF had 0.5 ps in hand in release 1.0 (top-signoff-7).
Release 1.1's flow repairs hold on the top's extracted wires to 14 ps,
because sign-off's extraction reads the worst input paths up to 7.7 ps
faster than the flow's, and sign-off reads +11.0 ps at func FF
(top-signoff-13, on the input ``idx_data[49]``), with +33.1 ps of setup at
func SS. The chip's timing must keep the constraints' minimum input delay
(0 ps from the mean clock arrival) at the block's inputs.
