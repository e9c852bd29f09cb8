Hand-off views
==============

``make handoff HANDOFF_SOURCE=...`` built the hand-off folder from the final
databases of slice-route-3 (ece7856) and top-eco-4 (aa3a4a6), with the
scripts of 936f482, in 7 minutes on three threads. No layout stage ran. The
manifest holds 29 files (1.7 GB). The slice's LEF, Liberty, netlist, SPEF
and GDS are the slice flow's own views, checked to come from the hashed
``final.odb``, and the top's hashes show it was routed on that LEF and on
the SS and FF Liberty. The top's abstract, SPEF and three Liberty models
were written here, one session per corner.

Views against the layout
------------------------

``scripts/check_handoff_views.py`` compares each LEF and Liberty with the
routed DEF. Both levels pass::

    outline 120.528 x 134.460 um, 481 pins in the layout
    signal pins on the N edge: 479 of 479
    supply VDD: 93 shapes on M6, rail ends at the edge 172 on M1, 172 on M2, 44 on M5
    obstructions on M1 M2 M3 M4 M5 M6
    views of vrc_slice: PASS (0 faults)
    outline 547.344 x 365.310 um, 853 pins in the layout
    note: 52 pin shapes of VDD VSS reach up to 0.009 um outside the outline
    views of vrc_top: PASS (0 faults)

The first run failed on the Liberty area of both levels, because the timing
model carries the area of the cells inside. The hand-off now sets it to the
outline:

=========  ====================  ====================
Level      Area before (um2)     Area after (um2)
=========  ====================  ====================
vrc_slice  8,964.432             16,206.195
vrc_top    138,521.609           199,950.237
=========  ====================  ====================

Models against flat timing
--------------------------

The top was timed with the slices as their Liberty cells and again flat,
from the hand-off's own netlists and SPEF, in each mode and corner. The
limit on the worst slack's difference is 10 ps. The differences (model minus
flat) are:

======  =======================  =======================  =================
Mode    Corner                   Setup, top / into        Hold, top / into
        (worst setup flat, ps)   slices (ps)              slices (ps)
======  =======================  =======================  =================
func    SS (+7.7)                +0.6 / +0.0              +0.0 / +0.0
func    TT (+109.9)              +0.0 / +0.1              +0.0 / +0.0
func    FF (+163.4)              +0.0 / +0.0              +0.0 / +0.0
shift   SS                       +0.0 / -0.1              +0.0 / +0.0
shift   TT                       +0.0 / -0.1              +0.0 / +0.0
shift   FF                       +0.0 / -0.1              +0.0 / +0.0
======  =======================  =======================  =================

Endpoint by endpoint the model is up to 20.2 ps optimistic at SS (12.2 at TT,
10.8 at FF) on assembly-queue ready bits fed by the slices' ``bcast_entry``
outputs, and up to 7.7 ps on hold. In one such path, traced, the slice's arc
to ``bcast_entry[0]`` agrees within 2.5 ps (820.6 ps against 818.1), and the
difference lies in a top cell downstream (``OA332x1`` C1 to Y, 71.2 ps
against 87.2 ps at the same input slew and load). The cause is not found,
and only the worst slack is held to the limit.

Endpoint by endpoint, again. On handoff-portbuf-1 the model reads up to
21.4 ps more setup slack than flat at func SS, at
``u_assembly_queue.slot_ready[71]``, fed from ``u_slice4``'s
``bcast_entry[0]``. The paths match pin for pin up to the top cell
``_67884_`` (``OA332x1``), whose A1-to-Y arc takes 65.5 ps on the models
and 86.8 ps flat. Its input slew (114.9 ps, 78.9 ps at min) and its load
(0.6 fF) read the same in both sessions, and ``report_dcalc`` computes
62.4 ps for the arc in both. The timer's graph holds 60.0:62.4 ps (min:max)
for that arc on the models, as ``report_dcalc`` does, but 39.8:82.7 ps
flat, and a full delay recalculation in the flat session keeps those
figures. So here flat timing departs from the cell's table and errs on
the slow side, while the model session keeps to the table. Why the flat session's timer
took another value was found later (*One top arc in flat timing*): with the
slices linked flat, the timer adds its own term for inputs of one cell
that switch together, which sign-off's timer does not have. Flat timing and
the hand-off's model comparison now turn it off, and on release 1.0's
layout the model-minus-flat spread at func SS fell from -2.5 to +20.9 ps to
-1.3 to +0.4 ps on setup. The figures above stand as read on their runs.

