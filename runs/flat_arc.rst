One top arc in flat timing
==========================

The hand-off compares the top timed on the slices' Liberty models with the
top timed flat, and end by end the model read up to 21 ps more setup slack
at func SS. The paths part at one top cell, ``_67884_`` (``OA332x1``),
whose A1-to-Y arc read slower flat than its table gives, while the delay
report showed the table's value in both sessions. The run flat-arc-1 found
the cause on clean-4's hand-off (handoff-4).

What was read
-------------

``flow/flat/flat_timing.tcl`` was run by hand at func SS on the hand-off's
own netlists and SPEF, once flat and once on the slices' SS model, as the
hand-off runs it, with its reports in a scratch folder. At the arc:

==================================  ========================  ========================
Item                                Flat                      Slice models
==================================  ========================  ========================
Corners in the session              one, Liberty read         one, Liberty read
                                    without a corner          without a corner
Libraries loaded                    17, all SS (typical for   18, the same and the
                                    the two SRAMs)            slice's SS model
Library of ``_67884_``              OA, RVT, SS, 211120       OA, RVT, SS, 211120
Slew at A1, late and early          40.6 and 33.0 ps          40.6 and 33.0 ps
Load at Y (effective)               0.75 fF                   0.75 fF
Table, A1 rise and fall, late       52.1 and 65.6 ps          52.1 and 65.6 ps
Arc in the timing graph, rise       35.6 to 59.9 ps           50.3 to 52.1 ps
Arc in the timing graph, fall       37.7 to 76.4 ps           63.5 to 65.6 ps
Arc on the setup path, derated      80.2 ps                   68.9 ps
==================================  ========================  ========================

Neither session mixes corners, and the hand-off's views are written one
corner to a session at both levels, so the slow-corner values that several
loaded corners can bring are not the cause here. No pin of the cell holds a
constant in either session, so the default arc of A1 to Y and its 18
conditional arcs are all timed in both.

Cause
-----

The flat graph holds the table's value plus a multi-input switching term,
which the delay report prints below the table's value. Late, the term adds
7.8 ps to the rising arc and 10.8 ps to the falling one, and early the arcs
drop from 50 and 63 ps to 36 and 38 ps. The report of the model session has
no such term. The place-and-route tool adds it where it takes several
inputs of a gate to switch together, and sign-off's timer has nothing like
it. The earlier reading of the delay report took the table's value, which
is the same in both sessions.

With the term turned off in a scratch copy of the script (one line after
the link), both sessions hold the table's values for the arc, and the end
``u_assembly_queue.slot_ready[50]`` reads 114.7 ps of setup flat, which is
what the models read, against 93.8 ps with the term. Over all top ends that
both sessions time at func SS:

==================  ==========================  ==========================
Multi-input term    Setup, model minus flat     Hold, model minus flat
==================  ==========================  ==========================
on, as the script   -2.5 to +20.9 ps            -5.7 to +12.1 ps
off                 -1.3 to +0.4 ps             -1.1 to +0.7 ps
==================  ==========================  ==========================

The worst setup slack goes from 14.1 to 14.7 ps in both sessions, and the
worst hold slack stays at 14.0 ps.

Not found
---------

Why the tool applies the term to this arc only when the slices are linked
flat stays unexplained. A2 and A3 share one net, as do B2 and B3, in both
sessions. A1, B1 and C1 come through top buffers from ``bcast_entry[0]`` of
slices 4, 7 and 5, which flat are three copies of one register with one
SPEF. The build of the branch portbuf, on which the 82.7 ps was first read,
was not timed again.

The fix belongs with the tool's other options in ``tools/``: flat timing
turns the term off after the link, so that both of the hand-off's sessions
time gates as sign-off does. It is not made here.
