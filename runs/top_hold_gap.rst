Hold at FF: the flow's reading against sign-off's
=================================================

Release 1.0's top (clean-4, sign-off run top-signoff-7) holds by +0.5 ps at
func FF in sign-off, where the flow read +5.1 ps after its repair on
extracted wires. The run hold-gap-1 measured the difference end by end on
clean-4's build and traced it to the two extractions.

What was run
------------

``scripts/hold_gap.py`` takes the 20 worst hold ends of a sign-off run at FF
from the run's own list of ends (``timing/MODE/FF/sta.tsv``) and times the
same ends in three place-and-route sessions of ``scripts/hold_gap.tcl``:

==============  =============================================================
Column          Session
==============  =============================================================
Flow            as the ECO and final stages load the top: SS and FF loaded,
                the kit's and the slice's views read by ``libraries.tcl``,
                the routed top extracted as the ECO extracts it, and the
                constraints read between two readings of the parasitics
One corner      the same with FF alone, as sign-off loads it
Sign-off SPEF   FF alone, on sign-off's own SPEF of the top
Sign-off        the sign-off run's own figure, from its list of ends
Difference      Flow minus Sign-off
==============  =============================================================

Every figure is a hold slack in ps after the constraints' 8 ps of hold
uncertainty, which both readings take. The table below is the generator's
output for the top's functional mode, from::

    python3 scripts/hold_gap.py --build BUILD --signoff-run BUILD/signoff/vrc_top \
      --level top --mode func --work SCRATCH --out top_func_FF.rst \
      --pnr "$(make -s --eval 'show-pnr: ; @echo $(PNR)' show-pnr THREADS=1)"

with ``BUILD`` the folder of clean-4's build. The three sessions took 48 s
together, on one thread and about 2 GB each.

============================================================  ===========================================================  ====  ==========  =============  ========  ==========
End                                                           Start                                                        Flow  One corner  Sign-off SPEF  Sign-off  Difference
============================================================  ===========================================================  ====  ==========  =============  ========  ==========
u_fill_router.south_data[43]$_DFF_P_/D                        fill_data[43]                                                5.28  3.88        0.71           0.52      4.77
u_fill_router.south_data[33]$_DFF_P_/D                        fill_data[33]                                                8.63  7.23        1.11           0.93      7.69
u_index_input.idx_ready$_SDFF_PP0_/D                          idx_valid                                                    6.25  4.85        1.59           1.48      4.77
u_fill_router.south_data[36]$_DFF_P_/D                        fill_data[36]                                                5.48  4.07        2.46           2.26      3.22
u_miss_arbiter.g_slice[6].g_position[2].request[2]$_DFF_P_/D  u_slice6/miss_index[2]                                       6.24  6.24        2.35           2.30      3.94
u_core_registers.read_data[1]$_DFF_P_/SI                      scan_in[34]                                                  7.57  6.16        2.79           2.51      5.05
u_fill_router.south_data[32]$_DFF_P_/D                        fill_data[32]                                                8.23  6.83        3.44           3.26      4.97
u_fill_router.south_data[94]$_DFF_P_/D                        fill_data[94]                                                7.20  5.79        3.81           3.62      3.57
u_fill_router.south_data[87]$_DFF_P_/D                        fill_data[87]                                                7.04  5.64        4.07           3.89      3.16
u_fill_router.south_data[37]$_DFF_P_/D                        fill_data[37]                                                8.14  6.74        4.08           3.94      4.20
u_output_assembly.g_slot[9].g_vertex[1].data[86]$_DFF_P_/SI   u_output_assembly.g_slot[1].g_vertex[1].data[92]$_DFF_P_/QN  5.23  5.23        3.98           3.94      1.29
u_fill_router.south_data[75]$_DFF_P_/D                        fill_data[75]                                                7.29  5.89        4.22           4.04      3.25
u_index_input.lookup_seq[7]$_DFF_P_/SI                        u_index_input.tail_seq[6]$_DFF_P_/QN                         8.04  8.04        4.14           4.08      3.96
u_fill_router.south_data[53]$_DFF_P_/D                        fill_data[53]                                                7.57  6.17        4.30           4.13      3.45
u_output_assembly.g_slot[9].g_vertex[1].data[93]$_DFF_P_/SI   u_output_assembly.g_slot[1].g_vertex[1].data[93]$_DFF_P_/QN  5.26  5.26        4.34           4.30      0.96
u_fill_router.south_data[81]$_DFF_P_/D                        fill_data[81]                                                7.67  6.26        4.50           4.31      3.35
u_fill_router.south_data[76]$_DFF_P_/D                        fill_data[76]                                                7.75  6.35        4.51           4.33      3.43
u_output_assembly.g_slot[9].g_vertex[1].data[29]$_DFF_P_/SI   u_output_assembly.prim_data[278]$_DFF_P_/QN                  5.18  5.18        4.41           4.37      0.81
u_assembly_queue.g_entry[31].set[4]$_DFF_P_/SI                u_assembly_queue.g_entry[25].set[4]$_DFF_P_/QN               5.40  5.40        4.46           4.46      0.94
u_output_assembly.g_slot[2].g_vertex[1].data[72]$_DFF_P_/SI   u_output_assembly.g_slot[6].g_vertex[1].data[72]$_DFF_P_/QN  5.41  5.41        4.45           4.48      0.93
============================================================  ===========================================================  ====  ==========  =============  ========  ==========