Checks on bad inputs
--------------------

``make handoff-check-bad`` times the top at FF on the slices' SS models,
and the comparison refuses it on hold into the slices (31.6 ps against
76.8 ps, -45.2 ps). ``make handoff-cases`` runs both scripts on the cases in
``tests/cases`` and is part of ``make test``. A missing database stops the
target before anything is copied.

Not checked
-----------

The top's GDS is the flow's merge, taken as it stands, and the SRAMs in it
are empty cells. The hand-off's Liberty models were not compared with the
block's own sign-off timing, and the timing models leave out path
exceptions with ``-through`` or ``-to``. The design is not signed off at
the top.

On the clean run at 15e14bf
---------------------------

``make -k handoff HANDOFF_SLICE_RUN=slice-signoff-7
HANDOFF_TOP_RUN=top-signoff-6`` on the build of clean-3 (run handoff-3,
about 6 minutes on three threads) wrote both levels' views, and the views
pass against the layout at both levels. The comparison of the models with
flat timing fails on one figure, so the target stops before the manifest::

    func_SS   setup into slices   flat    121.5  model    107.2  difference   -14.3 ps  FAIL
    FAIL func_SS setup into slices: model 107.2 ps against flat 121.5 ps (-14.3, limit 10.0); model end u_slice7/fill_data[30], flat end u_slice7/fill_data_q[30]$_DFF_P_/D

Every other worst slack agrees within 0.1 ps, in both modes at SS, TT and
FF, and the top's own endpoints agree exactly (+45.1 ps setup at func SS,
+5.1 ps hold at func FF). At func SS the slices' SS model reads the
worst input of slice 7 (``fill_data[30]``) 14.3 ps worse than the flop
behind it reads flat. The model errs on the safe side for the chip's
timing, but it is outside the 10 ps that the hand-off holds it to. In
clean-2 the same comparison agreed within 0.1 ps. The slice of 15e14bf
has fewer hold buffers at its scan inputs and a new SS model, and the
cause in the model's input arc was not traced before the work was
landed. The setup and hold tables of ``fill_data[30]`` in the SS model
differ from clean-2's by about 2 ps. The pin's capacitance in the model,
14.6 fF, is mostly the slice's own wire from the pin to its first cell,
which the model puts at the pin where flat timing sees it behind the
wire's resistance. Whether that accounts for the difference was not
checked. The miss stood in the pending list as ``handoff-model-timing``
until clean-4's hand-off passed (below).

The model's input wire: cause and fix
-------------------------------------

Both runs below were made on the clean-3 build's databases, with the
files of 641920d and 90741e6.

Trace. The top was timed at func SS on the hand-off's files of clean-3,
once on the slices' models and once flat, to the flop behind
``u_slice7/fill_data[30]``. The four top buffers before the pin read
14.9 ps slower on the models (``rebuffer5530`` 86.1 ps against 80.6,
``load_slew15239`` 75.0 against 70.6, ``rebuffer5529`` 63.9 against 58.4),
which is the whole 14.3 ps. On the models each driver sees the slices'
pin capacitance as one lumped load; flat, the same capacitance sits behind
the wire's resistance, which shields part of it. The SS model put 14.6 fF
on ``fill_data[30]`` and up to 21.3 fF on ``fill_data[75]``, against a
median of 1.3 fF over the 269 inputs.

Cause. The pin's wire ran to a buffer 68.8 um inside the slice. Design
repair before global placement buffered 31 fill_data inputs, the placer
drew those buffers 23 to 95 um from their pins, and ``buffer_ports`` at
detailed placement passes over an input whose only load is already a
buffer. The inputs that it did buffer keep their buffer within 25 um.

First try, not kept: the same buffers added at detailed placement. The
slice then placed and repaired differently (345 more buffers, most of them
setup rebuffers and clock-tree buffers) and ended at 56.1% utilization,
outside the 53% +-3% band.

