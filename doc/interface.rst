Erigeron-VRC interface
======================

Erigeron-VRC takes triangles of three vertex indices from index fetch on the
west edge and gives them, in the same order, to the binning unit on the east
edge as primitives of three clip-space positions. Positions that it lacks
are asked of the position shader on the south edge. Control and counters are
reached over AHB-Lite on the north edge. All ports but the AHB-Lite ones
belong to ``core_clk``.

Clocks and resets
-----------------

============  =====  ==========================================================
Port          Dir    Description
============  =====  ==========================================================
core_clk      in     Core clock, 1.067 GHz (0.937 ns); 100 MHz in scan shift
core_rst_n    in     Core reset, active low, asynchronous to core_clk; it is
                     synchronized inside the block and then acts synchronously
hclk          in     AHB fabric clock, 400 MHz, asynchronous to core_clk
hresetn       in     AHB reset, active low, deasserted synchronously to hclk;
                     used as the synchronous reset of the hclk domain as it
                     arrives
============  =====  ==========================================================

Handshakes
----------

Index fetch, primitives, shader requests and fills each use a valid and
ready pair. A transfer happens on a rising edge of ``core_clk`` where both
are high. Once the sender raises valid, it keeps valid and the data stable
until the transfer. Ready may rise and fall at any time. The block drives
every valid, ready and data output from a register, and it lowers
``prim_valid`` or ``shreq_valid`` before the transfer only in a core reset.

Index fetch (west edge)
-----------------------

==================  ====  =====  ==============================================
Port                Dir   Bits   Description
==================  ====  =====  ==============================================
idx_valid           in    1      a beat is offered
idx_ready           out   1      the block takes a beat on this edge
idx_data            in    96     index k in ``idx_data[32k+31:32k]``
idx_batch           in    8      batch tag, returned with the primitive
idx_draw_start      in    1      the beat is the first triangle of a draw
==================  ====  =====  ==============================================

A beat carries one triangle. ``idx_ready`` is low during core reset and the
tag initialisation, while the block holds a draw start, and when the
assembly queue or a slice's request FIFO has no room. The block holds at
most 34 triangles between the index port and the east edge (the input and
skid registers and 32 queue entries), so the number of beats taken less the
primitives sent never exceeds 34.

A draw-start beat is taken like any other. ``idx_ready`` then stays low
until every earlier primitive has been sent, every earlier shader request
has had its fill, and the tags of all slices have been written invalid,
which takes at least 64 further clocks. The draw-start triangle's lookups all miss.

Primitives (east edge)
----------------------

==================  ====  =====  ==============================================
Port                Dir   Bits   Description
==================  ====  =====  ==============================================
prim_valid          out   1      a primitive is offered
prim_ready          in    1      the binning unit takes it on this edge
prim_data           out   384    vertex k in bits 128k+127 to 128k, words x,
                                 y, z, w from the bottom of each
prim_batch          out   8      the triangle's ``idx_batch``
==================  ====  =====  ==============================================

Primitives leave in the order in which their beats were taken, one for
every beat. Vertex k of a primitive is the position that the shader
returned for index k of the beat, in the same draw. A low ``prim_ready``
stops the block after its output buffer fills, and loses nothing.

Shader requests and fills (south edge)
--------------------------------------

==================  ====  =====  ==============================================
Port                Dir   Bits   Description
==================  ====  =====  ==============================================
shreq_valid         out   1      a request is offered
shreq_ready         in    1      the shader takes it on this edge
shreq_index         out   32     the full index whose position is wanted
shreq_tag           out   9      ``{slice, miss entry}``
fill_valid          in    1      a fill is offered
fill_ready          out   1      the block takes it on this edge
fill_tag            in    9      the tag of the request being answered
fill_data           in    128    x, y, z, w from the bottom
==================  ====  =====  ==============================================

A request is sent for a lookup that finds its index neither cached nor
already requested, so at most one request for an index is outstanding at
any time. The shader must answer every request exactly once, with
``fill_tag`` equal to the request's tag. Fills may come in any order and
after any delay.

Requests of one slice leave in the order in which the slice found the
misses. Requests of different slices are taken round robin over the slices
that have one waiting, at most one per clock in all. The miss entry field
of a tag is below ``MISS_ENTRIES`` (40), and the block never has more than
``MISS_ENTRIES`` requests of one slice outstanding.

