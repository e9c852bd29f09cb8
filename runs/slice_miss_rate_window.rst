Miss rate over whole waves
==========================

The misses run measured one slice from its 64th request to a fixed later
one, in a stream of 300 requests. That window held about five waves at
R = 256 and ended at different points of a wave at each round trip, so the
figures moved with the window (0.952 at R = 256, 0.947 over a longer
stream). The requirement asks for the rule at every round trip, so we also
needed figures at R = 100 and R = 48 that mean the same thing.

Window
------

The specification now defines the window. A wave is the misses that the
rule allows in one round trip, min(R, E) requests for one slice. The window
starts at request 2W and covers the fewest whole waves that make at least
1,000 requests. With 40 entries that is requests 80 to 1,080. The
single-slice stream grew from 100 to 390 triangles (1,170 requests) at each
round trip, and the misses run now takes 1.6 s, with all twelve runs at
16.7 s. On the same RTL (3338deb) the new window gives:

===========  ==============  ===========
Round trip   Old window      New window
===========  ==============  ===========
R = 256      0.952           0.958
R = 100      0.795           0.891
R = 48       0.768           0.714
===========  ==============  ===========

Cause
-----

We logged, for every entry of slice 0, the edges of its fill at the port,
the fill recorded in the entry, the data-store write, the next allocation
and the next request at the port (a probe bound to the bench, outside the
repository). Over the window at R = 256:

=============================  ===  ======  =====  ===
Interval (edges)               Min  Median  Mean   Max
=============================  ===  ======  =====  ===
Fill at the port to recorded   3    3       3.00   3
Recorded to written            2    3       3.55   8
Written to next allocation     2    3       2.85   4
Allocation to request out      4    4       4.00   4
Fill at the port to next       11   13      13.40  18
request out
=============================  ===  ======  =====  ===

The three fixed parts take 9 edges, as the specification counts. The write
and the wait for the next allocation add 4.4 more on average. The write
waits because a filled entry becomes a write candidate only a cycle after
it holds its fill, and because every read that an entry serves takes the
one multiplexer over the entries. At R = 48 the same write interval has a
median of 5, a mean of 7.7 and stragglers of several hundred edges, because
the retire reads of a cold stream keep pair 0 busy.

Attempts
--------

1. Write on arrival (766eb7f, on the branch ``missrate``, not merged). A fill is written into its pair straight
   from the slice input register, in the cycle that records it, when
   neither the retire read nor an entry write takes that pair. Its entry
   stays busy and filled for one more edge, so a hit that matched it on the
   fill edge still sees it filled at the output register, and is then
   freed. Otherwise the entry holds the fill as before. The fill-to-request
   interval falls to a mean of 11.8 edges at R = 256 and 100 (minimum 9).
2. Early free count (368d6c6, taken back in 109e970). The compare stage
   counted an entry written on arrival as free, one edge before it is. It
   saved about 0.6 edges per entry at R = 256 and 100, lost a little at 48,
   and left the estimated slack at +0.4 ps, so we kept attempt 1 alone.

No third attempt was made, because the remaining gap at the shorter round
trips is the nine fixed cycles, not the write.

Results
-------

Misses run, one slice, as a share of the rule over the window above, and
synthesis of the slice at the slow corner with the functional constraints
(estimated slack by the synthesis estimate of the layout):

===========  =======  =======  =======  ======  ==========  =========
RTL          R = 256  R = 100  R = 48   Cells   Area (um2)  Slack ps
===========  =======  =======  =======  ======  ==========  =========
3338deb      0.958    0.891    0.714    20,075  7,435.1     +6.7
766eb7f      0.961    0.903    0.745    20,813  7,522.0     +5.1
368d6c6      0.963    0.907    0.741    21,114  7,535.6     +0.4
===========  =======  =======  =======  ======  ==========  =========

Spread misses stay at 1.000, so ``miss_rate_fraction`` is the R = 256
figure. The R = 100 and R = 48 figures stay below 0.95 of the rule. The
ceiling from the nine fixed cycles is 0.917 and 0.842, so R = 100 is now
within 0.014 of it. At R = 48 one cold slice also runs into pair 0, which
takes every fill write and most retire reads, and the tag port shared with
the scrub.

With 766eb7f the twelve bench runs and the three slice-bench runs pass, and
so do seeds 3 to 22 of the random, backpressure and hazards runs (60 more
runs) in the simulator.

At 109e970 (the RTL of 766eb7f) the sign-off command's design and bench
checks pass (``signoff run signoff/vrc_top.toml --only design,bench``) with
``bench_miss_rate_fraction`` 0.9608, ``bench_single_slice_miss_fraction_r100``
0.9029 and ``bench_single_slice_miss_fraction_r48`` 0.7449. The slice's SLVT
share is 4.5%.

Not run: coverage and mutants, the netlist simulations, placement and routing of the changed
slice, and its equivalence check. The slack figures are synthesis
estimates only.

Not merged
----------

The main branch keeps the slice RTL of 3338deb, on which both layouts and
the clean ``make signoff`` run stand. Attempt 1 moves the R = 256 figure by
0.003 and the others by 0.012 and 0.031, and none of the short round trips
reaches 0.95 with it, while it needs a new slice layout and both sign-off
runs again. It stays on its branch until a layout run can take it. The
bench on the main branch measures the window above, so its figures are
those of 3338deb: 0.958, 0.891 and 0.714 of the rule.

Layout of attempt 1
-------------------

Run slice-missrate-layout-1 laid out and signed off the slice with 766eb7f
taken onto 7a8753c (branch ``mrtrial``, a build folder of its own,
``make signoff-slice``, sign-off without ``--record``):

=====================  ==================  ==================
Figure                 3338deb (slice-     766eb7f (slice-
                       signoff-5)          missrate-layout-1)
=====================  ==================  ==================
Synthesis cells        20,067              20,805
Cell area (um2)        5,295.3             5,435.6
Setup at SS (ps)       +50.2               +65.6
Hold (ps)              +11.9               +11.5
Power (mW)             58.56               58.73
Utilization, final     56.9%               57.8%
Mutants, all / control 29 of 30, 19 of 20  25 of 30, 19 of 20
Verdict                SIGNOFF PASS        SIGNOFF FAIL
=====================  ==================  ==================

Every check but two passed: mutants, at 25 of 30 against 26, and the
record check, whose stored figures are those of 3338deb. Of the five
survivors of the whole draw, four sit in the new write-on-arrival logic
of ``rtl/slice/data_store.sv`` (bit 16 of ``data_select`` inverted in the
write, bit 2 of a candidate address stuck at 1, bit 28 of
``candidate_select`` stuck at 0, ``written[31]`` stuck at 0) and one is
the reset term of an entry's field gate in ``rtl/slice/miss_table.sv``;
among the control draw, ``arrival_valid`` stuck at 0 turns the write on
arrival off and changes only the miss rate. The slice's bench has no test
that tells these apart, so attempt 1 needs better tests (a check that a
fill written on arrival reads back from its pair, and a bound on each
entry's cycles in the misses run) before it can be a release. It stays on
its branch; the main branch and the figures in the pending list stay those
of 3338deb.

