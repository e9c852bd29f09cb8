Erigeron-VRC clocks, resets and test
====================================

The block has two clocks. ``core_clk`` runs everything except the AHB-Lite
slave, and ``hclk`` runs the slave. They are asynchronous to each other, and
the only traffic between them is the register handshake and the core-ready
level.

Clocks
------

==========  ============================  ===========  ===========  =================
Clock       Source                        Functional   Scan shift   Runs
==========  ============================  ===========  ===========  =================
core_clk    GPU PLL, north edge beside    0.937 ns     10 ns        slices, index
            the keep-out                  (1.067 GHz)  (100 MHz)    input, queue,
                                                                    retire, arbiter,
                                                                    fill router, core
                                                                    registers
hclk        AHB fabric, north edge        2.5 ns       10 ns        AHB-Lite slave
                                          (400 MHz)    (100 MHz)
==========  ============================  ===========  ===========  =================

``core_clk`` is one eighth of the 8,533 MT/s LPDDR5X rate that vertex fetch
is matched to. Every clock has 30 ps of setup and 8 ps of hold uncertainty.
Setup is closed at SS, 0.63 V, 100 C, and hold at both SS and FF. Cell and
net delays take a 5% derate early and late, and the two SRAMs, which have
only a typical view, take 10%.

Modes
-----

==========  =========================  =========================================
Mode        Case analysis              Clocks
==========  =========================  =========================================
func        ``scan_en`` 0,             ``core_clk`` 0.937 ns, ``hclk`` 2.5 ns
            ``scan_mode`` 0
shift       ``scan_en`` 1,             both 10 ns from the tester
            ``scan_mode`` 1
==========  =========================  =========================================

Clock domain crossings
----------------------

Register values cross in both directions as words held behind a request and
acknowledge pair. Only the control levels pass through two-flop
synchronizers, and each held word is stable for at least two cycles of the
receiving clock before it is used.

==================  ==========  ==========  ===================================
Signal              From        To          Scheme
==================  ==========  ==========  ===================================
core_rst_n          pin         core_clk    two-flop reset synchronizer
request             hclk        core_clk    two-flop synchronizer
register index,     hclk        core_clk    held, qualified by the synchronized
write flag, write                           request
data
acknowledge         core_clk    hclk        two-flop synchronizer
read data           core_clk    hclk        held, qualified by the synchronized
                                            acknowledge
core_ready          core_clk    hclk        two-flop synchronizer
==================  ==========  ==========  ===================================

The handshake has four phases. The slave raises the request only when it
sees the acknowledge low, the core acts once on a request that it first saw
low after its own reset, and the acknowledge stays high until the request
falls. Only bits 1 and 0 of the write data cross, because CONTROL is the
only writable register.

In the constraints each direction is bounded by a ``set_max_delay`` of one
core period with ``-ignore_clock_latency``, and hold is not checked between
the two clocks. One core period keeps a held word inside the window in
which its request or acknowledge is sampled. ``core_rst_n`` is bounded the
same way up to its synchronizer.

Resets
------

Every reset acts synchronously, because no ASAP7 scan flop has an
asynchronous reset. The port-level behaviour and the minimum lengths are in
the *Erigeron-VRC interface*, section Resets.

``core_rst_n`` passes through a two-flop synchronizer, then one register
stage, then one register for each top unit, so that no reset net has to
span the die in one cycle. Each slice takes its copy one stage earlier and
registers it again at its edge, so every unit of both levels is reset on
the same edges. The four handshake ports have copies of their own that
close them one edge before those edges. ``hresetn`` is deasserted synchronously to ``hclk`` and is used
as it arrives, because the AHB master leaves reset on the same edge and may
start a transfer at once.

Every clock gate's enable includes its domain's reset, so that the reset
reaches flops behind a closed gate. Without that, a reset with all miss
entries busy would leave them busy and the slice would stall for good.

Three groups of flops are deliberately left without reset:

- The slave's held register index, write flag and write data load only
  when a new request starts. An ``hresetn`` must not change a word that the
  core may still be reading.
