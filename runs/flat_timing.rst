Flat timing of the top and its eight slices
===========================================

Sign-off times the top with each slice as its Liberty view, so
``make flat-timing`` times the whole block flat as a check of its own. It
links the top's routed netlist with the slice's, reads the top's extracted
SPEF and the slice's SPEF once for each of ``u_slice0`` to ``u_slice7``, and
times each mode (``func``, ``shift``) at SS and at FF in a session of its
own, with the committed constraints and propagated clocks. ASAP7 has one RC
set, which both corners take. The check fails on negative setup or hold
slack, on a driver with loads but no parasitics, on an unconstrained
endpoint, on a missing input, and on a session that does not finish.

Inputs
------

===========  ==========================================================
Level        Database
===========  ==========================================================
vrc_slice    the routed slice's final database, netlist and SPEF
             (slice-route-3)
vrc_top      the top's final database of 01:12, which is the detailed
             route filled, without the repair on extracted wires
             (top-route-1)
===========  ==========================================================

The top's final layout still has the router's shorts, and extraction
refuses it (977 faults of the layout, no parasitics kept), so the plain
``make flat-timing`` fails before timing. The figures below come from
``make flat-timing FLAT_ALLOW_FAULTS=1``, which keeps the extraction despite
the shorts. They are an early look, and the check must be run again without
the flag on a top that routes clean. The top netlist that this run writes
is the same file as the top flow's own ``final.v``.

Results
-------

Each session used 3 threads.

=======  ======  =========  =========  ========  =========  ========  ===========
Mode     Corner  Setup      Setup TNS  Hold      Hold TNS   Wall (s)  Memory (GB)
=======  ======  =========  =========  ========  =========  ========  ===========
func     SS      -436.9 ps  -12,096    -47.6 ps  -3,631     20.8      2.8
func     FF      -89.9 ps   -90        -47.4 ps  -5,495     19.4      2.8
shift    SS      +7096 ps   0          -47.6 ps  -3,631     19.3      2.8
shift    FF      +7443 ps   0          -47.4 ps  -5,495     17.2      2.8
=======  ======  =========  =========  ========  =========  ========  ===========

The top's netlist and extraction take about 13 s more. The result is FAIL
in every mode and corner, with the same worst figures as the top timed on
the slice views. The worst setup path is ``core_rst_n`` into its
synchronizer, which misses its 937 ps bound by 437 ps at SS (by 298 ps after
the tree). Most of the hold misses are
``fill_data`` inputs into the fill router and the miss requests from the
slices into the arbiter, which the top's repair on extracted wires was to
mend but did not run, because of the refused extraction.

Paths across a slice boundary
-----------------------------

Paths are sorted by the level that launches and the level that captures,
among the 20,000 worst endpoints of each path group. In ``func`` at SS, 21
endpoints fail setup across a boundary, and at FF 84 fail hold:

======  =====  ========  ================================================  ===========================================
Corner  Check  Slack     Start                                             End
======  =====  ========  ================================================  ===========================================
SS      setup  -45.5 ps  ``u_slice7/u_lookup_pipeline.result_way[2]``      ``u_assembly_queue.slot_way[101]``
SS      setup  -39.5 ps  ``u_slice5/u_lookup_pipeline.result_slot[3]``     ``u_assembly_queue.slot_ready[34]``
SS      setup  -29.0 ps  ``scan_in[9]``                                    ``u_slice2/u_miss_table.miss_index[2]`` (SI)
FF      hold   -31.8 ps  ``u_slice6/u_miss_table.miss_index[2]``           ``u_miss_arbiter.g_slice[6].g_position[0].request[2]``
FF      hold   -27.9 ps  ``u_slice2/u_miss_table.miss_index[2]``           ``u_miss_arbiter.g_slice[2].g_position[2].request[2]``
======  =====  ========  ================================================  ===========================================

In ``shift`` no path across a boundary fails setup, and the hold misses
are the same miss requests.

Flat against the slice views
----------------------------

The same top database was timed with the slice's Liberty views and the same
top SPEF. The worst slack agrees (-89.9 ps setup and -47.4 ps hold at FF),
and so do the paths across the boundary, within 0.6 ps::

    path                                                  views     flat
    u_slice7 result_way[2] -> slot_way[101]   (SS, max)   -45.6     -45.5
    u_slice5 result_slot[3] -> slot_ready[34] (SS, max)   -40.1     -39.5
    u_slice6 miss_index[2] -> request[2]      (FF, min)   -31.8     -31.8

Inside the slices the worst flat slack is +38.0 ps setup at SS and +12.6 ps
hold at FF, the same as the slice alone. The 4 to 6 ps of hold that a
block can lose in flat timing on ASAP7 did not appear here, so the views
can be trusted for the top's repair.

Port budgets
------------

The first runs counted the port budgets from a reference register chosen
among all registers of the flat design. The slices' 67,000 registers then
set the mean clock arrival, and the reference at FF arrived 50 ps earlier
than the one that sign-off picks among the top's own registers. Every
input's hold looked 50 ps worse and its setup 50 ps better::

    fill_data[107] -> u_fill_router.south_data[107] (FF, min)
      clock network delay of the reference   391.8 ps   slack -98.1 ps
      same with the top's registers only     442.5 ps   slack -47.4 ps

The script now hides the slices' registers from ``all_registers`` while the
constraints are read, so that the budgets follow sign-off.

===============  ======================  ======================
Figure at FF     Reference among all     Reference among the
                 registers               top's registers
===============  ======================  ======================
Setup            -33.7 ps                -89.9 ps
Hold             -98.1 ps                -47.4 ps
===============  ======================  ======================

Bad input and what was not checked
----------------------------------

``make flat-timing-bad`` leaves out the SPEF of ``u_slice3``. The check
then fails on 30,844 unannotated drivers in that slice, as it must. The
refused extraction of the final top is a second case in which the check
fails.

Drivers and ports without any load have nothing to extract or constrain
and are listed but let pass: 24 unused cell outputs at the top (19 full-adder
carry outputs and 5 buffers), 7 in each slice, and the inputs
``ahb_htrans[0]`` and ``ahb_hwdata[31:2]``, which the slave does not read.
Paths are classified only among the worst 20,000 endpoints of each group,
which reach +142 ps of hold and +2,376 ps of setup at the worst corner.

On the routed and repaired top
------------------------------

Three more runs read the top after its clean route on the 60 um spine
(``runs/top_spine.rst``) with the slice of ece7856. The first two failed at
func SS by 8.7 and 9.9 ps on paths from ``shreq_ready`` into the miss
arbiter. The third, on top-eco-4, passes in both modes at SS and FF with
+7.7 ps of setup and +4.2 ps of hold. No path across a slice boundary
fails in any of them, and the worst inside a slice stays at +38.0 ps of
setup and +12.6 ps of hold. Each session took about 30 s and 2.9 GB.