Fix (641920d). On the routed slice, the ECO stage puts a BUFx4 at the
pin of each input whose wire runs more than 20 um and that has no port
buffer of its own, and holds it and the pin's net against later repair.
It added 31 buffers. The slice's final timing in the flow is unchanged
(+26.2 ps setup at SS, +4.4 ps hold), utilization stays at 55.8%, and the
largest input capacitance in the SS model is 3.8 fF (``fill_data[64]``).

On a top laid out on that slice (top-portbuf-1, 6.5 minutes on four
threads), flat timing passes (+26.2 ps setup at func SS, +4.4 ps hold at
func FF), and ``make handoff`` passes every check and writes the manifest
(handoff-portbuf-1). Model minus flat, as worst slack:

======  ======  ==================  ==================
Mode    Corner  Setup, top / into   Hold, top / into
======  ======  ==================  ==================
func    SS      +0.0 / +0.0         +0.0 / +0.0
func    TT      +0.0 / -0.1         +0.0 / +0.1
func    FF      +0.0 / -0.1         +0.0 / +0.1
shift   SS      +0.0 / +0.0         +0.0 / +0.0
shift   TT      +0.0 / +0.0         +0.0 / +0.1
shift   FF      +0.0 / +0.1         +0.0 / +0.1
======  ======  ==================  ==================

The top's hold repair on extracted wires was raised from 5 to 10 ps at
the same time (90741e6, top-holdmargin-1), because sign-off reads the
top's inputs into the fill router 2.6 to 4.6 ps worse at FF than the flow.
Timed with the flat timing script on the top of top-hclk-1, the worst of them,
``fill_data[43]``, reads +3.9 ps with the flow's SPEF and +0.7 ps with
sign-off's, so the two extractions account for it. That top takes 419
hold buffers instead of 68, and reads +64.0 ps setup and +10.0 ps hold in
the flow, at 69.5% utilization. Neither change had been through sign-off
when it was committed; the clean run at 90741e6 is their test.

Sign-off of that top. ``signoff run signoff/vrc_top.toml --only
slack,clocks,electrical -j 8`` on the top of top-holdmargin-1 (run
top-portbuf-signoff-1, 66 minutes) passes slack, with hold at FF now +5.5
ps (``u_slice1/miss_index[0]`` into the miss arbiter) and setup +63.1 ps,
and clocks (39.4 ps of slew at TT). It fails electrical::

    fail slew/func/SS: 10 pins over; worst u_slice4/scan_mode 0.7997 ns (at most 0.3199), u_slice7/scan_mode 0.797 ns (at most 0.3199)

With a port buffer behind the slices' ``scan_mode`` pin, the pin carries
0.68 fF instead of 9.98 fF in the SS model. On clean-4's top the setup
repair at placement had built a tree of nine buffers on that net; on the
top of top-holdmargin-1 it built none, the top's port stayed unbuffered (the
functional constraints hold it at 0, and ``buffer_ports`` passes over it),
and the ECO's scan tree repair, which adds one buffer between a driver and
the middle of its loads, could not reach slices in all four quarters. A
buffer at the top's ``scan_mode`` pin before repair was tried (run
top-scanport-1): repair still built no tree behind it, and the ECO left
the same net over 290 ps, so it was not kept. The two changes are therefore
not ready for a clean run. Either the slice's ECO keeps its port buffers off
the ports that the constraints hold constant, or the top's scan tree
repair splits such loads into groups; neither is done yet.

On the clean run at 0500b19
---------------------------

``make -k handoff HANDOFF_SLICE_RUN=slice-signoff-8
HANDOFF_TOP_RUN=top-signoff-7`` on the build of clean-4 (run handoff-4,
331 s on three threads) wrote both levels' views, which pass against the
layout, and every worst slack of the top on the models agrees with flat
timing within 0.1 ps, in both modes at SS, TT and FF::

    func_SS   setup into slices   flat     95.0  model     95.0  difference    +0.0 ps  ok
    model against flat timing: PASS (0 faults, limit 10.0 ps)
    build/handoff/manifest.tsv: 29 files, slice from slice-signoff-8 (0500b19), top from top-signoff-7 (0500b19)