- The core's read data register loads only for a new read. A core reset
  just after an acknowledge must not clear the data that the slave is about
  to return with OKAY.
- The synchronizers of the request, acknowledge and core-ready levels have
  no reset, so that they always show the other side's present state.

Clock gating
------------

Gating uses the ``clock_gate`` wrapper around the kit's ``ICGx1_ASAP7_75t_R``,
whose test enable is ``scan_en``, so every gate is open during shift.
Registers with a load enable are gated in groups: the input and skid
registers, the lookup bus register, each queue entry, each output buffer
slot, each miss entry's fill and index, and the handshake's held words.
Synthesis may infer more gates with the same cell. An always-enabled gate
is never added.

Clock trees
-----------

``core_clk`` enters on the north edge beside the PLL keep-out and runs down
to the centre of the spine, then east and west along it. Each slice gets
its clock at its pin edge, next to the spine. The slice has its own tree,
and its latency is in the slice's timing views, so the top's tree drives
the slice clock pins earlier by that latency. The core's port registers
stand at the west, east and south edges, about 500 um apart, and their
clock arrivals must
stay within 46.9 ps (5% of the period) of the mean, so the tree is balanced
for them and not only for its skew inside each region. Clock nets route on
M5 to M7.

A clock gate is clocked about 110 ps before the mean, because its own
delay and its branch follow it, so its enable has that much less time than
a register's data. Three port inputs drive gate enables: ``idx_valid``
(with ``idx_ready``) those of the west input register and the skid
register in the index input, ``fill_valid`` (with ``fill_ready``) that of
the south fill register in the fill router, and ``prim_ready`` that of the
east output register in the output assembly. ``shreq_ready`` drives none:
it steers only the miss arbiter's south output register, and the spine
moves on the state of the skid register behind it. A gate whose enable
still misses after the tree takes one buffer more on its clock (about
21 ps at SS), and never more, so that its registers stay in the port
registers' window. In release 1.1's tree no gate takes it: after the tree,
on placement's estimate, the four enables behind those ports keep +50.7
to +101.7 ps at SS (top-cts-8), and in sign-off ``prim_ready`` into the
east output register's gate is the top's worst setup path, +33.1 ps at
func SS (top-signoff-13).

``hclk`` has a small tree of its own in the strip along the north edge,
where the AHB slave sits.

Scan
----

Every flop is a scan flop, and the clock gates are opened by ``scan_en``.
The 38 chains each stay within one clock domain, so no chain needs a
lockup latch.

============================  ======  ==============  ======  ==============
Chains                        Clock   Flops in each   Limit   Run
============================  ======  ==============  ======  ==============
4 in each slice (32)          core    2,096           2,500   slice-place-7
5 at the top                  core    2,092           2,500   top-place-11
1 at the top                  hclk    53              2,500   top-place-11
============================  ======  ==============  ======  ==============

The credit handshake's request buffers brought the top to 10,460 core
flops, 2,615 in each of four chains, so the top has a fifth core chain.
Chains are stitched by location after the first global
placement. No chain ends on the first stage of a
synchronizer, because the crossing check rejects that. ASAP7's scan flop
has only an inverted output, so a chain may invert its data. The
stitching records each chain's length and polarity for the test program
and for the shift simulation, which flushes a pattern through every chain.

In functional mode ``scan_en`` is held low by case analysis, yet the scan
flops' SI inputs are still timed. Setup on the top's scan ports is not
checked in that mode. No scan input can reach a register's next state
while ``scan_en`` is low, which the equivalence check proves, since it
compares the netlist with the RTL, which has no scan path, with
``scan_en`` at 0. The scan outputs have no defined value outside test (the
interface's test section), so nothing samples them. Hold on both stays
checked. Without the exception, a path from a north pin through the strip
and across a slice into another slice's chain had about 100 ps of the
period left after the port's 470 ps and the slice's own share, and the
paths out of the far chains missed by up to 100 ps after the tree.

While ``scan_mode`` is high the macro wrappers block every write, and the
core does not report ready. The tag initialisation runs again when it
falls.
