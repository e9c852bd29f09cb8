Slice mutants of the write on arrival
=====================================

The slice writes a fill into its data-store pair as it arrives, straight
from the slice input register, when neither a retire read from the macros
nor a write from an entry takes that pair, and frees the entry one edge
later. A fill that meets a busy pair stays in its entry and is written
later as a write candidate or through a read, as before. In the layout
trial of this logic the slice's mutant check fell to 25 of 30 against a
bar of 26 (*Miss rate over whole waves*, section Layout of
attempt 1). The slice testbench is the slice's counted bench, so the new
tests went there.

The RTL and the tests in this record are trials of attempt 1 and of
attempt 3 at the miss rate (*Miss rate over whole waves*, sections
Attempts and Attempt 3). The main line carries attempt 3's RTL with these
tests as 78d40c5. The clean run's slice RTL and testbenches come before
them, and the new tests fail on that RTL, so they could go to the main
line only with the new RTL.

Survivors
---------

Run slice-mut-woa-1 ran the design, bench and mutant checks of the slice
on the RTL of attempt 1 with the tests unchanged (``--only
design,bench,mutants -j 3``)::

    FAIL  mutants      1 of 2 items passed, 269 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The whole draw left the same five survivors as the layout trial. The
control draw left two, ``arrival_valid`` and the field gate mutant on
entry 15, where the trial left only the first (18 against 19 of 20):

=====  =======  ================================================================
Draw   Number   Mutant
=====  =======  ================================================================
all    13       ``written[16]`` from ``data_select[16]`` inverted
all    18       bit 2 of a candidate address stuck at 1
all    25       entry 28 missing from the candidate address
                (``candidate_select[p][28]`` stuck at 0)
all    26       ``written[31]`` stuck at 0 where the write candidates are formed
all    28       reset term of entry 38's field clock gate stuck at 0
ctrl   102      ``arrival_valid`` stuck at 0
ctrl   107      reset term of entry 15's field clock gate stuck at 0
=====  =======  ================================================================

All four write-path survivors of the whole draw need a fill that is
written from its entry. With the write on arrival a fill stays in its
entry only when a read or another write takes its pair in the cycle that
records it, and the old tests seldom did that, never with the entries
and addresses that these four need. ``arrival_valid`` stuck at 0 sends
every fill down the old path, which frees each entry one edge later and
changes nothing else, while the bench only required an entry to be free
eight edges after its fill.

Tests added
-----------

All three cases run at the end of the entries run of the slice
testbench. A read of a way in set 32, where no entry is busy, is placed
on the edge that captures each fill. When the read is in the fill's own
pair it holds the fill back, and when it is in the other pair the fill is
written on arrival beside it.

=================================  ==============================================  ============
Case                               What it checks                                  Catches
=================================  ==============================================  ============
All entries, fills held back or    40 entries over sets 0 to 5 and 58 to 63, each  13, 18, 25
on arrival                         entry in both pairs, filled in entry order one
                                   every four edges, then every stored way read
                                   back from the macros. A held fill is written
                                   while the younger entries still wait.
One entry alone                    Every way of sets 9 and 61, the fill on         102
                                   arrival and held back. ``slice_idle`` must
                                   rise on exactly the third edge after the
                                   fill is captured, or the fourth when it was
                                   held back, and the way is read back.
A miss around the write of entry   Entry 31 held back in either pair, and two      26
31                                 misses at ten offsets around the edge on
                                   which it is written from the entry.
=================================  ==============================================  ============

The idle edges follow from the entry's cycle. The entry records a fill on
the edge after the slice input register captures it (edge C + 1), and the
write on arrival goes into the macros on that same edge. The entry is freed
at C + 2 and ``slice_idle``, a register, rises at C + 3. A held fill
becomes a write candidate at C + 2 and is written at C + 3, which frees
the entry, so ``slice_idle`` rises at C + 4. With ``arrival_valid`` stuck
at 0 a lone fill behaves like a held one, and the check fails on the first
case::

    BENCH FAIL: entries: slice_idle 0 after the fill of entry 0 captured on edge 12286 (held back 0), expected idle from edge 12289

