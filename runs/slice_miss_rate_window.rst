Miss rate over whole waves
==========================

The misses run measured one slice from its 64th request to a fixed later
one, in a stream of 300 requests. That window held about five waves at
R = 256 and ended at different points of a wave at each round trip, so the
figures moved with the window (0.952 at R = 256, 0.947 over a longer
stream). The requirement asks for the rule at every round trip, so
figures at R = 100 and R = 48 that mean the same thing were also needed.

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

For every entry of slice 0, the edges of its fill at the port,
the fill recorded in the entry, the data-store write, the next allocation
and the next request at the port were logged (a probe bound to the bench,
outside the repository). Over the window at R = 256:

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

1. Write on arrival (a trial, not merged on its own). A fill is written
   into its pair straight from the slice input register, in the cycle
   that records it, when neither the retire read nor an entry write takes
   that pair. Its entry
   stays busy and filled for one more edge, so a hit that matched it on the
   fill edge still sees it filled at the output register, and is then
   freed. Otherwise the entry holds the fill as before. The fill-to-request
   interval falls to a mean of 11.8 edges at R = 256 and 100 (minimum 9).
2. Early free count (a trial on attempt 1, taken back). The compare stage
   counted an entry written on arrival as free, one edge before it is. It
   saved about 0.6 edges per entry at R = 256 and 100, lost a little at 48,
   and left the estimated slack at +0.4 ps, so attempt 1 was kept alone.

Attempt 3, below, spreads the fills over both data-store pairs.

Results
-------

Misses run, one slice, as a share of the rule over the window above, and
synthesis of the slice at the slow corner with the functional constraints
(estimated slack by the synthesis estimate of the layout):

===========  =======  =======  =======  ======  ==========  =========
RTL          R = 256  R = 100  R = 48   Cells   Area (um2)  Slack ps
===========  =======  =======  =======  ======  ==========  =========
3338deb      0.958    0.891    0.714    20,075  7,435.1     +6.7
Attempt 1    0.961    0.903    0.745    20,813  7,522.0     +5.1
Attempt 2    0.963    0.907    0.741    21,114  7,535.6     +0.4
===========  =======  =======  =======  ======  ==========  =========

Spread misses stay at 1.000, so ``miss_rate_fraction`` is the R = 256
figure. The R = 100 and R = 48 figures stay below 0.95 of the rule. The
ceiling from the nine fixed cycles is 0.917 and 0.842, so R = 100 is now
within 0.014 of it. At R = 48 one cold slice also runs into pair 0, which
takes every fill write and most retire reads, and the tag port shared with
the scrub.

With attempt 1 the twelve bench runs and the three slice-bench runs pass, and
so do seeds 3 to 22 of the random, backpressure and hazards runs (60 more
runs) in the simulator.

On the RTL of attempt 1, with the early free count taken back, the
sign-off command's design and bench checks pass (``signoff run
signoff/vrc_top.toml --only design,bench``) with
``bench_miss_rate_fraction`` 0.9608, ``bench_single_slice_miss_fraction_r100``
0.9029 and ``bench_single_slice_miss_fraction_r48`` 0.7449. The slice's SLVT
share is 4.5%.

Not run: coverage and mutants, the netlist simulations, placement and routing of the changed
slice, and its equivalence check. The slack figures are synthesis
estimates only.

Not merged
----------

The main line keeps the slice RTL of 3338deb, on which both layouts and
the clean ``make signoff`` run stand. Attempt 1 moves the R = 256 figure by
0.003 and the others by 0.012 and 0.031, and none of the short round trips
reaches 0.95 with it, while it needs a new slice layout and both sign-off
runs again. It stays a trial until a layout run can take it. The
bench on the main line measures the window above, so its figures are
those of 3338deb: 0.958, 0.891 and 0.714 of the rule.

Layout of attempt 1
-------------------

Run slice-missrate-layout-1 laid out and signed off the slice with
attempt 1 taken onto 7a8753c (a build folder of its own,
``make signoff-slice``, sign-off without ``--record``):

======================  ==================  ==================
Figure                  3338deb (slice-     Attempt 1 (slice-
                        signoff-5)          missrate-layout-1)
