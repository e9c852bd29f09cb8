CI time with the steps side by side
===================================

CI ran its steps one after another, so the sign-off command's function
checks (19 minutes on four threads, mostly mutants) and the layout steps
never overlapped, and the layout steps left most cores idle between their
single-threaded parts. CI now starts the function checks first on all
threads and runs the layout steps beside them: synthesis of both levels at
once, then make test, the slice's early sign-off with its equivalence, and
the slice's views with the top's placement, checks and early sign-off. The
slice's GDS and picture are written while the top is placed. Synthesis and
the slice through global placement run once, before the steps that read
them. The input hashes now go to files named by the process id, because two
make calls that rewrote the same ``.sha.new`` could fail each other.

The equivalence step now also proves the slice's netlist after global
placement, the flow's last netlist in CI, which passes::

    prove: vrc_slice equivalent (exit 0)

Both trials ran from a fresh clone with ``THREADS=4`` on four pinned cores,
with other work on the machine. The synthesized netlists and the slice's
global placement were identical in both.

====================================  ===========  ==========
Step                                  before (s)   after (s)
====================================  ===========  ==========
synthesis                             in others    53
slice flow through global placement   235          73
make test                             162          312
sign-off function checks              1136         1621
early sign-off, slice                 in flow      702
slice equivalence                     15           58
slice views and top placement         259          612
floorplan and scan checks, top        33           75
early sign-off, top                   413          978
withdrawn macro                       4            28
whole run                             2265         1828
====================================  ===========  ==========

Each step is slower alone because the steps share the four cores, and the
whole run is 7 minutes shorter. The top's early sign-off ends last. The run
on eight threads was not repeated here. The lock check gave N/A in both
trials, because a clone has no lock folder beside it.

CI on the landing of 7a8753c
----------------------------

The hosted CI ran ``.ci/run`` on the landing of 7a8753c (after the
withdrawn-macro step took the top's stages as a list, 6b03880) and passed
in 695 s, against the aim of 20 minutes. No step was dropped. Its log was
not kept, since CI keeps logs only of runs that fail, so the per-step times
above stay those of the local trials.

Trial at d7c46f5
----------------

A fresh clone of d7c46f5 ran ``.ci/run`` with an empty HOME and
``THREADS=4``, beside the top's sign-off of the clean run (its DRC deck
on eight processes), and passed all ten steps in 1,215 s (run ci-trial-4):

====================================  ==========
Step                                  Time (s)
====================================  ==========
synthesis                             31
slice flow through global placement   41
make test                             184
slice views and top placement         295
floorplan and scan checks, top        41
early sign-off, slice                 457
slice equivalence                     31
sign-off function checks              1074
early sign-off, top                   783
withdrawn macro                       16
whole run                             1215
====================================  ==========

The withdrawn-macro step, which failed in ci-trial-3, passes with the
top's stages as a list.

At 792ab06, with the top's new placement and clock tree and the slice
bench's workload run, a fresh clone on four threads passed all ten steps
in 904 s on an idle machine (ci-trial-6). At 15e14bf the same trial beside
the top's sign-off trial took 1,050 s (ci-trial-5).

At e499f98, the release commit's flow, a fresh clone on four threads with
an empty home passed all ten steps in 922 s beside one top sign-off run on
eight jobs (ci-trial-8). At 2ee7436 the same trial took 2,790 s beside two
clean runs (ci-trial-7), which is no measure of CI time.

At effd060, with the miss-table change, the slice's area flow, the
broadcast trees and the fill-write faults' case in ``make test``, a fresh
clone on four threads with an empty home passed all ten steps in 1,082 s
beside the layout and sign-off of clean-7 (ci-trial-9). ``make test`` took
260 s of it and the sign-off function checks 1,057 s.

At 825f0b5, a fresh clone on four threads with an empty home passed all
ten steps in 1,075 s beside clean-9's top sign-off (ci-trial-10).

At c6723ff, the release 1.1 commit 003fe8f with its run rows, a fresh
clone on four threads with an empty home passed all ten steps in 1,030 s
(ci-trial-11), with other testbench runs on the machine. ``make test``
took 236 s of it and the sign-off function checks 1,003 s.

At a7427fa, with the two new cases of the misses run, a fresh clone on
four threads with an empty home passed all ten steps in 945 s on an
otherwise idle machine (ci-trial-12). ``make test`` took 190 s of it and
the sign-off function checks 922 s.

At d40f6f5 a fresh clone on four threads with an empty home passed all
ten steps in 751 s (ci-trial-16). The same clone run with only
``/usr/local/bin``, ``/usr/bin`` and ``/bin`` on the path failed
``make test`` (ci-trial-17), because ``python3`` is then the system's
Python 3.13, which refuses a pip install and has no pytest::

    error: externally-managed-environment
    /usr/bin/python3: No module named pytest
    === make test: FAIL (0 s)

Every other step passed. At 08f9703 ``.ci/run`` also installs the
distribution's python3-pytest and calls pip only where pytest is still
missing. With python3-pytest removed first, the minimal path passed all
ten steps in 742 s (ci-trial-18), and the usual path in 743 s
(ci-trial-19).