Written from entry 0 while entry 16 still waits, mutant 13 frees entry 16,
whose fill is then dropped (``bcast_valid 0, expected 1``). Mutants 18 and
25 write a held fill to another word, and the read-back finds the old
data there (``read of set 0 way 0 gave ...``). Mutant 26 writes entry 31
again on the edge after its write, which cancels a miss that takes the
entry on that edge, and the entry's fill is dropped. Before the sign-off
run each of these was checked in copies of the RTL with the mutant written
in by hand, outside the repository. The four slice runs pass on the design
and take 24,540 edges in the entries run instead of 8,240 (0.45 s against
0.12 s in the sign-off run's build).

Entry cycles in the misses run
------------------------------

The top's testbench now times every miss entry of the single-slice
stream in its misses run, from the edge on which a fill crosses the
``fill_*`` port to the edge on which the next request of the same tag
crosses ``shreq_*``. The specification lets an entry take its next miss
five edges after its fill and send it four edges later, so no entry may
come back in fewer than nine edges. A fill written on arrival frees its
entry in time for that, and one held in its entry frees it at least one
edge later. The shortest interval in each window must therefore be
exactly nine edges. Over the windows of the misses run (top bench, this
RTL, and a copy of it with ``arrival_valid`` tied to 0):

==========  =====================  =====================
Round trip  Design, edges          Arrival off, edges
==========  =====================  =====================
R = 256     9 to 18, mean 11.76    11 to 18, mean 13.40
R = 100     9 to 18, mean 11.86    10 to 18, mean 13.47
R = 48      9 to 281, mean 16.18   10 to 359, mean 17.69
==========  =====================  =====================

The longest interval is 18 edges at R = 256 and 100 either way, so a
bound on each entry's longest cycle could not tell the two apart. The
misses run fails on the copy at the first window
(``shortest entry cycle 11 edges at a round trip of 256, expected 9``).
The twelve runs of the top's bench pass on the design with the same
figures as before and take 10.6 s. On this RTL the top's mutant draw
catches 29 of 30 and 18 of 20 (top-mut-woa-1), with the three survivors
of its last clean run, none of them in the write on arrival. Its one
mutant there (``arrival_pair``, control draw) is caught by the latency
run, so this check does not change the top's score.

Fault cases
-----------

``tests/cases/fill_write_faults.py`` builds copies of the project with one
fault each (the four write-path survivors, ``arrival_valid`` at 0 for the
slice's bench and for the top's) and requires the named run to fail with
the named message. It takes a folder under the build folder and about
seven minutes, and every fault failed its run with the tests of
slice-mut-woa-3::

    no_write_on_arrival: BENCH FAIL: entries: slice_idle 0 after the fill of entry 0 captured on edge 12286 (held back 0), expected idle from edge 12289
    no_write_on_arrival_top: BENCH FAIL: misses: shortest entry cycle 11 edges at a round trip of 256, expected 9

Results
-------

======================  ===============  ===============  ===============
Slice runs              slice-mut-woa-1  slice-mut-woa-2  slice-mut-woa-3
======================  ===============  ===============  ===============
Slice tests             as before        added            added
Bench items             7 of 7           7 of 7           7 of 7
Whole draw caught       25 of 30         29 of 30         29 of 30
Control draw caught     18 of 20         19 of 20         19 of 20
Lines, branches         not run          not run          98.2%, 98.2%
Verdict of mutants      FAIL             PASS             PASS
Mutant check time       269 s            199 s            179 s
======================  ===============  ===============  ===============

The slice runs used ``--only design,bench,mutants -j 3``, the last one
with coverage as well. The top's runs (``--only design,bench,mutants
-j 3``) give the same score before and after, with the same survivors:

======================  ===============  ===============
Top runs                top-mut-woa-1    top-mut-woa-2
======================  ===============  ===============
Top tests               as before        entry cycles
Bench items             16 of 16         16 of 16
Whole draw caught       29 of 30         29 of 30
Control draw caught     18 of 20         18 of 20
Mutant check time       958 s            936 s
======================  ===============  ===============

What is left
------------

The one survivor in each draw is the same mutant on two entries: the
reset term of an entry's field clock gate (``allocate_select[e] | ~rst_n``)
stuck at 0. The fields behind that gate (set, way and remainder) have no
reset value, so the term only loads them with whatever the update stage
holds during reset. Every reader of a field is gated by a state that only
an allocation after the reset can set, and that allocation loads the
fields through the same gate. The busy ways and the pending match are
gated by the busy bit, the retire match and the write candidates by the
held bit, the write on arrival by the entry's fill take, which needs the
entry busy, and the miss request by the order list, which is written on
allocation. A candidate address reaches the macros only with a valid
candidate, and that flag is reset. No output can differ, so the mutant
is equivalent. The prover did not finish within its minute on 40 entries of 128-bit data, as at the
release record (*Mutants at a release*), so it stays a survivor
that the bars allow.

The top's three survivors (the busy-way set compare of slice 5, the scan
mode term of a data macro's write and the entry match of slice 5's macro
reads) are those of its last clean run and lie outside this logic.

Not run here: the netlist simulations of the slice testbench and the
rest of the slice's sign-off, which need a layout of this RTL. These
tests need the write on arrival. On the RTL of the main line (3338deb,
tried at 15e14bf) the lone-fill case of the slice's entries run and the
entry-cycle check of the top's misses run fail as they do on the faults
above, so these tests can only go in together with the write on arrival.

Pair map and earlier free
-------------------------

Attempt 3 at one slice's miss rate (*Miss rate over whole waves*, section
Attempt 3) puts way w of set s into data-store pair w[0] xor s[0] at word
``{w[2:1], s}``, frees an entry whose fill was written on arrival on the
edge of that write, and stores the pair bit with the entry. The tests
above were written for pair = ``way[2]`` and the later free, and two of
them failed on this RTL (attempt 3 with these tests added)::

    BENCH FAIL: misses: request 199 sent 8 edges after its entry's last fill (core edge 15580, 14599000)
    BENCH FAIL: entries: slice_idle 1 after the fill of entry 0 captured on edge 12274 (held back 0), expected idle from edge 12277

Neither is a design fault. An entry written on arrival is now freed on the
edge that records the fill (F+3 at the ports, C+1 in the slice), so:

- ``slice_idle`` rises on C+2 after a lone fill written on arrival, one
  edge earlier than before. A held fill still becomes a write candidate at
  C+2, is written at C+3 and gives C+4.
- A lookup can allocate the freed entry at F+4, and its request leaves four
  edges later, so an entry can come back 8 edges after its fill where it
  used to need 9. In a full table the compare stage still needs the entry
  free, so the allocation comes one edge later and the specification's 9
  holds for the rate. A held fill frees its entry at F+5 at the earliest,
  two edges later than one written on arrival, so the misses run now
  requires every entry cycle to be at least 8 edges and the shortest in
  each window to be 8 or 9.

The entries run had a third gap that did not fail. Its blocking reads went
to ways 0 and 4 of set 32, which now both lie in pair 0, so no fill of
pair 1 was ever held back, and the shift of 4 no longer moved an entry
into the other pair. The blocking read now goes to the way of set 32 that
lies in the fill's pair (way 0 or 1), and an odd base set moves every
entry into the other pair. The misses run gives 9 to 15 edges (mean
10.44) at R = 256 and 100 and 8 to 24 (mean 11.45) at R = 48.