======================  ==================  ==================
Synthesis cells         20,067              20,805
Cell area (um2)         5,295.3             5,435.6
Setup at SS (ps)        +50.2               +65.6
Hold (ps)               +11.9               +11.5
Power (mW)              58.56               58.73
Utilization, final      56.9%               57.8%
Mutants, all / control  29 of 30, 19 of 20  25 of 30, 19 of 20
Verdict                 SIGNOFF PASS        SIGNOFF FAIL
======================  ==================  ==================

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
entry's cycles in the misses run) before it can be a release. It stays a
trial, and the main line and the figures in the pending list stay those
of 3338deb.


Attempt 3
---------

Attempt 3 was made in three trial steps on top of attempt 1: the pair
map, the free on the arrival write and the pair bit stored with the entry.
The main line carries the three together, with the tests that followed
them, as 78d40c5. Up to its layout below, attempt 3 was simulated and
synthesized only.

*Cause.* The same probe, bound to the bench outside the repository, logged
slice 0 on attempt 1 over the window at each round trip. The victim rule
takes the lowest-numbered free way, and once a set's eight ways are valid
the lowest old one is nearly always way 0. Over the whole misses run way 0
took 2,767 of the slice's 4,447 allocations and ways 4 to 7 only 192
each. With pair = way[2], 744 of the 1,000 fills in the window and 657
of the 895 retire reads from the macros went to pair 0. The fill written on arrival and the entry's own write then
wait for the same pair, and a read of pair 0 blocks both. At R = 48 a
fill waited up to 297 edges for its write, and 428 of the 1,005 retire
reads in the window found their fill still in its entry.

*Change.*

1. Pair map. Way w of set s goes into pair w[0] xor s[0], at word
   ``{w[2:1], s}``. The way choice, the tag store and everything seen at
   the ports stay as they were, so the reference model and both benches
   are unchanged. Fills and macro reads now split evenly between the
   pairs (500 and 500 of each in the window after step 3).
2. Free on the write. An entry whose fill was written on arrival is freed
   on the edge of that write, as with every other write, and only its
   filled bit is kept one edge longer. That bit is all the output
   register's second check reads. It is cleared on the next edge, the earliest on which the entry
   can be allocated again, and a result of the new allocation reaches the
   queue after the old broadcast.
3. Pair stored. The pair bit is stored with the entry's set and way at
   allocation, instead of being formed again in the data store. Behaviour
   and figures are unchanged, and the slice synthesizes smaller, with
   fewer SLVT cells.

A way choice that prefers the pair named by the set's low bit was also
tried (in a copy outside the repository, on attempt 1). It
reached 0.960, 0.905 and 0.801, a little below the new pair map, and it
changes ``result_way``: the slice bench's reference follows the
lowest-numbered rule, and all three of its runs failed on the first
miss (``way 4, expected 0``). The top's twelve runs passed with it. The
pair map reaches the same balance without changing the rule, so it was
kept.

*Intervals.* Mean and maximum in edges, over the window, for every entry
whose request lies in it, on attempt 1 and on attempt 3 at R = 256, 100
and 48:

==========================  =============  =============  =============  =============  =============  =============
Interval                    Attempt 1 256  Attempt 1 100  Attempt 1 48   Attempt 3 256  Attempt 3 100  Attempt 3 48
==========================  =============  =============  =============  =============  =============  =============
Fill at the port to         3.00 (3)       3.00 (3)       3.00 (3)       3.00 (3)       3.00 (3)       3.00 (3)
recorded
Recorded to written         1.30 (8)       1.42 (8)       6.49 (297)     0.54 (4)       0.54 (4)       1.15 (6)
Written to next allocation  3.33 (10)      3.31 (10)      3.28 (169)     2.75 (5)       2.75 (5)       3.26 (16)
Allocation to request out   4.00 (4)       4.00 (4)       4.00 (4)       4.00 (4)       4.00 (4)       4.00 (4)
Fill at the port to next    11.63 (18)     11.73 (18)     16.77 (473)    10.29 (15)     10.29 (15)     11.41 (25)
request out
==========================  =============  =============  =============  =============  =============  =============

A fill written on arrival counts as written on the edge that records it,
so its recorded-to-written interval is 0. The shortest written-to-next
allocation is now 1 edge, when an allocation already in the update stage
takes the lowest free entry. The shortest fill-to-request is 8 edges, but
only while more than one entry is free. With the table full the compare
stage still needs the entry to be free, so the nine cycles of the
specification hold for the rate.

