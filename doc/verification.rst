Erigeron-VRC verification plan
==============================

The block is verified at the top level by one self-checking testbench that
drives the four interfaces as index fetch, the binning unit, the position
shader and the AHB master would. It is written from the *Erigeron-VRC
interface* and this plan, by someone other than the RTL's author, and it
runs unchanged on the RTL and on the final netlists. A reference model of
the cache, written from the specification, gives the expected primitives
and the figures that depend on cycle timing.

What the bench checks all the time
----------------------------------

Every run checks the following, whatever traffic it drives.

- Every beat taken gives exactly one primitive, in order, with its
  ``idx_batch``. Vertex k is the position that the bench's shader returned
  for index k of the beat.
- The bench's shader makes its answer depend on the draw and on the number
  of core resets so far, as well as on the index. A position kept across a
  draw start or a reset then shows up as a wrong primitive.
- Every valid and data output stays stable until its transfer.
- A request is never sent for an index that already has one outstanding,
  its tag names an entry below ``MISS_ENTRIES``, and no slice has more
  than ``MISS_ENTRIES`` requests outstanding.
- Beats taken less primitives sent stays within the interface's bound.
- No port takes a transfer during a reset, from the edge that the
  interface's section on resets gives until the block is ready again.
- AHB responses follow the register rules, and every access completes
  within the interface's wait states.
- Once the block is idle, the counters agree with the traffic as the
  interface's counter notes say.

A watchdog ends any run that makes no progress for 2,000 cycles.

Figures
-------

The bench prints each figure as a ``FIGURE`` line, from the one run named
here.

=============================  ============  =============================================
Figure                         Run           Definition
=============================  ============  =============================================
``hit_triangles_per_clock``    workload      beats taken per ``core_clk`` cycle over the
                                             measured window (target at least 0.99)
``lookup_latency_cycles``      latency       largest lookup latency seen (target at most
                                             10)
``retire_latency_cycles``      latency       largest retire latency seen (target at most 9)
``miss_rate_fraction``         misses        the lesser of the two miss-rate ratios below
                                             (target at least 0.95)
=============================  ============  =============================================

*Workload.* The bench sends a regular mesh that fits in the cache several
times in a row, with ``prim_ready`` high and the shader answering after a
fixed delay. The first pass loads every position, so the later passes hit
on every index, and neighbouring indices spread over the slices. The figure
is measured over the later passes. This run also gives the switching
activity for power.

*Latency.* Ports show the two halves of the path only through fixed
offsets, which the interface's section on pipeline timing gives. The run
sends isolated triangles into an idle block.

- Lookup latency is measured on a triangle with exactly one cold index, as
  the edge on which ``shreq_valid`` rises less the edge of the beat. The
  run puts the cold index in each of the three lanes, with the other two
  indices cached in the same slice and in other slices, so that the cold
  one is first, second and third in its slice's FIFO.
- Retire latency is measured on a head triangle completed by a fill, as
  the edge on which ``prim_valid`` rises less the fill's edge, less the
  four edges from the fill to the queue. The run covers vertices in three
  slices, two sharing a slice, and all three in one slice.

*Misses.* Every index is new. The round trip R is the one of the
*Erigeron-VRC specification*, section Throughput, and the bench's shader is
set to it. Each measurement takes the window of whole waves that the same
section defines, and the run fails when a stream is too short for it.

- Consecutive indices, which the hash gives to the slices in rotation,
  with R = 32. The window is requests 64 to 1,088, and the ratio is the
  measured misses per clock over 1. The bench takes the wave for this
  stream as min(R, 8 ``MISS_ENTRIES``), which at R = 32 is the
  specification's wave of 32 requests.
- All indices hash to one slice, the n-th of them in set n mod 64, in 390
  triangles (1,170 requests) with R = 256. With 40 entries the window is
  requests 80 to 1,080, and the ratio is the measured misses per clock
  over ``MISS_ENTRIES / 256``. The nine fixed cycles of an entry hold it
  to at most 0.966.