``fill_ready`` is high whenever the core is out of reset and initialised. A
fill is dropped and counted in FILLS_DROPPED when its tag names no entry
that waits for a fill: an entry that is free, that already has its fill, or
whose number is ``MISS_ENTRIES`` or more. A fill whose tag names an entry
whose request has not yet transferred is outside the contract, and may be
taken or dropped.

AHB-Lite slave (north edge)
---------------------------

=============  ====  ====  =================================================
Port           Dir   Bits  Description
=============  ====  ====  =================================================
ahb_hsel       in    1     the slave is selected
ahb_haddr      in    12    byte address within the block's 4 KB window
ahb_htrans     in    2     transfer type
ahb_hwrite     in    1     write when high
ahb_hsize      in    3     transfer size
ahb_hwdata     in    32    write data
ahb_hready     in    1     the previous transfer on the bus has completed
ahb_hreadyout  out   1     this slave's transfer completes
ahb_hresp      out   1     ERROR when high
ahb_hrdata     out   32    read data
=============  ====  ====  =================================================

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high, so SEQ is taken like NONSEQ and IDLE and BUSY complete at once
with OKAY. Only word transfers (``ahb_hsize`` = 2) to the addresses below
are legal. Any other size or address completes with the two-cycle ERROR
response. Writes to read-only registers are ignored with OKAY. Registers in
the core domain are reached through a request and acknowledge handshake,
with wait states. While the synchronized core-ready level is low, an access
to a core-domain register ends at once with ERROR, and one already waiting
ends the same way when the level falls.

======  ==============  ======  ======  =========================================
Offset  Name            Domain  Access  Contents
======  ==============  ======  ======  =========================================
0x000   ID              hclk    RO      0x5652_4301
0x004   STATUS          hclk    RO      bit 0 CORE_READY (core out of reset and
                                        initialised, synchronized)
0x008   CONTROL         core    RW      bit 0 COUNT_EN (reset 1): counters run;
                                        bit 1 COUNT_CLEAR: writing 1 clears all
                                        counters, reads 0
0x00C   CORE_STATUS     core    RO      bit 0 IDLE (queue empty, every slice
                                        idle); bits 13:8 queue occupancy
0x010   TRIANGLES_IN    core    RO      triangles accepted
0x014   TRIANGLES_OUT   core    RO      primitives sent
0x018   HITS            core    RO      lookups that found their index, a
                                        pending way included
0x01C   MISSES          core    RO      lookups that allocated a miss entry
0x020   STALL_CYCLES    core    RO      slice cycles in which a lookup waited
                                        for an old way, summed over slices
0x024   FILLS_DROPPED   core    RO      fills whose tag named a free entry
0x028   DRAWS           core    RO      draw starts
======  ==============  ======  ======  =========================================

Counters are 32 bits, wrap, and count only while COUNT_EN is 1. A counter
write is ignored. Bits that the table does not name read 0 and ignore
writes.

A few words on the counters. TRIANGLES_IN and DRAWS count a triangle when
it enters the assembly queue, which for a draw start is after the drain
and the tag sweep. Once the block is idle, HITS plus MISSES is three times
TRIANGLES_IN, and TRIANGLES_IN equals TRIANGLES_OUT, provided COUNT_EN
stayed 1 since the last clear. STALL_CYCLES counts one for each slice and
clock in which a lookup waits because no way of its set may be replaced.
A wait for a free miss entry is not counted. FILLS_DROPPED counts every
fill dropped by the rule of the section on shader fills.

*Wait states.* ID and STATUS complete with no wait state. A core-register
access completes after 3 to 10 wait states. The count depends on the phase
of the two clocks, and it is highest when the access closely follows
another core-register access, whose acknowledge must first be seen low.

*Collisions.* The core register block acts on a request on one
``core_clk`` edge.

- A write of COUNT_CLEAR clears every counter one edge after the edge on
  which the core acts on it. Events counted on the clearing edge are lost,
  and later ones are counted at once, so a counter read back while traffic
  runs may already be above 0.
- A write of COUNT_EN takes effect on that edge. An event within a clock of
  it may be counted under either value.
- A counter read takes all 32 bits on that edge, so it never mixes two
  values.