*Results.* Misses run as above, and synthesis of the slice as in the
results table:

==========================  =======  =======  =======  ======  ==========  ========
RTL                         R = 256  R = 100  R = 48   Cells   Area (um2)  Slack ps
==========================  =======  =======  =======  ======  ==========  ========
Attempt 1                   0.961    0.903    0.745    20,813  7,522.0     +5.1
way choice by set, trial    0.960    0.905    0.801
Step 1, pair map            0.961    0.906    0.806    21,028  7,533.2     +1.3
Step 2, free on the write   0.965    0.914    0.811    21,150  7,544.0     +1.1
Step 3, pair stored         0.965    0.914    0.811    20,912  7,539.6     +1.4
==========================  =======  =======  =======  ======  ==========  ========

After step 3 the synthesis reports ``20912 cells, 8465 of them registers,
area 7539.6; the clock of 937 ps is met with 1 ps to spare``, with 4.8% of
the cells SLVT (4.5% on attempt 1). The worst path of the estimate runs from
``read_set_q`` through the read's entry match to the data store's
``candidate_select``. On attempt 1 it ran through the victim choice with
+5.1 ps.

The sign-off command's design and bench checks pass after step 3
(``signoff run signoff/vrc_top.toml --only design,bench``, folder
``so-db``) with ``bench_miss_rate_fraction`` 0.9646,
``bench_single_slice_miss_fraction_r100`` 0.9141 and
``bench_single_slice_miss_fraction_r48`` 0.8108. The twelve bench runs,
the three slice-bench runs and seeds 3 to 12 of the random, backpressure
and hazards runs (30 more) pass in the simulator.

R = 100 now sits within 0.003 of the 0.917 that the nine fixed cycles
allow, and R = 48 within 0.031 of 0.842. Neither reaches 0.95, and no
change inside the slice can take them there, because the nine cycles are
the port and partition registers between the block's ports and the miss
table. What remains at R = 48 is about one edge of write wait and one of
waiting for the stalled lookup's retry, which comes only every other tag
cycle so that the scrub keeps its share.

*Mutants.* The slice's mutant check with its own testbench
(``signoff run signoff/vrc_slice.toml --only mutants``) fails on attempt
1 and on attempt 3, so attempt 3 cannot go to a layout run before the
testbench has more tests:

==========================  =================  =================
Draw                        Attempt 1          Attempt 3
                            (so-mut-base)      (so-mut)
==========================  =================  =================
All, caught of 30 (26)      25                 23
Control, caught of 20 (14)  18                 16
==========================  =================  =================

Four survivors of the full draw are common to both, all in the data
store's entry write (``data_select`` bit 16 inverted, a candidate address
bit stuck at 1, bit 28 of ``candidate_select`` stuck at 0, ``written[31]``
stuck at 0). In both control draws the reset term of an entry's field
clock gate survives, and so does ``arrival_valid`` stuck at 0, which only
slows the misses. New on attempt 3:

- ``~scan_mode`` stuck at 1 in data macro 0, a write allowed in test
  mode. The reset run's fills in test mode (ways 0 and 4 of set 9) now
  both go to pair 1.
- the candidate's pair stuck at 1 in ``candidate_select[write_pair]``,
  which writes one pair's fill at the other pair's address, and bit 0 of
  a candidate address stuck at 0.
- the guard that keeps a fill write off the pair that a macro read uses,
  stuck at 0 (control).
- ``match_filled`` stuck at 0 (control). A hit on a filled entry that is
  written on the next edge would then wait for a broadcast that has gone,
  but nearly every fill is now written on arrival, when the entry stops
  being busy, so the slice bench no longer meets that case.

Each is a test gap in the slice testbench. No run checks the data after
a fill is written beside a read of the same pair or beside two
candidates, and the test-mode case was aimed at pair = way[2]. The tests
it needs are a fill written into each pair while that pair is read, with
the data read back, a test-mode write into each pair, a hit on a filled
entry one edge before its write, and a bound on each entry's cycles that
tells a write on arrival from a later one.

The slice testbench then gained those tests (*Slice mutants of the
write on arrival*). With them the slice's check catches 30 of 30 and 19 of
20 (so-mut-c3), and the top's 29 of 30 and 18 of 20 (so-top-c2), with the
bench figures above unchanged. The main line carries this RTL and these
tests as 78d40c5.