The manifest gives the checkout as ``0500b19+changes``, because the
clone held the sign-off figures that ``--record`` had written and this
build's layout picture and run rows, none of which a view reads.

The slice is clean-3's, so its inputs still carry their own wire at the
pin in the SS model (up to 21.3 fF). The top of clean-4 drives
``fill_data[30]`` of slice 7 along another buffer chain, and the worst
path into the slices now reads the same on the model and flat. Endpoint by
endpoint the model still differs from flat by up to +20.9 ps on the top's
own ends at func SS (``u_assembly_queue.slot_ready[50]``), the class
traced above to the flat session's delay of one top cell's arc. The
slice's ECO port buffers, which keep the wire inside the model, came with
release 1.1 (below).

On the clean run at ea79faa
---------------------------

``make -k handoff HANDOFF_SLICE_RUN=slice-signoff-12
HANDOFF_TOP_RUN=top-signoff-11`` on the build of clean-9 (run handoff-5,
393 s beside the top's sign-off) wrote both levels' views, which pass
against the layout. The slice now has a buffer at each input pin with more
than 20 um of wire inside, and flat timing times every arc by its table.
Every worst slack of the top on the models agrees with flat timing within
0.2 ps, in both modes at SS, TT and FF::

    func_SS   setup top endpoints flat     12.4  model     12.4  difference    +0.0 ps  ok
    func_SS   hold  into slices   flat    135.7  model    135.9  difference    +0.2 ps  ok
    func_FF   hold  top endpoints flat     13.7  model     13.7  difference    +0.0 ps  ok
    func_FF   hold  into slices   flat     63.8  model     63.9  difference    +0.1 ps  ok
    model against flat timing: PASS (0 faults, limit 10.0 ps)

The largest differences, +0.2 ps, are on hold into the slices at SS and TT,
with 136 and 89 ps of slack. At FF every worst slack agrees within 0.1 ps.
Endpoint by endpoint the model reads from -1.9 to +6.1 ps of setup against
flat at func SS (release 1.0: -2.5 to +20.9), and from -6.1 to +1.0 ps of
hold at func FF. The manifest was not written, because the run table did
not yet hold clean-9's runs and the top's sign-off had not finished::

    handoff manifest: run slice-signoff-12 of vrc_slice is not in the run table

On the clean run at 003fe8f (release 1.1)
-----------------------------------------

After clean-10's rows were added to the run table (c6723ff), ``make -k
handoff HANDOFF_SLICE_RUN=slice-signoff-13 HANDOFF_TOP_RUN=top-signoff-12``
ran on clean-10's build with that commit checked out (run handoff-6, 401
s). The views of both levels pass against the layout (0 faults each), the
models agree with flat timing as on clean-9, and the manifest was
written::

    func_SS   hold  into slices   flat    135.7  model    135.9  difference    +0.2 ps  ok
    func_TT   hold  into slices   flat     89.1  model     89.3  difference    +0.2 ps  ok
    func_FF   hold  into slices   flat     63.8  model     63.9  difference    +0.1 ps  ok
    model against flat timing: PASS (0 faults, limit 10.0 ps)
    build/handoff/manifest.tsv: 29 files, slice from slice-signoff-13 (003fe8f), top from top-signoff-12 (003fe8f)

Every other worst slack, in both modes at SS, TT and FF, agrees within
0.1 ps (setup into the slices at func FF by -0.1 ps, the rest by 0.0).
The constraints and check results in the manifest carry c6723ff, whose
files differ from 003fe8f's only in ``runs/``.

The +0.2 ps at SS and TT is over the 0.1 ps that release 1.1 aimed at, and
under the check's own 10 ps. A session of each kind at func SS, with the
same scripts and views plus two path reports, traced the SS case. Both
sessions end on ``u_slice5``'s ``scan_in[2]`` pin, fed from the top's
``scan_in[22]``; flat timing ends the path at ``fill_entry_q[4]`` behind
the slice's port buffer ``input4802`` and a hold buffer. The unrounded
slacks are 135.879 ps (model) and 135.722 ps (flat), 0.157 ps apart:

- The top's driver of the pin, ``rebuffer1258`` (BUFx2), takes 45.063 ps
  in the model, which loads it with the pin's lumped 2.30 fF, and 44.978
  ps in flat timing, which loads it with the slice's wire as extracted:
  0.085 ps.
