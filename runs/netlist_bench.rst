Testbench on the final netlists
===============================

The exit criteria ask for one triangle per clock at full hit rate and both
latency bounds on the final netlists as well as on the RTL, and for no
netlist that names the withdrawn ``fakeram_256x128``. This record covers
both on the layouts of top-eco-4.

Netlists
--------

=========  ====================================  ========  ====================
Level      Netlist                               Commit    SHA-256 (start)
=========  ====================================  ========  ====================
vrc_top    ``build/vrc_top/final.v`` of          aa3a4a6   ``de408576cb292ab6``
           top-eco-4 (written 06:12)
vrc_slice  ``build/vrc_slice/final.v`` of        ece7856   ``8d3d63cd9d7e00f4``
           slice-route-3 (written 00:49)
=========  ====================================  ========  ====================

The routed top names ``u_slice0`` to ``u_slice7`` as instances of
``vrc_slice``, and the routed slice netlist is linked in for all eight. The
simulator runs both with zero delay in four states, from unknown flops, with
the cell models of the netlist checks (the kit's RVT models, copied under the
LVT and SLVT names) and the project's own models of the two SRAMs. Filler,
tap and decap cells are empty modules. The RTL side is the RTL of 3338deb,
unchanged since the freeze, run at 1ddefc7 both as ``make bench`` runs it
and in the four-state simulator that runs the netlists.

The runs were made with::

    make bench-netlist BENCH_NETLIST_TOP=.../build/vrc_top/final.v \
      BENCH_NETLIST_SLICE=.../build/vrc_slice/final.v

Results
-------

=============================  ===========  ===========  ===========  ===========
Figure                         Goal         RTL          RTL, four    Netlists
                                                         states
=============================  ===========  ===========  ===========  ===========
``hit_triangles_per_clock``    at least     1.0000       1.0000       1.0000
                               0.99
``lookup_latency_cycles``      at most 10   8            8            8
``retire_latency_cycles``      at most 9    9            9            9
=============================  ===========  ===========  ===========  ===========

The workload's measured window runs from 2477.9 ns to 4061.4 ns on all
three, and both runs end on the same core edge (4,624 and 1,588), so the
netlists match the RTL cycle for cycle in these runs. From the target's
output::

    pass  +test=workload
          FIGURE hit_triangles_per_clock 1.0000
    pass  +test=latency
          FIGURE lookup_latency_cycles 8
          FIGURE retire_latency_cycles 9
    2 passed, 0 failed
    ok   hit_triangles_per_clock 1.0000, goal at least 0.99 (test=workload.log)
    ok   lookup_latency_cycles 8, goal at most 10 (test=latency.log)
    ok   retire_latency_cycles 9, goal at most 9 (test=latency.log)

The target took 20 s for both runs, compilation included, with 2 threads
and about 1.9 GB. The retire latency sits exactly on its bound, as it does
on the RTL.

Beyond the target, the other ten runs of ``tb/runs`` were run by hand on
the same netlists, and the workload and latency runs again from two random
two-state start states of the top (seeds 1 and 2). All passed with the
same figures, and the misses run gave ``miss_rate_fraction`` 0.9523 as on
the RTL. The resets run's start-state options are the RTL simulator's and
have no effect here, so that run started from unknown flops.

Bad inputs
----------

``make bench-netlist-cases`` links a slice whose ``result_valid`` flop
holds its own output without reset. Both runs then fail with
``BENCH FAIL: workload: a valid or ready output is unknown (core edge 100)``
and the same for latency. A log whose figures are over their goals
(``tests/cases/bench_figures_slow.log``) fails the figure check with
``FAIL retire_latency_cycles 10, goal at most 9`` and
``FAIL hit_triangles_per_clock 0.9850, goal at least 0.99``.

On the clean runs
-----------------

``make bench-netlist`` and ``make check-withdrawn`` ran on the build of
each clean ``make signoff`` after it, on its final netlists:

==========  ========  ===========  ========  ========  ====================
Clean run   Commit    Triangles    Lookup    Retire    Withdrawn macro
                      per clock    latency   latency
==========  ========  ===========  ========  ========  ====================
clean-2     ba8d641   1.0000       8         9         none in 63 files
clean-3     15e14bf   1.0000       8         9         none in 63 files
clean-4     0500b19   1.0000       8         9         none in 63 files
clean-5     90741e6   1.0000       8         9         none in 63 files
clean-9     ea79faa   1.0000       8         9         none in 61 files
clean-10    003fe8f   1.0000       8         9         none in 61 files
==========  ========  ===========  ========  ========  ====================

The runs are bench-netlist-2 to -8 and withdrawn-2 to -7 in
``runs/runs.csv``; clean-4's are those of release 1.0 and clean-10's those
of release 1.1. On clean-9 both runs printed these figures but the check
failed (bench-netlist-6): the simulator's last line was a warning on 2,003
names that were both an instance and a net, the broadcast trees' buffers
and their nets, which 825f0b5 renames. On clean-10 the check passes
(bench-netlist-8). On clean-4 and
clean-5 the workload's window runs from 2477.9 ns to 4061.4 ns, as on
the RTL.

Withdrawn macro
---------------

``make check-withdrawn WITHDRAWN_BUILD=...`` read the same build folder.
It requires both synthesis netlists, the fourteen stage DEFs of the slice
with its ``final.v`` and view netlist, and the top's floorplan, placed and
final DEFs with its ``final.v``, then searches every other ``.v`` and
``.def`` below ``synth/``, ``vrc_slice/`` and ``vrc_top/``.

==========================  =====  ===============
Folder                      Files  Naming the macro
==========================  =====  ===============
``synth/``                  112    0
``vrc_slice/``              19     0
``vrc_top/``                4      0
==========================  =====  ===============

The result was ``135 files, 0 failed`` in 28 s. The top's clock tree,
global route, route and repair stages keep only their databases and write
no DEF or netlist, so the check sees them through the final DEF and
netlist alone. ``make check-withdrawn-case`` fails as it must on a netlist
and a DEF that name the macro, on a build folder without the top's placed
DEF, on a stage DEF that names it and on a netlist off the list that names
it.