Layout of attempt 3
-------------------

Run slice-missrate-layout-3 laid out the slice of attempt 3 with the new
tests (the change that the main line carries as 78d40c5) in a build
folder of its own with the flow of the main line at 15e14bf, and ran its
whole sign-off without ``--record`` (``make signoff-slice``, four threads,
37 min beside the top's sign-off of clean-3)::

    FAIL  record       12 of 14 items passed, 0 s
            fail synth_cells: 20904, recorded as 20067 (within 401)
            fail wire_length_um: 2.7275e+05, recorded as 2.3966e+05 (within 4.79e+03)
    SIGNOFF FAIL vrc_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ==================  ==================
Figure                      15e14bf (slice-     Attempt 3 (slice-
                            signoff-7)          missrate-layout-3)
==========================  ==================  ==================
Synthesis cells             20,067              20,904
Cell area (um2)             5,115.5             5,282.6
Setup at func SS (ps)       +38.0               +45.5
Hold at func FF (ps)        +3.9                +4.1
Port skew, clock slew       7.7 ps, 37.1 ps     9.5 ps, 36.9 ps
IR drop VDD / VSS           0.794% / 0.758%     0.797% / 0.759%
Power (mW)                  58.64               58.95
Utilization, final          55.8%               56.8%
Mutants, all / control      29 of 30, 19 of 20  30 of 30, 19 of 20
Lines, branches             98.2%, 98.2%        98.2%, 97.4%
==========================  ==================  ==================

Every check of the sign-off command passes but the record comparison,
whose stored figures are those of the main line's slice. The layout
misses one of the project's own targets: with 837 more cells (the
write-on-arrival path, the candidates of two pairs and the pair bit of
each entry) the final slice fills 56.8% of its core, above 53% within 3%,
where the main line's slice fills 55.8% (*Slice utilization*). The top
was not laid out on this slice, and flat timing, the scan and X checks
and the top's sign-off were not run on it.

Where the miss rates stand
--------------------------

Three attempts are on record: the write on arrival, the early free count
(taken back) and the pair map with the free on the arrival write. The
best figures, from attempt 3 (78d40c5), are 0.965, 0.914 and
0.811 of the rule at R = 256, 100 and 48. None reaches 0.95 at R = 100 or
48, and none can with the partition's registered crossings, since the
nine fixed cycles of an entry cap the figures at 0.917 and 0.842. The
clean run at 15e14bf on which the release stands keeps the slice RTL of
3338deb with 0.958, 0.891 and 0.714. Attempt 3 needs the slice's area
brought back into the utilization band, a top laid out on it and a clean
``make signoff`` before it can replace the signed-off slice.

Area of attempt 3
-----------------

In a trial of three flow changes the slice of attempt 3 is back inside
the utilization band: 55.1%
of the core at the final layout, from 56.8% (runs slice-missrate-area-0 to
-2). The area came back from the hold buffers, 5,478 of them before and
1,628 after, by three flow changes: a BUFx12f at each SRAM clock, whose
BUFx4 had clocked the SRAMs 30 to 50 ps after the flops of their leaf;
hold repair that pads only the ends that miss, with 2 ps at the scan
stitches; and the scan enable tree held against repair from detailed
placement on. Its sign-off passes every check but the record comparison
(slice-missrate-area-2-signoff), with +39.9 ps setup and +1.2 ps hold.
These are flow changes, so they would move the main line's slice as
well. No top was laid out on that slice, and flat timing was not run.

Release 1.1
-----------

The miss-table change and its tests are on the main line as 78d40c5, the
three flow changes as a67e564 and 7081c6e (*Slice area: SRAM clock
buffers, hold repair and port buffers*), and the scan stitches keep 5 ps
of hold since 3a00229. The clean ``make signoff`` at 003fe8f (clean-10)
signed off that slice (slice-signoff-13) and the top over it
(top-signoff-12), as release 1.1. The bench's misses run gives
0.9646, 0.9141 and 0.8108 of the rule at R = 256, 100 and 48, the figures
of attempt 3, and the slice fills 55.5% of its core at the final layout.
R = 100 and R = 48 stay pending for the reason above.
