Erigeron-VRC specification
==========================

Erigeron-VRC is the position-pass vertex reuse cache of the geometry front
end. Each of the two geometry front ends of the GPU has one. Index fetch hands
it triangles of three 32-bit vertex indices, and it hands the binning unit the
same triangles, in the same order, as three clip-space positions of four FP32
words each. A position that is not in the cache is asked of the position
shader, and the triangle waits in an assembly queue until the answer is back.

The block is eight identical cache slices (``vrc_slice``, instances
``u_slice0`` to ``u_slice7``) and the top logic around them (``vrc_top``). A
slice is hardened once and placed eight times. Together the levels come to
about 226,000 placed instances and 64 SRAM macros. Everything except the
AHB-Lite slave runs on ``core_clk`` at 1.067 GHz.

What is seen at the pins, cycle by cycle, is in the *Erigeron-VRC
interface*.

How a triangle goes through
---------------------------

Take a triangle with indices 0x1234, 0x1235 and 0x1400 that arrives while
all three are cached. The top registers the beat at the west edge, gives the
triangle the next sequence number and a queue entry, and hashes each index
to a slice and a set. The three lookups go out on one shared lookup bus,
here to slices 5, 4 and 2. Each slice reads the set from its four tag
macros, finds the index in one of the eight ways and sends the way back to
the queue. Once all three vertex slots of the entry are ready and the
triangle is among the oldest complete ones, the retire scheduler asks each
of the three slices for its position. The three positions are collected
on lanes that run east along the spine, assembled into one 384-bit
primitive, and sent from the east edge.

If 0x1400 had not been cached, slice 2 would have claimed a way for it,
written the new tag and taken a miss entry. The entry's request goes to the
miss arbiter and out on ``shreq_*``. When the fill comes back on ``fill_*``,
the fill router steers it to slice 2 by its tag, the slice keeps it in the
entry and broadcasts the entry number to the queue, and every vertex slot
waiting on that entry becomes ready. The fill goes into the data store,
usually on the edge on which the entry takes it, and the entry is then free
again.

Index hash
----------

The hash folds the 32-bit index so that neighbouring indices land in
different slices while the stored remainder still identifies the index
exactly.