Survivors on attempt 3
~~~~~~~~~~~~~~~~~~~~~~

With these corrections alone, run so-mut-c1 (``--only
design,bench,mutants -j 3``) catches 28 of 30 and 17 of 20, against 23 of
30 and 16 of 20 in so-mut on the same RTL with the tests before the
corrections. The draw is the same, because the RTL is the same. The
corrected entries run catches five of the seven survivors of the whole
draw and ``arrival_valid`` at 0:

=====  =======  ===================================================  ==============================
Draw   Number   Mutant                                               First failure in so-mut-c1
=====  =======  ===================================================  ==============================
all    13       ``written[16]`` from ``data_select[16]`` inverted    ``bcast_valid 0, expected 1``
all    18       pair of ``candidate_select[write_pair]`` at 1        ``slice_idle low with nothing
                                                                     in flight``
all    19       bit 2 of a candidate address stuck at 1              ``read of set 0 way 0 gave``
all    27       entry 28 missing from the candidate address          ``read of set 0 way 1 gave``
all    28       ``written[31]`` stuck at 0 in the candidates         ``bcast_valid 0, expected 1``
ctrl   102      ``arrival_valid`` stuck at 0                         ``slice_idle 0 after the fill
                                                                     of entry 0``
=====  =======  ===================================================  ==============================