- An access whose acknowledge the slave has seen, through its
  synchronizer, completes with OKAY even if a core reset follows, and a
  read returns the value taken before the reset. Any other access ends with
  ERROR once core-ready falls. That includes one whose acknowledge a core
  reset clears before the slave sees it, so a write that ends with ERROR
  may or may not have taken effect.

Resets
------

The two resets are independent. They may be asserted and released in any
order, and may overlap in any way. Each clock must run while its reset is
low, and ``core_clk`` must also run while ``hresetn`` is low.

============  ===================  ============================================
Reset         Minimum length       Why
============  ===================  ============================================
core_rst_n    2 core_clk cycles    The synchronizer then samples the reset low
                                   on at least one clean edge, and every core
                                   flop and clock gate gets one reset edge.
                                   The reset is passed on as a level, so the
                                   pipeline that copies it to the units and
                                   slices keeps its length.
hresetn       4 hclk cycles        The AHB request falls on the first reset
                                   edge, but the core may still take it up to
                                   three core_clk edges later and hold its
                                   acknowledge for one more. That acknowledge
                                   then needs two hclk edges to leave the
                                   synchronizer. In all, 2 hclk periods plus
                                   4 core_clk periods (8.8 ns) must pass before
                                   the slave may start a new request.
============  ===================  ============================================

*Core reset alone.* Edges are counted here from the first rising edge of
``core_clk`` at which ``core_rst_n`` is low (edge 1). A fall just before an
edge may be missed by the synchronizer, and the count then starts one edge
later. The reset acts on the top's units and on the slices alike from
edge 5, for as many edges as the synchronizer saw ``core_rst_n`` low. The
four handshake ports close one edge before that and stay closed until the
reset has ended.

=============  ===========  ========================  =====================
Port           Falls on     Last edge with a          Logic behind it
                            transfer                  reset from
=============  ===========  ========================  =====================
idx_ready      edge 4       edge 4                    edge 5
fill_ready     edge 4       edge 4                    edge 5
prim_valid     edge 4       edge 4                    edge 5
shreq_valid    edge 4       edge 4                    edge 5
=============  ===========  ========================  =====================

A beat or fill taken on edges 1 to 4 enters logic that is not yet in reset
and is lost with everything else in the block. A primitive or request
taken on those edges is complete and valid. The reset discards every triangle in flight, every outstanding request and
every cached position. It clears the counters, sets COUNT_EN, and restarts
the sequence numbers at 0. The position shader must be reset together with
the core, because a request that was outstanding gets no use of its fill.

While the core is in reset and initialising, ID and STATUS answer as usual
and STATUS shows CORE_READY low. Core-register accesses end with ERROR, as
the register rules say. After ``core_rst_n`` rises, the slices write every
tag word invalid, and ``idx_ready`` and ``fill_ready`` rise together 64 to
100 ``core_clk`` cycles after the rise. CORE_READY follows two or three
``hclk`` cycles later. A beat or fill offered from the first cycle after
the reset is simply held off until then.

*AHB reset alone.* While ``hresetn`` is low the slave takes no transfer and
drives ``ahb_hreadyout`` high and ``ahb_hresp`` low. A transfer in progress
is abandoned without a response, and a core-register write in progress
may or may not take effect. The core side carries on, and triangles,
requests and counters are not affected. A transfer offered in the first
cycle after ``hresetn`` rises is taken and answered as usual.

*Test mode.* The slices repeat the tag initialisation whenever
``scan_mode`` has been high, and the core does not report ready while it is
high, so ``idx_ready`` stays low. After test, ``core_rst_n`` must be
asserted before functional use, because scan leaves every flop with
arbitrary contents.

Test
----

``scan_en`` selects shift. ``scan_mode`` is high throughout test. There are
38 chains: ``scan_in[4s+c]`` and ``scan_out[4s+c]`` for chain c of slice s,
bits 32 to 36 for the top's core chains and bit 37 for the hclk chain. In the
RTL the scan outputs are tied low; the chains are stitched after placement.
A scan output carries the last flop of its chain and has no defined value
while ``scan_mode`` is low.

Port timing
-----------

Port delays count from the mean arrival of the port's clock at the
registers. The ready signal of each handshake takes its interface's budget.

