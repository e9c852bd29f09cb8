Top mutants of the busy ways and the entry reads
================================================

The top's mutant check in release 1.1's clean run (top-signoff-12) left
three survivors, the same as in every run before:

=====  =======  ================================================================
Draw   Number   Mutant
=====  =======  ================================================================
all    4        ``entry_set[e] == query_set`` inverted in the busy ways of
                ``u_slice5``'s miss table
ctrl   90       ``scan_mode`` stuck at 0 in ``~scan_mode`` of
                ``u_slice0.u_data_store.g_macro[0].u_data`` (writes allowed in
                test mode)
ctrl   91       ``~|read_match`` stuck at 0 in ``u_slice5``'s data store, so an
                entry read also takes the macros of its pair
=====  =======  ================================================================

Tests added
-----------

Both cases run at the end of the misses run, in every slice, because the
bench already has the twelve runs that the sign-off allows. The run takes
3.3 s instead of 2.1 s, and the twelve runs 15.1 s together.

*Busy ways of other sets.* With the shader held, one miss in each of 40
sets takes way 0 of its set and fills the table. A miss into set 63 waits
for the first entry that the shader frees, oldest first in one pass and
newest first in the other, and the victim rule must give it way 0. Seven
more indices then fill ways 1 to 7, one more miss evicts way 0, and a
triangle with the first filler and the probe must request the probe alone.
With the compare inverted for one entry, the probe takes way 1 while that
entry is busy, so the filler is evicted instead.

*Write-through by the entry read.* A full table of fills in pair 0 meets
hits that read pair 0 on every clock, so each fill waits in its entry
until its own read writes it through. A single read in pair 1 follows the
last entry read, and 34 hit triangles keep pair 0 busy after it. The next
40 misses enter only after the waiting triangles have left, and must take
entries 0 to 39 in order. Mutant 91 makes every entry read take the
macros as well, which blocks each write-through, so the first of those
misses finds 39 entries still holding their fills.

Hand-mutated copies
-------------------

Each mutant was applied by hand to a copy of the RTL outside the
repository, only in the instance that the check names, and the runs were
built as ``make test`` builds them. Mutant 4 was tried on each of the 40
entries in turn, since the check does not say which loop pass it inverts.

======================================  =============  ====================
Copy                                    Bench at       Result
======================================  =============  ====================
mutant 4 on entry 0, 2, 3 or 39         e673b35        passes misses (and
                                                       hazards and random
                                                       for entry 0)
mutant 4, each of entries 0 to 39       7b0c5b1        misses fails, 40 of
                                                       40 (entries 0 and 1
                                                       in the newest-first
                                                       pass)
mutant 91 (operand of ``~`` at 0)       e673b35        passes all 12 runs
mutant 91 (operand of ``~`` at 0)       7b0c5b1        misses fails: "miss 0
                                                       after the entries'
                                                       own reads took entry
                                                       39, not 0"
mutant 90                               7b0c5b1        passes all 12 runs
no mutant                               7b0c5b1        passes all 12 runs
======================================  =============  ====================

The misses run of 7b0c5b1 also passes in the four-state simulator
(``make bench-4state`` with that run alone). A narrower form of mutant 91,
one entry's match bit dropped from the macro-read decision, is caught for
33 of the 40 entries. It misses entries 0, 1, 17 and 36 to 39, because
at those reads no other write waits for the pair, or the pair is free
again before the later misses reach the entry left holding its fill.

Sign-off mutant check
---------------------

Run top-mut-1 ran ``--only mutants -j 6`` on 7b0c5b1 in 635 s::

    PASS  mutants      2 of 2 items passed, 635 s
            note: survivor 90 (control): rtl/common/data_ram.sv:15: u_slice0.u_data_store.g_macro[0].u_data.scan_mode stuck at 0 in '~scan_mode', ...

=======================  ===============  ===============
Draw                     top-signoff-12   top-mut-1
=======================  ===============  ===============
All caught               29 of 30         30 of 30
Control caught           18 of 20         19 of 20
=======================  ===============  ===============

Mutants 4 and 91 are caught by the misses run, with the messages that the
hand-mutated copies gave. The check counts mutant 19 (``stage1`` of the
core-ready synchronizer in the AHB slave stuck at 0) as caught because
its missreset run hung (``hung`` in the check's mutant table), not
because a run failed.

The mutant check ran on a branch whose testbench and documents are those
that the main line carries as 7b0c5b1. Release 1.1 (003fe8f) does not
have these cases, so its figures stay 29 of 30 and 18 of 20
(top-signoff-12).

Mutant 90
---------

Mutant 90 cannot be seen at the top's ports in any operation that the
specification defines, so no top test was added for it. A data-macro
write with ``scan_mode`` high needs a fill, and ``fill_ready`` is low while
``scan_mode`` is high, because the core does not report ready then. Only a
fill already waiting in its entry when ``scan_mode`` rises could be
written, and that needs ``scan_mode`` to rise in mid-traffic, which the
*Erigeron-VRC integration notes* (section Test) forbid in functional mode. When ``scan_mode`` falls, the
slices sweep every tag invalid, and a core reset must follow test anyway,
so every later lookup misses and its fill rewrites the word before any
read of it. The written word could reach ``prim_data`` only through a
retire read while ``scan_mode`` is still high, where the specification
gives the output no meaning. The slice testbench catches the mutant (its
reset run sends fills in test mode into both pairs and checks that none
reaches the data store), as recorded in *Mutants at a release*.

Not run: the coverage, gate-level and whole sign-off checks, and the other
eleven runs in the four-state simulator.