Mean difference 3.39 ps, worst 7.69 ps, over the 20 worst hold ends of sign-off at func FF.
Over all 11571 ends under 30 ps in the flow: mean difference 0.40 ps, worst 7.69 ps, least -8.79 ps.

In shift mode sign-off lists the same 20 ends with the same slacks, and
``--mode shift`` gives the same table (mean 3.39 ps, worst 7.69 ps).

Cause
-----

Most of the difference is the extraction. With sign-off's SPEF in place of
the flow's own extraction, and nothing else changed, the flow's session
reads every one of the 20 ends within 0.3 ps of sign-off. What is left
(0.2 ps at ``fill_data[43]``) lies in the libraries and the timer.

Both extractions count the vias. Written to a SPEF, the flow's extraction
sums to 31.9 Mohm over all nets and sign-off's to 32.5 Mohm, while an
extraction like sign-off's with the vias' resistance set to zero sums to
18.6 Mohm and reads ``fill_data[43]`` at +7.3 ps. Via resistance is
therefore not what the flow's extraction lacks. The difference lies in the
capacitance of the clock tree's long nets, which sign-off's extraction puts
2 to 7% higher, mostly as coupling to neighbouring wires, although over all
nets it gives 9% less (149 pF against 163). Along the capture clock of
``u_fill_router.south_data[43]``, by driver:

==========================  ==========  =============  =========================
Net driven by               Flow (fF)   Sign-off (fF)  Coupling, flow and
                                                       sign-off (fF)
==========================  ==========  =============  =========================
``wire15333``               22.7        23.9           2.7 and 5.1
``clkbuf_2_0_0_core_clk``   35.7        38.2           5.8 and 9.6
``clkbuf_3_1__f_core_clk``  20.7        21.8           3.7 and 6.1
``clkbuf_4_1_0_core_clk``   27.7        28.4           2.8 and 5.4
``clkbuf_0__12252_``        11.6        12.4           2.9 and 4.3
==========================  ==========  =============  =========================

The resistance of the same nets is at most 2% higher in sign-off. At FF that
clock arrives 9.4 ps later in sign-off (440.6 ps against 431.3), and 5.4 ps
of it arise from the input of ``wire15333`` to the input of
``clkbuf_3_1__f_core_clk``, across the first two of these nets.

The port ends lose most. Their input delay counts from one register's early
clock arrival, the capturing register's clock is late, and no common path
is credited between the two, so a tree that is 2% slower at every stage
costs a few ps of hold at every port register. Register-to-register ends
get the common path back and differ by about 1 ps in the table.