=====================================  ========  ============  ============
Ports                                  Clock     Input delay   Output delay
=====================================  ========  ============  ============
``idx_*``                              core_clk  380 ps        380 ps
``fill_*``                             core_clk  470 ps        470 ps
``prim_*``                             core_clk  470 ps        470 ps
``shreq_*``                            core_clk  515 ps        515 ps
``ahb_*``, ``hresetn``                 hclk      1.1 ns        1.1 ns
Scan chains 0 to 36, functional mode   core_clk  470 ps        515 ps
Scan chain 37, functional mode         hclk      470 ps        515 ps
Every port in scan shift               its own   2.0 ns        2.0 ns
=====================================  ========  ============  ============

The minimum delay is 0 for every port. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs load 10 fF. ``core_rst_n`` has no fixed
phase to ``core_clk`` and is bounded to one core period up to its
synchronizer.

Pipeline timing at the ports
----------------------------

Edges are counted from the edge on which a transfer happens at the block's
port (edge 0). The figures hold with no conflict in the slices.

========  ==================================================================
Edge      Lookup path
========  ==================================================================
0         index beat taken into the west input register
1         hash, queue allocation, lookup bus register
2         slice input register
3         request FIFO write and read, and the tag macros capture the set
4         tag compare, way select and victim choice registered
5         miss table match or allocation, tag write
6         slice output register with the result and a new miss's request
7         queue slot write; the miss arbiter registers the request
8         ``shreq_valid`` rises at the south edge
========  ==================================================================

The lookup latency, counting the input register as cycle 1, is 8 against
the bound of 10. The second and third lookups of a triangle whose indices
share a slice follow one and two cycles later. Hits and misses take the
same path, so at the ports the latency is seen on a cold index as the edge
on which ``shreq_valid`` rises less the edge of the index transfer.

A fill taken at edge F passes the fill router register (F+1) and the slice
input register (F+2). The miss entry records it and the slice registers the
broadcast on the same edge (F+3), so every result that could have seen the
entry unfilled leaves no later than the broadcast. The queue applies the
broadcast at F+4, matching a slot written on that edge too. When the fill's
data-store pair is free at F+3, the fill is written into the data store on
that edge and the entry is freed, so its tag can be sent on ``shreq_tag``
again from F+8 (the *Erigeron-VRC specification*, section Throughput).

A retire read captured by the slice input register at edge a returns on
``read_data*`` after edge a+2. For a complete triangle at the head with
``prim_ready`` high, the reads are registered (1), reach the slice input
register (2), read the data macros (3), leave the slice output register (4),
are collected from the lanes (5), assembled (6) and registered at the east
edge (7), against the bound of 9. A triangle becomes complete at edge 7 after
its last index transfer when it hits, or at F+4 after its last fill. Each
further read that the triangle needs from one slice adds a cycle.

In an idle block with ``prim_ready`` high, this gives the following edges
on which ``prim_valid`` rises.

===========================================  ==========================
Case                                         ``prim_valid`` rises at
===========================================  ==========================
All three indices hit, in three slices       edge 14 after the beat
All three hit, two of them in one slice      edge 16 after the beat
All three hit, all in one slice              edge 18 after the beat
A fill completes the head, three slices      edge F+11
===========================================  ==========================

Partition boundary
------------------

Each slice (``vrc_slice``, instances ``u_slice0`` to ``u_slice7``) has the
ports below. Every slice input is registered at the slice's edge, and every
slice output comes from a register, so that the spine wires have a whole
cycle. ``slice_id`` is tied at the top.

=================  =====  ====  =============================================
Port               Dir    Bits  Description
=================  =====  ====  =============================================
core_clk           in     1     core clock
core_rst_n         in     1     synchronous reset from the top's reset
                                pipeline
slice_id           in     3     this slice's number
lookup_valid       in     3     lane k of this beat hashes to this slice
lookup_seq         in     8     the triangle's sequence number
lookup_rem         in     69    index remainder ``idx[31:9]`` for each lane
lookup_set         in     18    set for each lane
lookup_pop         out    1     one lookup left the request FIFO (a credit)
head_seq           in     8     sequence number of the queue head
retire_pulse       in     1     a primitive left the block (paces the scrub)
inval_start        in     1     invalidate every tag word (draw start)
slice_ready        out    1     tags initialised and no invalidation running
slice_idle         out    1     no lookup, miss entry or fill in flight
result_valid       out    1     a lookup result
result_slot        out    5     its queue slot, ``lookup_seq`` modulo 32
result_lane        out    2     its vertex
result_way         out    3     way that holds or will hold the index
result_ready       out    1     the position is in the data store or held
                                filled in the miss table