- The model's hold constraint at the pin is 186.801 ps, read from its
  8 x 8 table at a clock slew of 31.8 ps and a data slew of 21.7 ps,
  between the table's points at 20 and 40 ps on both axes. Bilinear
  reading of that table gives the same 186.80 ps, so the model applies its
  table as written; the other 0.07 ps lies between the table's points and
  the slice's path through its port buffer, and was not split further.

The path has 136 ps of hold slack. The 0.2 ps was a miss of release 1.1's
first clean run against the 0.1 ps aim; the TT case was not traced. The
port buffers at the pins below remove it.

Port buffers at the pins (ea6219e)
----------------------------------

The trace above puts 0.085 ps of the 0.157 ps in the top's driver of the
pin, which the model loads with the slice's wire lumped at the pin. In
clean-10's slice the first buffer of an input stood 6.0 um from its pin
(median, Manhattan distance to the cell's corner), because only inputs with
more than 20 um of wire got a buffer at the pin. The slice's ECO now brings
the first buffer of every input with more than 2 um of wire to its pin: it
moves the port buffer there where that is the pin's only load, and inserts
one otherwise. The moved cells are routed and extracted before the ECO's
hold repair, since the timer would otherwise keep the wires of their old
place; a first version without that step read -2.0 ps of hold in the flow
and was stopped.

On the slice relaid with that change (slice-portpin-1), 215 port buffers
moved and one was inserted. The median distance from pin to buffer is 1.7
um; 64 buffers stand over 5 um away, where the rows at the pin are full or
the pin lies above a macro, and the largest is 16.1 um. The median input
capacitance of the SS model fell from 1.28 to 0.70 fF. The slice's flow
figures are clean-10's (+53.0 ps setup, +5.1 ps hold after the ECO), and
its sign-off run passed every group that it reached before it was stopped
to free the cores (slice-portpin-signoff-1, 21 groups, slack, electrical,
LVS, routing and equivalence among them).

``make -k handoff`` on a top relaid on that slice (handoff-portpin-1), and
again with the top's ECO of e74d8af (handoff-portpin-2), finds every one of
the 24 worst slacks of the top on the slices' models equal to flat timing's,
in both modes at SS, TT and FF::

    func_SS   setup top endpoints flat     31.5  model     31.5  difference    +0.0 ps  ok
    func_SS   hold  into slices   flat    115.7  model    115.7  difference    +0.0 ps  ok
    func_FF   hold  top endpoints flat     13.1  model     13.1  difference    +0.0 ps  ok
    func_FF   hold  into slices   flat     45.9  model     45.9  difference    +0.0 ps  ok
    model against flat timing: PASS (0 faults, limit 10.0 ps)

Endpoint by endpoint the model still reads from -2.1 to +4.2 ps of setup
against flat at func SS, and from -3.2 to +1.0 ps of hold at func FF,
mostly on the top's registers behind the slices' outputs; only the worst
slack of each group is held to the limit.

On the clean run at e74d8af (release 1.1)
-----------------------------------------

After clean-11's rows were added to the run table (dcbf89a), ``make -k
handoff HANDOFF_SLICE_RUN=slice-signoff-14 HANDOFF_TOP_RUN=top-signoff-13``
ran on clean-11's build (run handoff-7, 354 s). The views of both levels
pass against the layout, every one of the 24 worst slacks of the top on
the slices' models equals flat timing's, as in handoff-portpin-2, whose
layouts clean-11 repeats byte for byte, and the manifest was written::

    func_SS   setup top endpoints flat     31.5  model     31.5  difference    +0.0 ps  ok
    func_FF   hold  top endpoints flat     13.1  model     13.1  difference    +0.0 ps  ok
    model against flat timing: PASS (0 faults, limit 10.0 ps)
    build/handoff/manifest.tsv: 29 files, slice from slice-signoff-14 (e74d8af), top from top-signoff-13 (e74d8af)

Endpoint by endpoint the model reads from -2.1 to +4.2 ps of setup against
flat at func SS (up to +7.0 ps at FF) and from -3.2 to +1.0 ps of hold at
func FF; only the worst slack of each group is held to the limit.