The flow's two-corner session accounts for 1.4 ps more at the port ends.
The port budgets take as reference the register nearest the mean arrival
at every corner loaded, so with SS and FF loaded another register is chosen
than with FF alone (column One corner).

The slices do not enter the difference. Both readings time the top with the
slices as their FF Liberty views, and the one end fed from a slice
(``u_slice6/miss_index[2]``) moves by 3.9 ps like the port ends, through
the top's clock tree.

The place-and-route tool adds a multi-input switching term to some arcs,
which sign-off's timer does not (record *One top arc in flat timing*). With it turned off
in a scratch copy of the flow's session, the table and the worst difference
stay as they are, and of the 327 ends that the flow reads more than 2 ps
worse than sign-off, 19 remain.

ECO hold target
---------------

Over all 11,571 ends that the flow reads under 30 ps at FF, the worst
difference is 7.7 ps (``fill_data[33]``), the same as in the table. The
top's ECO hold margin should therefore be 14 ps: the worst difference of
7.7 ps plus a guard of 6.3 ps, which holds the 5.0 ps that sign-off must
keep at FF and 1.3 ps for the difference that new hold buffers and their
wires can add. The margin is a slack after the 8 ps of uncertainty, which
is not added again. Today 2,075 ends read under 14 ps in the flow at FF,
against 723 under 10 ps, and the ECO pads only the ends that miss.

The slice
---------

The slice's final stage reads its own SPEF once, after the constraints.
The same generator (``--level slice``, sign-off run slice-signoff-8) gives:

=================================================  =================================================  ====  ==========  =============  ========  ==========
End                                                Start                                              Flow  One corner  Sign-off SPEF  Sign-off  Difference
=================================================  =================================================  ====  ==========  =============  ========  ==========
u_miss_table.g_entry[10].remainder[2]$_DFF_P_/SI   u_miss_table.g_entry[11].remainder[2]$_DFF_P_/QN   5.07  5.07        3.86           3.87      1.20
u_miss_table.g_entry[10].remainder[20]$_DFF_P_/SI  u_miss_table.g_entry[11].remainder[20]$_DFF_P_/QN  5.17  5.17        3.89           3.90      1.27
u_miss_table.g_entry[29].remainder[9]$_DFF_P_/SI   u_miss_table.g_entry[30].remainder[9]$_DFF_P_/QN   4.72  4.72        3.92           3.93      0.79
u_miss_table.g_entry[16].remainder[16]$_DFF_P_/SI  u_miss_table.g_entry[15].remainder[16]$_DFF_P_/QN  4.41  4.41        4.32           4.32      0.10
u_miss_table.g_entry[6].data[47]$_DFF_P_/SI        u_miss_table.g_entry[4].data[118]$_DFF_P_/QN       4.60  4.60        4.48           4.44      0.16
u_miss_table.g_entry[36].remainder[11]$_DFF_P_/SI  u_miss_table.g_entry[37].remainder[11]$_DFF_P_/QN  5.61  5.61        4.44           4.44      1.17
u_miss_table.g_entry[2].remainder[5]$_DFF_P_/SI    u_miss_table.g_entry[3].remainder[5]$_DFF_P_/QN    5.42  5.42        4.50           4.48      0.94
u_miss_table.g_entry[2].remainder[10]$_DFF_P_/SI   u_miss_table.g_entry[3].remainder[10]$_DFF_P_/QN   5.63  5.63        4.69           4.68      0.95
u_miss_table.g_entry[5].data[107]$_DFF_P_/SI       u_miss_table.g_entry[7].data[109]$_DFF_P_/QN       4.42  4.42        4.79           4.80      -0.38
u_miss_table.g_entry[22].data[113]$_DFF_P_/SI      u_miss_table.g_entry[21].data[113]$_DFF_P_/QN      6.09  6.09        4.89           4.86      1.23
u_miss_table.g_entry[39].remainder[10]$_DFF_P_/SI  u_miss_table.g_entry[37].remainder[10]$_DFF_P_/QN  5.30  5.30        4.90           4.90      0.40
u_miss_table.g_entry[5].data[117]$_DFF_P_/SI       u_miss_table.g_entry[7].data[117]$_DFF_P_/QN       4.57  4.57        4.97           4.97      -0.40
u_miss_table.g_entry[38].remainder[8]$_DFF_P_/SI   u_miss_table.g_entry[34].remainder[4]$_DFF_P_/QN   5.85  5.85        4.99           5.00      0.85
u_miss_table.g_entry[13].data[30]$_DFF_P_/SI       u_miss_table.g_entry[19].data[30]$_DFF_P_/QN       5.51  5.51        5.04           5.00      0.51
u_miss_table.g_entry[10].data[112]$_DFF_P_/SI      u_miss_table.g_entry[14].data[112]$_DFF_P_/QN      6.05  6.05        5.08           5.07      0.99
u_miss_table.g_entry[26].data[57]$_DFF_P_/SI       u_miss_table.g_entry[22].data[63]$_DFF_P_/QN       4.42  4.42        5.05           5.07      -0.65
u_miss_table.g_entry[6].data[123]$_DFF_P_/SI       u_miss_table.g_entry[4].data[123]$_DFF_P_/QN       5.43  5.43        5.12           5.08      0.35
u_miss_table.g_entry[38].data[98]$_DFF_P_/SI       u_miss_table.g_entry[37].data[100]$_DFF_P_/QN      5.41  5.41        5.12           5.15      0.26
u_miss_table.g_entry[2].remainder[22]$_DFF_P_/SI   u_miss_table.g_entry[3].remainder[3]$_DFF_P_/QN    6.05  6.05        5.22           5.20      0.85
u_miss_table.g_entry[5].data[55]$_DFF_P_/SI        u_miss_table.g_entry[2].data[108]$_DFF_P_/QN       4.85  4.85        5.19           5.21      -0.36
=================================================  =================================================  ====  ==========  =============  ========  ==========