``miss_rate_fraction`` is the lesser of the two. The same single-slice
stream is also run with R = 100 and R = 48, and the run prints those
ratios as ``single_slice_miss_fraction_r100`` and
``single_slice_miss_fraction_r48``. They are held to no bound in the bench,
because the nine fixed cycles alone keep one slice below 0.95 of the rule
at either round trip.

Over random sets the same single-slice stream gives 0.964, 0.913 and 0.806
of the rule at R = 256, 100 and 48 (bench-rates-1, below). With one new
index a triangle the assembly queue's cap of the specification's section
Throughput applies instead.

In each single-slice stream the run also times every miss entry, from the
edge on which a fill crosses ``fill_*`` to the next request with the same
tag on ``shreq_*``. It fails when an entry comes back sooner than the
specification's section Throughput allows (eight edges), or when the
shortest cycle in a window is longer than nine edges. The second bound
shows that fills are written on arrival, because a held fill frees its
entry two edges later.

The run ends with two cases in each slice. In the first, one miss in each
of 40 sets fills the table against a held shader, and a miss into set 63
waits for the first entry that the shader frees, oldest first and then
newest first. The victim rule must give it way 0, because busy entries of
other sets do not count, and a later eviction of way 0 shows which index
the way holds. In the second, a full table of fills waits in its entries
while hits read the same data-store pair on every clock, and each fill is
written through by its own entry read. Once those triangles have left, the
next misses must take entries 0 upwards in order while the hits still
keep the pair busy.

Runs
----

The bench has twelve runs, listed in ``tb/runs`` and selected by
``+test=NAME``. One more name, ``rates``, is a measurement that no run of
``make test`` or of sign-off makes (below).

==============  ============================================================
Run             What it drives
==============  ============================================================
workload        the figure above, steady hits
latency         the figures above, isolated triangles
misses          the miss table filled against a held shader, the figure
                above, a draw start at sequence number 230 followed by a
                miss stream, and two cases in every slice: the victim rule
                beside a full table of other sets' entries, and fills
                written through by their own entry reads while hits keep
                the pair busy
grid            a 512-wide mesh past 256 triangles, and a cold start past
                256 triangles, each without a stall cycle and within 95% of
                the reference model's miss rate
hazards         lookups of one set at distances 1 to 4 in the slice, in hit
                and miss mixes, repeated indices within a triangle and in
                neighbouring ones, hits under a miss, and a stalled miss
                released onto the head's own ways by the head's advance
backpressure    ``prim_ready`` low at random and for long periods while
                misses force evictions, ``shreq_ready`` low at random, fills
                out of order and draw starts
resets          each reset alone and both together at minimum length, in
                mid-traffic and in every cycle of a register transfer, from
                a random start state, with accesses in the first cycle after
                each reset
registers       every register, illegal sizes and addresses, writes to
                read-only registers, counter clear and enable under traffic,
                and fills for free, filled and out-of-range entries
missreset       a core reset with every miss entry busy, followed by a miss
                that must be requested at once, and a reset released with
                ``scan_mode`` high
scrub           the stalled lookup that kept the age scrub out, from the
                pipeline model, at full size
random          random traffic with every feature, stray fills and a reset
                of either domain in mid-traffic
==============  ============================================================

The hit on the fill edge that the pipeline model found has no directed case
in this bench. The hazards run meets it only when a random shader delay
puts a fill on that edge. The slice testbench drives it directly.

*Miss rates of other streams.* ``make bench-rates`` runs the bench with
``+test=rates +seed=1`` and prints misses per clock for the streams that
the specification's section Throughput quotes, each from one starting
index: every index new with the slices in rotation at round trips of 32
to 256 cycles, every index new in random slices and sets (eight draws at
R = 32), one new index a triangle in rotation and in one slice, and one
slice with its sets in order or random at round trips of 1 to 256. Each stream is measured over the
specification's wave window of min(R, ``MISS_ENTRIES``) requests and as a
share of its rule, with the triangles the block holds and the cycles with
``idx_ready`` low in that window. It holds the figures to no bound and
fails only on the bench's own checks or on a stream too short for its
window. Its last run is bench-rates-1. The section's ranges over starting
indices and random draws come from rates-knee-1 and rates-knee-2, which
ran the first two streams from a changed copy of the task that is not
committed (``runs/miss_rate_streams.rst``).