result_entry       out    6     miss entry waited on when not ready
bcast_valid        out    1     the fill for miss entry ``bcast_entry`` has
                                arrived; every queue slot waiting on it is
                                ready
bcast_entry        out    6     the entry whose fill has arrived
miss_valid         out    1     one-clock push of a miss request
                                (``miss_index``, ``miss_entry``), which
                                spends one credit
miss_ready         in     1     one-clock credit return: a request of this
                                slice left the arbiter's buffer
miss_index         out    32    full index of the miss
miss_entry         out    6     its miss entry
fill_valid         in     1     fill for ``fill_entry`` with ``fill_data``
fill_entry         in     6     the miss entry named by the fill's tag
fill_data          in     128   x, y, z, w from the bottom
read_valid         in     1     retire read of ``read_set``, ``read_way``,
                                returned with ``read_tag``
read_set           in     6     set of the read
read_way           in     3     way of the read
read_tag           in     5     returned unchanged with the data
read_data_valid    out    1     read data, three cycles after
                                ``read_valid`` at the pins
read_data          out    128   the position, x, y, z, w from the bottom
read_data_tag      out    5     the read's ``read_tag``
evt_hit            out    1     one-cycle counter event: a hit
evt_miss           out    1     one-cycle counter event: a miss
evt_stall          out    1     one-cycle counter event: a lookup waits for
                                a way
evt_fill_drop      out    1     one-cycle counter event: a dropped fill
scan_en            in     1     shift
scan_mode          in     1     test
scan_in            in     4     four chains
scan_out           out    4     four chains
=================  =====  ====  =============================================

The top keeps a credit count of eight for each slice's request FIFO and
gets one credit back with every ``lookup_pop``. It sends at most one fill
and one read to a slice per clock, and the slice takes both
unconditionally. Results and broadcasts likewise go to the queue without
back-pressure.

Miss requests cross the boundary on credits. A slice holds three credits
after reset and pushes a request only while it holds one, with
``miss_valid`` high for one clock and the request on ``miss_index`` and
``miss_entry`` in that clock. The arbiter keeps a buffer of three requests
for each slice, and pulses ``miss_ready`` once for every request of that
slice that leaves the buffer. Requests of one slice leave in the order in
which they were pushed.

The buffer depth covers the credit loop. A request pushed on edge t can
leave the buffer on edge t+1, its ``miss_ready`` pulse is registered on the
same edge, the slice registers the pulse on t+2 and may push with the
returned credit on t+3. Three credits therefore let one slice push on
every clock. A request that arrives at an empty buffer can be granted on
the edge it arrives, so the buffer adds no cycle to the lookup path. The
arbiter and the slices are reset on the same edges, so after a core reset
every buffer is empty and every slice holds three credits again.

The slice relies on the following timing at its pins. Edges are those on
which the slice registers an input at its input register or an output in
its output register. Each figure is the one that the top gives, and it is
the rule for any user of the slice.

- ``head_seq`` is registered at the slice's edge, and the compare that is
  registered on the next edge decides old and live ways with it. The
  specification's "two cycles behind the queue" counts both registers:
  the top registers the queue head once before the pin, and the slice
  once at its edge.
- A retire read of a way reaches the slice's input register three or more
  edges after the slice registers the result, or the broadcast, that made
  the way ready.
- A lookup sent on a credit that ``lookup_pop`` returned reaches the
  slice's input register four or more edges after the slice registers
  that ``lookup_pop``.
- ``retire_pulse`` is high for one cycle for each triangle that leaves the
  block. The slice registers it six or more edges after it registers the
  last read data of that triangle, and registers a ``head_seq`` past the
  triangle's sequence number on the next edge.
- The slice registers ``lookup_seq`` 0 to 31 ahead of ``head_seq``, modulo
  256, on every edge on which it registers a ``lookup_valid`` bit high.

The slice port budgets are in the *Erigeron-VRC specification*, section
Timing budgets.
