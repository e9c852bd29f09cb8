Erigeron-VRC interface
======================

This is the first draft of the interface. It fixes the ports, the handshakes,
the register map and the partition boundary. Sections marked *to complete*
are expanded as the specification is written.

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

Index fetch (west edge)
-----------------------

A beat carries one triangle: index k in ``idx_data[32k+31:32k]``, the batch
tag in ``idx_batch`` and ``idx_draw_start`` for the first triangle of a draw.
A beat transfers on a rising edge of ``core_clk`` where ``idx_valid`` and
``idx_ready`` are both high. ``idx_ready`` comes from a register. It is low
during core reset and the tag initialisation, while the block holds a draw
start, and when the assembly queue or a slice's request FIFO has no room.

Primitives (east edge)
----------------------

``prim_data`` holds vertex k in bits 128k+127 to 128k, with words x, y, z, w
from the bottom, and ``prim_batch`` repeats the triangle's batch tag.
Primitives leave in the order in which their triangles were accepted.
``prim_valid`` and the data come from registers and stay stable until
``prim_ready`` is sampled high.

Shader requests and fills (south edge)
--------------------------------------

A miss sends ``shreq_index`` (the full 32-bit index) with
``shreq_tag = {slice, miss entry}``. The request stays stable until
``shreq_ready`` is sampled high. The shader answers each request once, in any
order, with ``fill_tag`` equal to the request's tag and ``fill_data`` holding
x, y, z, w from the bottom. ``fill_ready`` is high whenever the core is out of
reset and initialised. A fill whose tag names a free miss entry is dropped and
counted in FILLS_DROPPED.

AHB-Lite slave (north edge)
---------------------------

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are high. Only word transfers (``ahb_hsize`` = 2) to the addresses below are
legal. Any other size or address completes with the two-cycle ERROR response.
Writes to read-only registers are ignored with OKAY. Registers in the core
domain are reached through a request and acknowledge handshake, with wait
states. While the synchronized core-ready level is low, an access to a
core-domain register ends at once with ERROR, and one already waiting ends the
same way when the level falls.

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
write is ignored.

Test
----

``scan_en`` selects shift. ``scan_mode`` is high throughout test. There are
37 chains: ``scan_in[4s+c]`` and ``scan_out[4s+c]`` for chain c of slice s,
bits 32 to 35 for the top's core chains and bit 36 for the hclk chain. In the
RTL the scan outputs are tied low; the chains are stitched after placement.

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
core_rst_n         in     1     synchronous reset from the top's synchronizer
slice_id           in     3     this slice's number
lookup_valid       in     3     lane k of this beat hashes to this slice
lookup_seq         in     8     the triangle's sequence number
lookup_rem         in     69    index remainder ``idx[31:9]`` for each lane
lookup_set         in     18    set for each lane
lookup_pop         out    1     one request left the request FIFO (a credit)
head_seq           in     8     sequence number of the queue head
retire_pulse       in     1     a primitive left the block (paces the scrub)
inval_start        in     1     invalidate every tag word (draw start)
slice_ready        out    1     tags initialised and no invalidation running
slice_idle         out    1     no lookup, miss entry or fill in flight
result_valid       out    1     a lookup result for queue slot
                                ``result_slot``, vertex ``result_lane``
result_way         out    3     way that holds or will hold the index
result_ready       out    1     the position is in the data store or held
                                filled in the miss table
result_entry       out    6     miss entry waited on when not ready
bcast_valid        out    1     the fill for miss entry ``bcast_entry`` is
                                held; every queue slot waiting on it is ready
miss_valid         out    1     miss request to the arbiter, held until
                                ``miss_ready``
miss_index         out    32    full index of the miss
miss_entry         out    6     its miss entry
fill_valid         in     1     fill for ``fill_entry`` with ``fill_data``
read_valid         in     1     retire read of ``read_set``, ``read_way``,
                                returned with ``read_tag``
read_data_valid    out    1     read data, a fixed number of cycles after the
                                request, with its tag
evt_*              out    1     one-cycle counter events: hit, miss, stall,
                                dropped fill
scan_*             in/out       four chains, as at the top
=================  =====  ====  =============================================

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
3         request FIFO write and read; the tag macros capture the set
4         tag compare, way select and victim choice registered
5         miss table match or allocation, tag write
6         slice output register: the result, and a new miss's request
7         queue slot write; the miss arbiter registers the request
8         ``shreq_valid`` rises at the south edge
========  ==================================================================

The lookup latency in the plan's counting (cycle 1 is the input register) is
8, against the bound of 10. Hits and misses take the same path, so at the
ports the latency is seen on a cold index as the edge on which
``shreq_valid`` rises less the edge of the index transfer.

A fill taken at edge F passes the fill router register (F+1) and the slice
input register (F+2). The miss entry records it and the slice registers the
broadcast on the same edge (F+3), so every result that could have seen the
entry unfilled leaves no later than the broadcast. The queue applies the
broadcast at F+4, matching a slot written on that edge too.

A retire read captured by the slice input register at edge a returns on
``read_data*`` after edge a+2. For a complete triangle at the head with
``prim_ready`` high, the reads are registered (1), reach the slice input
register (2), read the data macros (3), leave the slice output register (4),
are collected from the lanes (5), assembled (6) and registered at the east
edge (7), against the bound of 9. A triangle becomes complete at edge 7 after
its last index transfer when it hits, or at F+4 after its last fill.
