Single-slice miss rate
======================

The bench's misses run sends every miss to slice 0 with the shader answering
after R cycles. Before this change it measured 0.922 of the table depth per
round trip at R = 256, against the 0.95 that the sign-off goals hold it to,
with 0.803 at R = 100 and 0.543 at R = 48.

Cause
-----

Probes bound to slice 0 of the bench (outside the repository) logged,
per miss entry, the edges of its fill, its data-store write, its next
allocation and its next request. At R = 256 the intervals were:

=============================  ===  ======  ====  ===
Interval (edges)               Min  Median  Mean  Max
=============================  ===  ======  ====  ===
Fill recorded to written       1    3       11.4  48
Written to next allocation     1    3       3.2   36
Allocation to request out      3    4       4.0   5
Fill at the port to next       10   14      23.1  57
request out
=============================  ===  ======  ====  ===

So entries were held by their data-store write, not by the freeing, the
allocation or the request path. In a cold stream every victim is an invalid
way, and the lowest-numbered one, so all fills go to ways 0 to 3 and pair 0
takes every fill write and every retire read. The fills of a wave come back one
per clock and their triangles retire at one read per clock, mostly served from
the miss entries. Such a read still enabled the pair's macros, so it blocked
every fill write to the pair, the write-through of the entry read in the
previous cycle included. Writes therefore waited for gaps in the reads, and
each wave of 40 requests spread further than the last: 45 cycles for the first
wave and 176 for the seventh at R = 256.

Fix
---

A read that a miss entry serves no longer enables the macros, and its pair
counts as free for a fill write in that cycle. Macro reads keep their priority
over fill writes. The write pair is still chosen from registers only (the
other pair if it has a waiting entry, else the read's own pair), and the entry
match of the read only gates the write enable, which keeps the match off the
select of the 128-bit entry multiplexer. A write-through now also checks that
its entry is still held, because a candidate write can free the entry on the
edge of its read.

The rule that the specification states for the data store changes with it. A
filled entry is written in any cycle in which its pair has no read from the
macros, and a read served by an entry leaves its pair free. In a cold stream
into one pair, each miss then costs one access of the pair rather than two.

Results
-------

With the fix the same interval from the fill at the port to the next request
is 10 to 19 edges (median 16, mean 15.5), and the waves stay at 45 to 78
cycles. About half the fills are now written through by their own retire read,
about six edges after the entry records them.

==================================  ======  =====
Misses run figure                   Before  After
==================================  ======  =====
``miss_rate_fraction`` (R = 256)    0.922   0.952
R = 256, whole waves                0.958   0.956
R = 100, as the bench measures      0.803   0.795
R = 100, whole waves                0.822   0.896
R = 48, as the bench measures       0.543   0.768
R = 48, whole waves                 0.516   0.783
==================================  ======  =====

The bench measures from the 64th request to a fixed later one. At R = 100 its
window ends just before the first request of a wave, so the tighter waves of
the fix lose a little there. Counted from the 40th request to the first request
of the last full wave, the rate rises at both shorter round trips and stays
level at R = 256.

A private run with 400 triangles per round trip, measured over 1,036 requests,
gave 0.948 before and 0.947 after at R = 256, 0.848 and 0.878 at R = 100, and
0.594 and 0.713 at R = 48. At R = 256 the period of the waves is the round
trip plus about 11 edges for the first entry of a wave, before and after the
fix, and the bench's figure above 0.95 depends on the waves staying compact.
Most of the remaining cost is the wait for the retire read that writes the fill
through, because every retire read in a wave takes the entry multiplexer.

All twelve bench runs pass in the simulator, and 60 more seeds of the random,
backpressure, hazards and workload runs pass with a probe that checks that no
write ever frees an entry that is not busy.

Synthesis of the slice, at the slow corner with the functional constraints:

=========  ======  =========  ==========  ====================
RTL        Cells   Registers  Area (um2)  Estimated slack (ps)
=========  ======  =========  ==========  ====================
Before     20,059  8,385      7,434.6     +8.2
After      20,075  8,385      7,435.1     +6.7
=========  ======  =========  ==========  ====================

The latest path now ends at the candidate register of the data store::

    Path from read_set_q[2]$_DFF_P_/QN to u_data_store.candidate_select[0][39]$_DFF_P_/D: ... slack 6.688

A first version chose the write pair from the entry match as well. It gave the
same rates but 20,720 cells, and another version that only freed the pair for
the write-through left the compare path at +0.05 ps.

Not run: the netlist simulations, placement and routing of the changed slice,
and the equivalence check.