Slice testbench
---------------

Each slice is signed off with its own testbench, which drives one
``vrc_slice`` at its partition boundary as the top's units would and checks
it against a model of the tags, the miss entries and the data store. It
checks every output in every cycle, including the exact edge of each
result while the model can place it, and it reaches slice corners that the
top's bench cannot see at its ports, such as the values held in reset, the
tag sweep's length and fills that arrive in test mode. The top's testbench
still runs with every slice at the top level. A slice release counts only
this bench for coverage and mutants.

==============  ============================================================
Run             What it drives
==============  ============================================================
workload        two ways of 48 sets loaded, then 4,000 clocks in which each
                lane carries a hit with probability 1/8, every lookup is read
                back, a retire pulse arrives every clock and the head trails
                by 12. This is a slice's share of the top's workload and
                gives the slice's activity for power. Scrub visits then take
                tag cycles that the model does not place, so result edges
                are not checked in this run.
reset           resets with every entry busy and in the middle of a sweep,
                sweeps restarted at every step of the drain, test mode, and
                fills in test mode into both data-store pairs (ways 0 to 4
                of sets 9 and 54) that must not reach the data store
entries         every entry waited on, exactly two, one and no entries free
                at every position, a miss around the edge that frees entry
                31, and fills that name no waiting entry. Then the fill
                writes: every entry filled in turn, written on arrival or
                held back by a read of its own pair, in either pair at an
                even and an odd set, with every stored way read back. One
                fill alone in every way of sets 9 and 61, on arrival and
                held back, where ``slice_idle`` must rise on exactly the
                second edge after the fill is captured, or the fourth when
                the fill was held back. A fill held back by one to four
                reads of its pair, with a hit on its way at every edge
                around it. A held fill whose way is then read from its
                entry, or which is written beside reads of the other pair.
                A miss at each edge around the write of entry 31 from its
                entry
lookups         every way of two sets, hits at distances one and two,
                repeated indices, the victim order, a stalled miss, a fill
                at every edge from three before to seven after a hit on a
                waiting way, held credits, reads every clock, scrub visits,
                every lane mask into an idle slice, and a miss into an old
                way of each way whose old tag has every bit set
==============  ============================================================

Checks outside the bench
------------------------

=========================================  ====================================
Target                                     Checked by
=========================================  ====================================
Testbench on RTL and netlists, coverage,   the sign-off command
mutants, equivalence, crossings, timing,
electrical rules, IR drop, DRC and LVS
One triangle per clock at full hit rate    the workload and latency runs on the
and both latency bounds, on the final      routed top with the routed slice
netlists                                   linked in, with zero delay
                                           (``make bench-netlist``)
No netlist or floorplan names              the kit set-up, and a search of the
``fakeram_256x128``                        synthesis netlists and of every
                                           stage's DEF and netlist in both
                                           layouts (``make check-withdrawn``)
Scan shift through every chain             a shift simulation of the stitched
                                           netlist
No control output unknown after reset      a short four-state simulation
Flat timing across the slice boundary      a flat timing run of both levels
Utilization 53% in the slice, channels     a check of the placed design and the
at most 12 um, keep-out, pin sides,        flow settings
macro orientation, chains, routing layers
SLVT at most 32% of cells in each level    a count on each netlist
Ownership, data, order and deadlock of     the two protocol models
the slice's miss and fill rules            (``make model``, outside CI)
The testbenches catch faults in the        copies of the project with one
slice's fill writes                        fault each, every one of which must
                                           fail its named run with its named
                                           message (``make fill-write-faults``),
                                           and a copy without a fault, which
                                           that check must report (``make
                                           fill-write-faults-case``)
=========================================  ====================================

Figures that rest on the SRAMs' timing or power come from typical-only
views, and the documents mark them as estimates.