Mean difference 0.51 ps, worst 1.27 ps, over the 20 worst hold ends of sign-off at func FF.
Over all 7812 ends under 30 ps in the flow: mean difference 0.46 ps, worst 3.90 ps, least -1.22 ps.

The flow's worst hold at FF, +4.4 ps, is at
``u_miss_table.g_entry[16].remainder[16]``, and sign-off's, +3.9 ps, at
``u_miss_table.g_entry[10].remainder[2]``. With sign-off's SPEF the flow's
session again reads sign-off's figures, within 0.04 ps. The slice's clock
tree is short, so its difference is small.

Result
------

The top's ECO now pads every hold end under 14 ps (``eco_hold_margin`` in
``flow/top/settings.tcl``). On release 1.0's netlist, laid out that way,
sign-off read +6.6 ps of hold at func FF for the top
(top-broadcast-3-signoff), where release 1.0 read +0.5 ps. In release
1.1's clean run (clean-10 at 003fe8f) the flow reads +13.9 ps after the
ECO, and sign-off reads +12.1 ps at func FF, on the input ``idx_data[14]``
into ``u_index_input.skid_beat[14]`` (top-signoff-12), with setup +11.5 ps
at func SS, against +22.4 ps in release 1.0. That setup path, from the
input ``shreq_ready`` into the miss arbiter, passes three hold buffers of
the ECO (127.3 ps together at SS), so the aim of keeping the setup margin
was not met.

To measure what the target costs, the ECO ran again on clean-10's routed
top (``route.odb``) with ``eco_hold_margin`` set to 8 in a trial checkout,
and nothing else changed (top-holdmargin-1, 58 s on five threads). The
flow's figures after the ECO, on extracted wires:

==============================  =============  =============
ECO hold target                 14 ps          8 ps
                                (clean-10)     (trial)
==============================  =============  =============
Setup at SS, worst (ps)         +12.9          +17.3
Hold at FF, worst (ps)          +13.9          +8.1
Worst broadcast tree pin (ps)   233.6          233.6
==============================  =============  =============