.. code-block:: text

   h         = idx[8:0] ^ idx[17:9] ^ idx[26:18] ^ {4'b0, idx[31:27]}
   slice     = h[2:0]
   set       = h[8:3]
   remainder = idx[31:9]

The low nine bits of the index are ``h`` folded with bits of the
remainder, so a slice rebuilds the full index of a miss from its own
number, the set and the remainder. For example:

========================  ==========  ==========  ==========
Index                     0x00001234  0x00001235  0x00001400
========================  ==========  ==========  ==========
``idx[8:0]``              0x034       0x035       0x000
``idx[17:9]``             0x009       0x009       0x00A
``h``                     0x03D       0x03C       0x00A
Slice                     5           4           2
Set                       7           7           1
Remainder                 0x000009    0x000009    0x00000A
========================  ==========  ==========  ==========

Sequence numbers and the queue
------------------------------

Every triangle gets an 8-bit sequence number when it enters the assembly
queue, and its queue entry is the sequence number modulo 32. The queue holds
32 triangles, so at most 32 sequence numbers are live. The head is the
oldest triangle in the queue, and it moves on only when that triangle's
primitive has left the block. With the queue empty, the head is the number
that the next triangle will get.

A vertex slot of an entry holds the slice, set and way of its vertex, a
ready bit, and the miss entry it waits on while it is not ready. The head is
also sent to every slice, where it decides which ways may be replaced.

Top units
---------

====================  ========================================================
Unit                  Job
====================  ========================================================
Index input           Takes the beat at the west edge into an input register
                      with a skid register behind it, hashes the indices, and
                      lets the beat into the queue only when the queue has a
                      free entry and every slice that the beat needs has
                      request FIFO credits for it. Holds a draw start.
Assembly queue        32 entries of three vertex slots. Takes up to eight
                      lookup results per clock, one from each slice, and eight
                      fill broadcasts, and matches every broadcast against all
                      96 slots.
Retire scheduler      Loads complete triangles in order into the output
                      buffer, and issues their position reads, oldest first
                      and at most one per slice per clock.
Output assembly       Collects the read data from the lanes into a ten-
                      primitive buffer and drives ``prim_*`` from the east
                      output register.
Miss arbiter          Buffers up to three requests of each slice, pushed on
                      credits, and sends one per clock onto ``shreq_*``,
                      round robin over the slices. A skid register behind
                      the south output register holds the one request that
                      may leave the spine while the shader stalls.
Fill router           Registers each fill at the south edge and steers it to
                      its slice by the slice field of ``fill_tag``.
AHB-Lite slave        ``hclk`` domain. ID and STATUS locally, the other
                      registers through a request and acknowledge handshake
                      with the core registers.
Core registers        CONTROL, CORE_STATUS and the counters, in the core
                      domain.
Core reset            Synchronizes ``core_rst_n``, copies it to every unit and
                      slice through a register, and makes the core-ready
                      level.
====================  ========================================================

Slice units
-----------

====================  ========================================================
Unit                  Job
====================  ========================================================
Request FIFO          Eight lookups, up to three written and one read per
                      clock, in lane order. A triangle whose indices share a
                      slice still enters in one clock, and the slice sees its
                      lookups strictly in sequence order.
Lookup pipeline       Reads the set from the four tag macros, compares the
                      eight tags, selects the way and chooses a victim in one
                      cycle, then writes the new tag word and matches or
                      allocates a miss entry.
Age scrub             Rewrites stale ages in tag cycles that no lookup needs,
                      or in every tag cycle once it falls behind. The same
                      unit runs the sweeps that write every tag word invalid.
Miss table            ``MISS_ENTRIES`` entries (40, accepted range 16 to 40).
                      An entry holds the index, set, way, data-store pair,
                      state and the 128-bit fill, and pushes its request to
                      the arbiter.
Data store access     One retire read per clock, from the data macros or from
                      a miss entry that holds its fill. Fills are written
                      into the macro pair that the read leaves free, as
                      they arrive where the pair allows, else later from
                      their entries.
====================  ========================================================

Tag word and age
----------------

Each way has one 32-bit tag word.

========  ==========  ==================================================
Bits      Field       Meaning
========  ==========  ==================================================
31:9      remainder   ``idx[31:9]`` of the cached index
8         valid       the way holds an index
7:0       age         sequence number of the last triangle that looked
                      the way up
========  ==========  ==================================================

A valid way is *old* when ``(head - age) mod 256`` lies in 1 to 224. An
invalid way is always old. A live reference, one from a triangle still in
the queue, has ``head <= age <= head + 31`` in sequence order, which gives
0 or 225 to 255 and so never tests old. A way that is not old may still be
needed by a triangle in the queue, so it is never replaced.

The slice's copy of the head is two cycles behind the queue. A late head is
older than the true one, which only makes ways look younger than they are,
so it never lets a live way be replaced.

Lookup, victim choice and stalls
--------------------------------

A lookup compares its remainder against the eight valid tags of its set. A
match is a hit, even when the way still waits for its fill. A hit writes
the triangle's sequence number into the way's age. If the way's miss entry
is busy and has no fill yet, the result carries that entry and is not
ready. Otherwise the result is ready, and that includes a way whose entry
holds its fill but has not yet written it.

A miss claims a way, writes the new tag word (remainder, valid, the
triangle's sequence number as age) and allocates the lowest-numbered free
miss entry for it. The way is the lowest-numbered invalid way without a
busy miss entry, or failing that the lowest-numbered old way without a busy
miss entry. A choice by age across the eight ways would lengthen the
one-cycle compare, so the choice is by way number.

If no way qualifies, or no miss entry is free, the lookup stalls. It writes
nothing and is read again from the request FIFO, and any younger lookup of
the slice that has already issued is dropped and read again after it. The
FIFO therefore keeps a lookup until it has passed the compare, and only
then returns its credit on ``lookup_pop``. While a lookup is stalled, it is
issued again only when no earlier try of it is in the compare stage. At
most one retry is in flight, so at least every other tag cycle is free for
the age scrub.

A stall always ends. Once the stalled lookup's own triangle is the head and
the older triangles' fills are written, the only live references left in
the slice are that triangle's earlier vertices, at most two ways of the
set and two miss entries. At least six ways of the set are then old and
free of busy entries.

Forwarding
----------

The tag macro is a two-port register file. A read of the word that is being
written on the same edge returns an undefined value, so the slice never
relies on it. The compare stage takes the whole set from the update stage,
or else from the stage after it, whenever either holds the same set. Every
lookup and scrub visit therefore sees the tag writes of the older
operations in the slice, including one made on the edge of its own tag
read.

Busy ways are not forwarded. The compare stage looks them up in the miss
table by its own set, in time for the victim choice at the end of the
cone. An allocation that is still in the update stage is missing from that
answer, but it needs no forwarding. Its way already carries the allocating
lookup's sequence number as age, which tests live, so no miss can claim it.
The entry that the update stage takes is likewise counted as no longer
free. Two vertices with the same index, in one triangle or in neighbouring
ones, therefore share one way and one shader request.

Miss table
----------

==========  ==========================================  =====================
State       The entry holds                             It moves on when
==========  ==========================================  =====================
free        nothing                                     a miss allocates it
requested   index, set and way, while the request       the shader's fill for
            waits for the arbiter or the shader         it arrives
filled      the 128-bit fill                            the fill is written
                                                        into the data store
==========  ==========================================  =====================

A fill whose data-store pair is free on the edge that records it is written
into the data store on that edge, and its entry goes from requested
straight back to free. Only a fill that meets a busy pair leaves its entry
in the filled state (section Data store access).

Requests of one slice are pushed to the arbiter in allocation order, one
per clock while the slice holds a credit (the *Erigeron-VRC interface*,
section Partition boundary). A fill is
taken only by an entry whose request has left the slice and that has no
fill yet. Any other fill, for a free entry, a filled one or an entry number
at or above ``MISS_ENTRIES``, is dropped and counted in FILLS_DROPPED.

The slice compares every hit's set and way against the busy entries, so a
hit on a way that waits for its fill joins that fill and no second request
is sent. At most one request for an index is outstanding at any time,
because a way with a busy entry is never claimed.

Fill broadcast
--------------

The queue must see the broadcast of entry ``e`` after every result that
left the slice saying it waits for ``e``. A result takes the entry's state
at the miss-table match, and the entry is checked once more as the result
enters the output register. The broadcast is registered on the edge on which
the entry takes its fill. A result that enters the output register after
that edge finds the entry filled and leaves ready, and one that enters on
that edge leaves together with the broadcast. The queue writes the results
of an edge before it applies the broadcasts of that edge, so it compares
each broadcast with the slot being written on the same edge as well as with
the slots already written.

For example, take a fill that the slice input register holds at F+2. The
entry records it at F+3, and the broadcast is applied at the queue at F+4. A
lookup whose match falls on F+3 sees the entry unfilled, but its result
enters the output register at F+4 and is ready by the second check.

The entry is freed on the edge that writes its fill into the data store.
That is never earlier than the edge that registers the broadcast (F+3 in
the example), and it is that same edge when the fill is written on
arrival. Such an entry keeps its filled mark for one more edge, because a
result whose match fell on F+3 checks the entry again as it enters the
output register at F+4 and must find it filled. The entry can be allocated
again on F+4 at the earliest, and the results of that allocation reach the
queue after the old broadcast.

Data store access
-----------------

The data store is four single-port 256x64 macros in two pairs. Way w of
set s lies in pair ``w[0] ^ s[0]`` at word ``{w[2:1], s}`` (the
*Erigeron-VRC data-store memory map* gives the bits). A retire read of a
way reads both macros of its pair on one edge, and a fill write writes both
macros of its pair. The victim rule favours the low ways, and the set's low
bit in the pair spreads them, so fills and reads fall about evenly on the
two pairs.

Reads from the macros have priority, then the write of a held fill, then
fills on arrival. A fill is written straight from the slice input register
on the edge on which its entry records it, unless a macro read or a held
fill's write takes its pair on that edge. The entry is freed on that edge.
Otherwise the entry holds the fill, which is written later without waiting
for its broadcast. The data store writes at most one held fill per clock
for the whole slice, through its one entry multiplexer. Each pair's
candidate is its lowest-numbered held entry, chosen one cycle ahead. In a
cycle with a retire read the write goes to the pair that the read leaves
free if that pair has a candidate, else to the read's own pair when an
entry serves the read. With no read, pair 0's candidate goes first, so
with fills held in both pairs the pair-1 fill waits a cycle although its
pair is free. A retire read that the miss table serves leaves the macros
of its pair idle, which is why a fill can be written to that pair on the
same edge. At the full rate of one triangle per clock a slice has three
reads in eight cycles, so a fill rarely waits more than a cycle.

A retire read of a way whose entry still holds the fill takes the data from
the entry in the read's second cycle. The entry multiplexer serves both
that read and the fill write, so in that cycle it writes the entry's fill
through when no macro read takes its pair, and no other held fill is
written. A read of an entry only happens after the entry's broadcast,
because the queue marks no slot ready before it, so a retire read never
meets an entry that has no fill.

The macro model leaves the read port unknown after a write. The slice
output register takes the macro output only on the edge after a read.

Retire and output
-----------------

The retire scheduler loads complete triangles in sequence order, one per
clock, and only when the output buffer has a free slot for the primitive.
A loaded triangle whose three reads could not all issue waits in a window
of three, and each clock the window and the next triangle compete for the
slices, oldest first, at most one read per slice. Reads come back on the
lane of their vertex. A fourth, spare lane carries a read whose own lane is
already taken in that clock. The buffer slot fills as the lanes arrive, and
the oldest slot moves to the east output register once its three vertices
are in.

Because reads are only issued for a reserved buffer slot, a low
``prim_ready`` stops the reads and loses nothing. The queue entry is freed
only when the primitive leaves, so a way that a buffered primitive was read
from still counts as live until then.

Age scrub
---------

Ages of ways that no live triangle references keep their value while the
head moves on. Once the head is 225 or more past such an age, the age
tests live again and the way can no longer be replaced, which would stall
misses in ordinary traffic. The scrub prevents that. It visits the sets in
order and owes one visit for every two triangles that leave the block. A
visit takes one tag cycle like a lookup, with the same forwarding. It picks
at the compare the ages that test old and rewrites them to head minus 64 on
the tag-write edge. Ages that test live are left alone, so a visit right
behind a hit keeps the age that the hit has just written.

The bound follows from the visit rate. A full sweep of 64 sets takes 128
retired triangles. The scrub takes tag cycles from lookups once it owes
more than eight visits, and a stalled lookup's retries leave it every
other cycle, so it is never more than nine visits (18 triangles) behind.
A rewritten age is 64 behind the head, so it is at most
64 + 128 + 18 = 210 behind at its next visit, which is inside the old
range of 1 to 224. We rewrite to head minus 64, and not minus 1, so that
the margin also covers the slice's late copy of the head.

At one triangle per clock, lookups use 3/8 of a slice's tag cycles and the
scrub 1/2, which leaves 1/8 for bursts.

Draw start and tag sweeps
-------------------------

The same index means a different vertex in a new draw. A beat with
``idx_draw_start`` is taken at the port as usual but held in the input
register. The block waits until every earlier triangle has left and every
slice is idle, then starts a sweep in all slices that writes every tag word
invalid with age 0. The sweep takes 64 clocks, and the held triangle then
enters the queue. Its lookups all miss.

Each slice runs the same sweep after a core reset, and again whenever
``scan_mode`` has been high, because the wrappers block every macro write
while it is high. A slice reports ready only after a sweep that ran with
``scan_mode`` low.

Throughput
----------

*Hits.* The block must average one triangle per clock at full hit rate with
the indices spread over the slices. Each triangle makes three lookups and
three reads, and each slice does one of each per clock, so a slice is
loaded to 3/8 on both sides. About a third of the triangles have two or
three indices in one slice. The request FIFOs take the three lookups of a
beat in one clock, and the retire window lets younger triangles use the
slices that an older one leaves idle. The workload run is the measure (the
*Erigeron-VRC verification plan* gives it).

*Misses.* Misses must run at one per clock or at ``MISS_ENTRIES`` per
shader round trip, whichever is less. The requirements also fix the
assembly queue at 32 entries, and a triangle that waits for a fill keeps
its entry, so the rule is read as follows: for streams in which
every index is new, one miss per clock or E = ``MISS_ENTRIES`` (one
slice's table) per round trip, whichever is less, which is min(1, E / R)
misses per clock for the whole block. The round trip R is counted at the
ports, from the edge on which a request transfers on ``shreq_*`` to the
edge on which its fill transfers on ``fill_*``. This is the delay that the
bench's shader is set to. An entry is allocated four edges before its
request can transfer. A fill written on arrival frees its entry three edges
after the fill transfers, and a lookup already past the compare stage can
take the entry on the next edge, so a tag can come back on ``shreq_*``
eight edges after its fill at the earliest. A held fill frees its entry two
or more edges later than that. With every entry busy, the compare stage must first
see the freed entry, so the allocation comes five or six edges after the
fill and the tag comes back after nine or ten, by the phase of the stalled
lookup's retries (section Lookup, victim choice and stalls). Each entry
therefore serves at most one miss per R + 9 cycles, and a slice with all
the misses reaches at most ``MISS_ENTRIES / (R + 9)`` misses per clock.
Counted from allocation to release the rule holds as written, but at the
ports a slice reaches R / (R + 9) of it, which is 0.966 at R = 256, 0.917
at R = 100 and 0.842 at R = 48 (derived). The nine cycles are port and
partition registers that the timing budgets need. The rule holds at every
round trip, so one slice with all the misses can reach 0.95 of it only
where R is at least 171.

The rate is measured over whole waves in steady state. A wave is the
misses that the rule allows in one round trip, W = min(R, E) requests. The
window opens at request 2W, once the table has filled and the first wave's
fills have come back, and closes at request (2 + k)W, where k is the
smallest number of waves that makes at least 1,000 requests. Because it
spans whole waves, the window starts and ends at the same point of a wave.
The figure is the number of requests in the window divided by the cycles
between its first and last request, over the rule's rate min(1, E / R).
For example, one slice with 40 entries at R = 256 is measured from request
80 to request 1,080, which is 25 waves.

Misses are also held back by the following, whichever binds first.

=================================  ===========================  ===============
Limit                              Misses per clock             Applies to
=================================  ===========================  ===============
``shreq_*``, one transfer a clock  1                            the whole block
Assembly queue, 32 triangles       about 96 / (R + 20) with     the whole block
                                   three new indices a
                                   triangle, 32 / (R + 20)
                                   with one
Credit loop at the slice boundary  1                            one slice
Tag port shared with the scrub     about 0.86                   one slice
Miss entries                       40 / (R + 9)                 one slice
=================================  ===========================  ===============

A slice holds three credits and the credit loop is three edges long, so one
slice alone can push a request on every clock. The tag port only binds when
one slice takes all the misses. It then carries all three lookups of every
triangle and one scrub visit for every two triangles, so lookups get at
most 6/7 of its cycles (derived). In a cold stream the victim is the
lowest-numbered free way, so most misses fill the low ways. These lie in
both data-store pairs, so the two pairs share the fill writes and the macro
reads about evenly. The queue's row is derived in *Queue* below. It is an
upper bound, and the rate falls below it. With the misses spread over the
slices in rotation the slices' limits fall away. The ``shreq_*`` port then
sets the rate up to a round trip of about 68 cycles, and the queue beyond
it, although its bound only reaches 1 at R = 76. With every request
answered R cycles after it transfers and ``shreq_ready`` and ``prim_ready``
high, the block gives the following over the window above. The streams
with every index new come from rates-knee-1 and rates-knee-2, each over 64
starting indices and 32 random draws, and the two with one new index a
triangle from bench-rates-1.

=========  ================  ================================================
R          Misses per clock  Stream
=========  ================  ================================================
32 to 64   1.000             every index new and consecutive, so that the
                             slices take them in rotation
68         0.994 to 1.000    the same, by the starting index
72         0.956 to 1.000    the same, by the starting index
76         0.921 to 0.958    the same
80         0.889 to 0.919    the same
100        0.746 to 0.765    the same
256        0.327 to 0.331    the same
32         about 0.96 to     every index new, each in a random slice and set
           1.000
72         0.82 to 0.91      the same
32         0.589             one new index a triangle, the other two hits,
                             the slices in rotation
256        0.115, which is   one new index a triangle, all of them in one
           0.74 of 40 / 256  slice
=========  ================  ================================================

In the consecutive streams at R = 76 to 256 the block holds 31 to 34
triangles in every cycle of the window, and ``idx_ready`` is low in 68% to
89% of its cycles.

The bench measures the rate as ``miss_rate_fraction`` in its misses run
(the *Erigeron-VRC verification plan* defines it). Misses spread over the
slices in rotation at R = 32 reach 1.0 of the rule (top-bench-1). One
slice reaches 0.9646 at R = 256, 0.9141 at R = 100 and 0.8108 at R = 48
(top-signoff-13, the bench's misses run on the RTL with the pair map
above), on a stream whose n-th index lies in set n mod 64, so it meets
0.95 of the rule only at the longest round trip. At R = 100 that is within
0.003 of the 0.917 that the nine cycles allow. Over random sets one slice
gives 0.964, 0.913 and 0.806 of the rule (bench-rates-1), and with one new
index a triangle the queue's cap applies. The misses run also gives an
entry's next request 9 to 15 edges after its fill (mean 10.44) at R = 256
and 8 to 24 edges (mean 11.45) at R = 48. The rest beyond nine is the wait
for a held fill's write, for the next lookup that can take the freed
entry, and for the phase of a stalled lookup's retries.

*Queue.* A triangle holds its queue entry from allocation until its
primitive leaves. Without conflicts the entry is allocated on edge 1 after
the index transfer, the last result is written on edge 7, the east output
register is loaded on edge 14 and the primitive transfers on edge 15, so
the entry is held for 14 cycles. At one triangle per clock about 14
entries are in use, and the other 18 absorb request FIFO waits, retire
conflicts and short drops of ``prim_ready``. The queue was sized for the
two latency bounds, so a pipeline change that lengthens either must be
checked against it. A triangle with a miss holds its entry about R + 20
cycles: ``shreq_valid`` rises on edge 8, so the request transfers on edge 9
at the earliest and the fill on F = R + 9, ``prim_valid`` rises on F + 11
and the primitive transfers on F + 12. The 32 entries therefore pass at
most about 32 / (R + 20) triangles per clock, and three times that many
misses, whatever the miss tables hold.

Timing budgets
--------------

*One-cycle compare.* Tag compare, way select and victim choice take one
cycle at the slow corner (SS, 0.63 V, 100 C). The tag macros have only a
typical Liberty view, so their 218 ps read takes a 10% derate in place of
the 5% OCV, which gives 240 ps.

=================================  ==========
Item                               ps
=================================  ==========
``core_clk`` period                937
Setup uncertainty                  -30
Tag read, derated                  -240
Capture flop setup                 -33
Left for the cone, derated         634
Left for the cone, before the 5%   604
=================================  ==========

The cone is estimated at 684 ps in RVT and 502 ps in LVT, and at about
540 ps in LVT with the wire between facing tag columns. Tag macros 100 um
apart would add about 50 ps. The cone is therefore built in LVT or SLVT,
about 1,000 cells a slice, and the two tag columns face each other across
about 25 um (the floorplan places them). The SLVT limit of 32% of the cells
in each level leaves plenty of room for this.

*Partition boundary.* Every slice input goes straight to a register at the
slice's edge, and every slice output comes from one. A boundary path is a
register at one level, the pins and a register at the other. We give the
top's side 60% of the period, because its wires run along the spine, and
the slice's side the rest.

==========================  ==========================================
Slice port budget           Value
==========================  ==========================================
Input delay                 562 ps max, 0 min, from the mean arrival
Output delay                562 ps max, 0 min, from the mean arrival
==========================  ==========================================

The top's ports take the budgets of the *Erigeron-VRC interface*.

Size
----

The requirements estimate 26,000 cells per slice and 18,000 at the top.
The miss table moves the slice size most, because each entry holds a
128-bit fill, its index and its state, and has a share of the data
store's one entry multiplexer, which serves both retire reads from entries
and the writes of held fills. ``MISS_ENTRIES`` was
set at the first synthesis to the value in the accepted range of 16 to 40
that comes nearest the estimate.

============  ======  =========  ===========
Miss entries  Cells   Registers  Run
============  ======  =========  ===========
32            17,206  6,982      synth-1
40            20,180  8,353      synth-1-m40
============  ======  =========  ===========

Each entry adds about 370 cells, so even 40 entries leave the slice about
5,800 cells under its estimate, and reaching 26,000 would take about 56.
``MISS_ENTRIES`` is therefore 40.

The top is about 39,500 cells, more than twice its estimate. The synthesis
before the credit handshake (synth-2) gave 36,512 cells with 9,597
registers, and the handshake's request buffers add about 3,000 cells
(derived). Three stores hold most of the flops, and their write and read
selection makes up most of the logic.

==============================================  ============
Store                                           Flops, about
==============================================  ============
Output buffer, ten primitives with batch tags   3,900
Assembly queue, 32 entries of three slots       2,200
Miss request buffers, three per slice           900
==============================================  ============

The plan had about eight output slots and no request buffers. The
``hclk`` domain has 53 flops.

Memories
--------

The old plan's 256x128 position macro is withdrawn. The kit set-up makes a
run-time copy of the platform without any view of ``fakeram_256x128``, so
a netlist or floorplan that names it fails the build.

================  =========================  =====  ==========================
Store             Macro                      Per    Organisation
                                             slice
================  =========================  =====  ==========================
Tags              ``fakeregfile_64x64``,     4      word = set, two ways per
                  one read and one write            macro, written by mask
                  port
Positions         ``fakeram_256x64``,        4      two pairs, way w of set s
                  single port                       in pair ``w[0] ^ s[0]``, x
                                                    and y in one macro of a
                                                    pair, z and w in the other
================  =========================  =====  ==========================

Every macro sits behind a wrapper (``tag_ram`` or ``data_ram``) that blocks
writes while ``scan_mode`` is high, so that scan capture cannot change
stored data. The bit-level map is in the *Erigeron-VRC data-store memory
map*. The shipped register-file model does not match its LEF, so the
project has its own models of both macros.

Both macros have typical-only Liberty. Every figure that rests on their
timing or power is an estimate, and their arcs take the 10% derate. For IR
analysis each 256x64 takes 2.6 mW and each 64x64 1.4 mW at one access per
clock, 16 mW a slice.

Protocol models
---------------

The lookup, miss, fill and retire rules of a slice were checked with two
Murphi models before the slice RTL was written. Their runs, sizes and
counterexamples are in the *Protocol models* notes. Both check ownership
(an index in one way of its set, one busy entry per way, a referenced way
keeps its index), data (every position read at retire belongs to the
vertex's own index), order, and deadlock.

The message model treats the queue, the slice, the miss table, the shader
and the data store as units that exchange messages on ordered channels. It
has one slice with one set of two ways, three indices, a queue of two
triangles and two miss entries. Its ages are ideal, so it has no scrub.

The pipeline model steps the slice one ``core_clk`` edge at a time with the
timing of the interface, with every table of the slice. It has one slice
with two sets of two ways, three indices, a queue of three triangles, two
miss entries, a request FIFO of three and sequence numbers modulo 16, with
the age bounds scaled to match. It leaves out the draw start, stray fills
and back-pressure on ``prim_ready``, which the message model covers, and it
reads only for the head, so it never uses the entry bypass at the data
store. Neither model has the credit handshake, the resets or the AHB side.

The pipeline model follows the pair map and the write on arrival. A fill
whose pair is free is written on the edge that records it, and its entry
is freed on that edge while keeping its filled mark for one more edge, as
the RTL does. A lane can then wait on a free entry for that one edge, until
the broadcast registered on the same edge reaches the queue, and a new
allocation of the entry reaches the queue only after the broadcast
(section Fill broadcast). The model's variant that clears the mark with the
entry fails (a result leaves after the broadcast it waits for). The message
model still frees an entry only after its broadcast reaches the queue. In
it the broadcast and the results of a new allocation share one ordered
channel, so the earlier free cannot reorder them there. The slice
testbench also checks the held mark with hits at every edge around a fill.

The models found two faults in the plan, and the RTL closes both in its own
way.

- *A hit on the fill edge missed its broadcast.* A lookup whose miss-table
  match fell on the edge where its entry recorded the fill (F+3) left
  waiting, one edge after the queue had applied the broadcast, and its
  triangle never completed. The model treats the entry named by the fill in
  the slice input register as filled at the match. The RTL instead checks
  the entry again as the result enters the output register (section Fill
  broadcast), and the pipeline model now checks that variant.
- *A stalled lookup starved the scrub.* The plan gave the scrub only tag
  cycles that no lookup held, so a lookup stalled in the tag pipeline kept
  it out. A stale set drifted into the live range and the slice hung. The
  model drops a stalled lookup whenever the scrub owes a visit and gives
  the scrub the cycle after each replay. The RTL always drops a stalled
  lookup and reads it again from the request FIFO with at most one retry in
  flight, and the scrub takes every tag cycle once it owes more than eight
  visits (section Lookup, victim choice and stalls). The model checked its
  own variant, not the RTL's. The scrub run repeats the case at full size.

The models also settled what the plan left open. Each rule is stated in its
own section: the lowest free entry and the victim order (Lookup, victim
choice and stalls), a hit on a way whose entry holds its fill leaving ready
(same section), an allocation in the update stage counting as made
(Forwarding), the scrub's forwarding and the ages it rewrites (Age scrub),
a filled entry writing without waiting for its broadcast (Data store
access), and the queue writing results before it applies broadcasts of the
same edge (Fill broadcast). A fill may name only an entry whose request the
shader holds, which is the shader's side of the contract in the
*Erigeron-VRC interface*.
