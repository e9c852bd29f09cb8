Slice sign-off on the routed layout
===================================

The first whole sign-off ran on the routed slice of 5765e3c (final DEF and
GDS, the synthesized netlist of 23:50), in both modes at SS, TT and FF, on
six cores. It took 29 minutes, most of it in the bench, mutants and the
netlist simulations, and ended::

    FAIL  electrical   11 of 13 items passed, 310 s
            fail slew/func/SS: 72 pins over; worst rebuffer1098/A 0.358 ns (at most 0.32), u_lookup_pipeline.update_view[0][26]$_DFF_P_/SE 0.358 ns (at most 0.32)
    FAIL  clocks       8 of 10 items passed, 1039 s
            fail slew/func/TT: 90.814 ps (at most 60), u_lookup_pipeline.update_set[1]$_DFF_P_/CLK; 101 of 8385 pins over
    FAIL  bench        14 of 15 items passed, 1319 s
            fail pending/run/test=misses: nothing fails under the pending row vrc_*:bench:run/test=misses: remove the row
    FAIL  mutants      1 of 2 items passed, 1714 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vrc_slice: run once with --record, and commit it
    SIGNOFF FAIL vrc_slice (not signed off): 23 passed; failed: bench, mutants, clocks, electrical, record

Slack, DRC, LVS, routing, the grid, IR drop (0.79% against 1.0%), equivalence
with the synthesized netlist, the RTL comparison and the netlist simulations
passed. The two layout misses, the SRAM clock pins on leaf nets and the
scan enable that no repair looked at, are described with their fixes in the
slice routing record. The bench item asks for the removal of a pending
row for a run that now passes, and no such row is left in the checkout. The mutant score belongs to the testbench
and stays listed as open.

After the fix
-------------

The flow from the clock tree on was run again with both fixes (3ad9156), and
the checks that read the layout or its netlist ran with their own output
folder and ``--record``::

    PASS  electrical   13 of 13 items passed, 273 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 402 s
    PASS  clocks       10 of 10 items passed, 865 s
    PASS  drc          3 of 3 items passed, 1044 s
    PASS  ir           2 of 2 items passed, 1169 s
    SIGNOFF PARTIAL vrc_slice (not signed off): 18 passed; not applicable: antenna, record; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, crossings, frozen, rebuilt, levels, goals, faults

The same checks passed again on ece7856, whose routed stages read their
extraction through a written SPEF, with the figures in the last column.

=============================  ==========  ==========  ==========
Figure                         5765e3c     3ad9156     ece7856
=============================  ==========  ==========  ==========
Setup slack, func SS           +42.5 ps    +56.7 ps    +50.2 ps
Hold slack, func FF            +11.6 ps    +12.0 ps    +11.9 ps
Clock slew at TT, worst        90.8 ps     35.5 ps     37.2 ps
Clock skew                     46.4 ps     21.4 ps     24.3 ps
Port skew                      34.0 ps     5.3 ps      6.5 ps
Slew misses at SS              72          0           0
Router and DRC violations      0, 0        0, 0        0, 0
IR drop                        0.79%       0.79%       0.79%
Placed cells (with fill)       30,247      30,378      30,304
=============================  ==========  ==========  ==========

The rerun left out the bench, coverage, mutants, the netlist simulations and
the RTL comparison, which do not read the layout. Since then the slice's RTL
has changed (data store writes), so the next whole run needs a fresh
synthesis and layout first. The SRAM timing is typical only, so every path
through a macro is an estimate. The DRC deck ran on 37 of the 182 windows
of 10 um.

Whole run
---------

The whole sign-off of the slice then ran on the layout of ece7856, which
the current RTL rebuilds unchanged (the top's fifth scan chain changed the
shared package, and the slice's synthesis gave the same netlist, so no
stage of its layout ran again). The first whole run passed every check
but ``record``, because the bench's figures were not yet in
``runs/signoff.csv``. The second, with ``--record``, wrote them and
passed, in 32 minutes on six jobs::

    PASS  size, structure, design, equiv, placement, lvs, grid, crossings,
          routing, parasitics, electrical, slack, corners, rtl, macros,
          power, bench, exceptions, constrained, clocks, sdc, coverage,
          ir, drc, gatesim, mutants
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of ece7856 above: setup +50.2 ps at SS, hold
+11.9 ps at FF, clock slew 37.2 ps at TT, IR drop 0.79%, no router
violation, and 56.9 mW at TT in the workload. The mutant check counts the
slice's own testbench, which a release does not take, so a release run
would still miss the slice's mutant bar. The DRC deck ran on a sample of
the windows as the command chooses, and every path through a macro rests
on the typical-only SRAM views and is an estimate.