Five survived: 5 (``~scan_mode`` at 1 in data macro 0), 25 (bit 0 of one
entry's candidate address at 0), 93 (the guard that keeps a candidate
write off the pair being read, at 0), 95 (``match_filled`` at 0) and 107
(the field gate's reset term on entry 15).

Tests added
~~~~~~~~~~~

==============================  ==============================================  =======
Case                            What it checks                                  Catches
==============================  ==============================================  =======
Test-mode fills (reset run)     Ways 0 to 4 of sets 9 and 54, whose word        5
                                addresses differ in every bit, so both pairs
                                take fills in test mode. Every way is read
                                back and must hold its data from before.
All entries (entries run)       Twelve rounds instead of eight. With an odd     25
                                base set and a shift of seven ways as well,
                                entries 1 to 39 are each held back in either
                                pair at an even and at an odd set.
Held fill (entries run)         A fill in either pair held back by one to four  93, 95
                                reads of its own pair on consecutive edges,
                                with a hit on its way at every edge from three
                                before the fill to four after the reads. The
                                reads must return their old data, the hit must
                                be ready while the entry holds the fill, and
                                the fill must read back.
==============================  ==============================================  =======

The earlier test-mode case only read back ways 0 and 4 of set 9, which
now both lie in pair 1, so a write in test mode to pair 0 went unseen.
Mutant 25 clears bit 0 of entry 6's address in pair 0's candidate. With
only the base set moved, entry k sits in pair ``k[0]`` only at even sets,
so entry 6 never wrote an odd set of pair 0 from the entry. The first
answer, a shift of one way, still survived in so-mut-c2, because
``occupy`` puts the first entries into the lowest ways of the first set,
so a shift of one leaves entries 0 to 6 where they were. A shift of seven
leaves only entry 0 alone in the first set and moves every other entry
to a way of the other parity.
With the guard at 0 a held candidate is written on the edge that reads
its pair, and the read returns the unknown output of the macro. With
``match_filled`` at 0 a hit on the held entry waits for a broadcast that
has already gone. Each of these was checked in copies of the RTL
(``fill_write_faults.py``, below), and each failed::

    scan_write_macro_0: BENCH FAIL: reset: read of set 9 way 1 gave 8958f59749270a688e8118a8a5a50016, expected 8958f59749270a68248ae0d1a5a5000c
    candidate_address_bit_0: BENCH FAIL: entries: read of set 0 way 4 gave ab0e0e3b6b71f1c4bdaa2de1a5a50330, expected 2ab4b313eacb4cec3f9e1c3fa5a50306
    write_beside_read: BENCH FAIL: entries: read of set 32 way 0 gave 1867d7b43a4ee3cd923738d102ad9c72, expected 2d788bfced07740338e9a6eea5a502fa
    no_match_filled: BENCH FAIL: entries: seq 138 lane 0: ready 0 on a hit, expected 1

Results on attempt 3
~~~~~~~~~~~~~~~~~~~~

======================  ===============  ===============  ===============  ===============
Slice runs              so-mut           so-mut-c1        so-mut-c2        so-mut-c3
======================  ===============  ===============  ===============  ===============
Slice tests             as before        corrected        cases added      shift of seven
Bench items             not run          7 of 7           7 of 7           7 of 7
Whole draw caught       23 of 30         28 of 30         29 of 30         30 of 30
Control draw caught     16 of 20         17 of 20         19 of 20         19 of 20
Lines, branches         not run          not run          98.2%, 97.4%     98.2%, 97.4%
Verdict of mutants      FAIL             PASS             PASS             PASS
Mutant check time       not kept         279 s            242 s            357 s
======================  ===============  ===============  ===============  ===============

The bars are 26 of 30 and 14 of 20. The runs from c1 on used ``--only
design,bench,mutants -j 3``, with coverage from c2 on. The check time of
so-mut-c3 is longer because it shared its three threads with the top's
run. The entries run now takes 37,437 edges and the four slice runs take
0.49 s in the sign-off run's build.

The top's run so-top-c2 (the tests of so-mut-c3, ``--only
design,bench,mutants -j 3``) passes all 16 bench items with the new bound
and gives the figures of so-db (``bench_miss_rate_fraction`` 0.9646,
``bench_single_slice_miss_fraction_r100`` 0.9141,
``bench_single_slice_miss_fraction_r48`` 0.8108). Its mutant check catches
29 of 30 and 18 of 20, with the three survivors of its last clean run (the
busy-way set compare and the entry match of the macro reads in slice 5,
and the scan mode term of a data macro's write in slice 0). The mutant
check took 1,463 s, sharing its threads with the slice's runs.

The one survivor left is mutant 107, the reset term of entry 15's field
clock gate, which is equivalent for the reasons given above for the same
mutant on entry 38 (section What is left).

Fault cases and make
~~~~~~~~~~~~~~~~~~~~

``make fill-write-faults`` runs ``tests/cases/fill_write_faults.py`` into
a folder under the build folder, and fails unless every copy fails its
named run with the named message. Besides the six faults of attempt 1
it now holds the five of attempt 3 (``scan_write_macro_0``,
``candidate_pair_1``, ``candidate_address_bit_0``, ``write_beside_read``
and ``no_match_filled``), and the top's fault expects the new message.
The five slice faults of attempt 1 needed no change for the new map, because
they name entries and address bits, not pairs.

With the tests of so-mut-c3 all eleven copies failed their runs (``make
fill-write-faults``, 17 min while the top's mutant check shared the three
threads). The two faults that turn off the write on arrival now fail
with::

    no_write_on_arrival: BENCH FAIL: entries: slice_idle 0 after the fill of entry 0 captured on edge 14339 (held back 0), expected idle from edge 14341
    no_write_on_arrival_top: BENCH FAIL: misses: shortest entry cycle 11 edges at a round trip of 256, expected 8 or 9

An expected message that the failing run did not print was reported as
a failure of the target, as it must be (``candidate_pair_1`` before its
message was set).

The slice bench's make target now runs ``+test=workload`` as well. The
sign-off command's bench runs all four slice runs, and the target had
left out the workload run since that run was added, so ``make test``
did not see it fail.

The slice of attempt 3 with these tests was then laid out and signed off
(run slice-missrate-layout-3): every check but the record comparison
passes, mutants at 30 of 30 and 19 of 20 (*Miss rate over whole waves*,
section Layout of attempt 3). Not run: the netlist simulations of the
slice testbench.