So the 14 ps target costs 4.4 ps of setup in the flow. The trial was not
routed again after its ECO nor signed off, and 8 ps would leave sign-off's
hold at FF near 0 by the measured 7.7 ps difference, so the target stays
at 14 ps.

The flow itself lost little setup. Its worst path after clean-10's ECO is
the same ``shreq_ready`` path, at +12.9 ps, where sign-off reads +11.5 ps.
Release 1.0's flow read +14.1 ps at its final stage (top-hooks-1, the same
layout as clean-4), and its sign-off +22.4 ps, 8.3 ps above the flow, so
sign-off read the flow's worst path of release 1.0 at least that much
better. Most of the 10.9 ps between the two sign-offs is therefore how
sign-off reads the worst path of each layout, not slack that the flow
lost. Which path release 1.0's flow had as its worst, and why sign-off
read it higher, was not looked up, since its build is deleted.

The slice, whose scan stitches now keep 5 ps in its flow, reads +4.0 ps
at func FF in sign-off (slice-signoff-13), against +3.9 ps in release
1.0.

Setup margin of the ECO (e74d8af)
---------------------------------

The worst setup path of clean-10 starts at the input ``shreq_ready``. Two
of its three hold buffers, ``hold22397`` and ``hold22398`` (100.3 ps at SS,
52.4 ps at FF), were placed by the hold repair after the clock tree; they
already stand in the global route stage's path report. On the final
layout the worst hold end behind them, ``u_miss_arbiter.shreq_index[5]``,
keeps 38.2 ps of hold at func FF, 24 ps over the ECO's target, so they
now carry more delay than hold needs. The ECO's setup repair aimed at
10 ps, and with the worst path at +12.9 ps after hold repair it reported
no setup violation and changed nothing.

Trials on clean-10's slice, the top relaid with only the ECO's settings
changed, flow figures after the ECO on extracted wires:

============================  ==========  =================  =================
Setup target of the ECO       10 ps       25 ps              30 ps
                              (clean-10)  (top-setupmargin-  (top-setupmargin-
                                          1)                 2)
============================  ==========  =================  =================
Setup at SS, worst (ps)       +12.9       +25.4              +31.3
Hold at FF, worst (ps)        +13.9       +13.5              +13.9
Cells resized by setup        0           20 (19 to a        55 (49 to a
repair                                    faster threshold)  faster threshold)
Hold buffers its check adds   0           4                  11
============================  ==========  =================  =================

The first trial also gave the ECO's hold repair the same setup margin; it
inserted the same 1,540 buffers and resized the same 435 cells as
clean-10, so that option was left out. Setup repair mends the path by
sizing and threshold swaps without giving up hold.

The target is now 31 ps (``eco_setup_margin``): release 1.0's sign-off
figure, +22.4 ps, plus 8.3 ps, the larger of the two differences seen
between the flow's worst setup and sign-off's (8.3 ps above the flow in
release 1.0, 1.4 ps below in clean-10), so that sign-off keeps release
1.0's margin whichever way it reads the layout. On the top relaid on the
slice of ea6219e (top-portpin-2) the repair stops at +27.9 ps after
resizing 173 cells and adding 152 buffers, with hold +13.1 ps at FF.

Release 1.1's clean run at e74d8af (clean-11) lays out that same top, and
sign-off reads +33.1 ps of setup at func SS (``prim_ready`` into the output
assembly's clock gate, the ``shreq_ready`` paths at +38.5 ps) and +11.0 ps
of hold at func FF (top-signoff-13): 5.2 ps above the flow for setup and
2.1 ps below it for hold. The setup margin of release 1.0 is kept, and hold
stays over the +5 ps aimed at.

Not checked
-----------

The table was made before any ECO ran with the new margin, so the 1.3 ps
part of the guard is an allowance and not a measurement. Only the FF corner was compared. The
extraction's difference was traced stage by stage on one path only, and the
capacitance was compared net by net but not split by layer.
