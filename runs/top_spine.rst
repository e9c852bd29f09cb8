Top on a 60 um spine, routed clean
==================================

These runs took the top from a detailed route that did not close to a
routed, repaired and filled layout with no router violation that meets
setup and hold in the flow's own timing. Four changes did it: a taller
spine, a strip of rows under the south slices for the south pins' buffers,
no setup timing on the scan ports in functional mode, and repair rounds on
extracted wires.

Spine
-----

On the 40 um spine the second route (top-route-2) left 5,903 violations
after its repair, nearly all on M2 and M4 between x = 350 and 425 um. The
nets whose pins span each vertical cut of the spine were counted on the
placed top. From x = 100 to 400 um every cut had 1,300 to 1,570 of them,
which is about all the spine's M4 and M6 tracks (833 and 625), and at
x = 350 to 425 um the output assembly adds its own wiring on top, with the
cells there at 50% of the area::

    cut x (um)    100    150    200    250    300    350    375    400    425
    nets         1337   1476   1538   1389   1207   1304   1459   1464   1282

The spine is now 60 um, which adds about 720 tracks. The outline stays 3:2
with margins of 15.12 um at the west and east edges, and the die is
547.344 x 365.31 um, close to the plan's 548 x 365 um. The lane logic was
also made to OR the read data column by column from the west, as the
floorplan assumes, so that the placer can join each column's slices to the
lanes where they pass.

On the taller spine (top-route-3) the router ended after five rounds in
113 s with 60 violations. 46 of them were M6 shorts of south M7 pins
against the slices' obstruction::

    Short  (252.149, 0.96) on Layer M6  srcs: net:fill_data[6] inst:u_slice1

South strip
-----------

The router reaches an M7 pin from M6, and at the south edge the slices'
obstruction stood right above the pins. The same pins also broke the slew
limit, because the outside driver alone drove 134 um of M7 across a slice
(nine nets over 320 ps at global route, up to 390 ps). The south row now
stands on a strip of four rows. The tap step dropped rows that short
beside the slices, so the floorplan lays the three lower rows again across
the die with a tap every 25 um. Each south pin's buffer stands above its
pin in an exclusive fence, and the input buffers are BUFx6f.

Getting there took three fixes in the placement script. Only 131 of the
input ports had been buffered, because timing-driven placement had already
buffered the rest and the port buffering step leaves those alone, so a
port's buffer is now the one buffer on its net. The supply pins first
counted as south pins and pulled 1,323 buffers into the strip. The M7 pin
keep-outs sat 0.272 um beside the straps, since the grid's offset gives a
strap's centre line, and 36 pins stood too near a strap.

With the strip the detailed route (top-route-4) closed with no violation
in 117 s.

Scan ports in functional mode
-----------------------------

On the clean route the worst paths ran from the north scan pins into the
slices' chains and out of them, in functional mode. A path from a north pin
across a slice into another slice's chain had about 100 ps of the period
left after the port's 470 ps and the slice's own share::

    470.0 1222.9 v input external delay
      ... six buffers, strip, slice 7, spine ...
          1442.8 v u_slice7/scan_in[1] (vrc_slice)
          1319.6   data required time
          -123.1   slack (VIOLATED)

``scan_en`` is held low in that mode, so no scan input reaches a register,
which the functional-mode equivalence with the RTL proves, and the scan
outputs have no defined value outside test. Setup on the scan ports is no
longer timed in functional mode. Hold stays.

Repair after routing
--------------------

The repair after routing padded every hold end near the 5 ps margin. It
found 7 ends that missed and added 3,080 buffers, three of which broke setup
on a ``shreq_ready`` path by 61 ps. It now pads only the ends that miss,
then repairs setup with 10 ps in hand in three rounds, each on the extracted
wires of the route before it.

Results
-------

==============  ==========  ========  ==========  ========  ========  ==========
Run             Stage       WNS (ps)  TNS (ps)    Hold      Overflow  Violations
==============  ==========  ========  ==========  ========  ========  ==========
top-route-2     detailed                                              7,549
top-eco-1       repaired    -65       -1,538      -3                  5,903
top-groute-4    global      -36.9     -811        -0.0      15
top-route-3     detailed                                              60
top-groute-5    global      -123.1    -4,185      -0.5      0
top-route-4     detailed                                              0
top-cts-6       tree        -32.1     -1,783      +6.4
top-groute-6    global      -0.0      -0.0        -19.8     0
top-route-5     detailed                                              0
top-eco-2       repaired    +3.8      0           +5.0                0
top-eco-3       repaired    +7.9      0           +5.2                0
top-eco-4       repaired    +10.1     0           +4.9                0
==============  ==========  ========  ==========  ========  ========  ==========

Flat timing of top-eco-2 (flat-2) failed at func SS by 8.7 ps, on the
enables of the miss arbiter's clock gates from ``shreq_ready``, which had
taken the two buffers on their clock that the tree stage allowed. With up
to four (top-eco-3) the gates met, but flat timing (flat-3) then failed by
9.9 ps on 55 ends, from ``shreq_ready`` to the request registers behind
those gates, where the flow had read +7.9 ps::

    515.0 1228.2 ^ input external delay
     ...
     1.0   12.7   30.4 1462.1 v hold32297/Y (BUFx2_ASAP7_75t_R)
     2.2   18.9   34.5 1496.6 v hold32298/Y (BUFx2_ASAP7_75t_R)
     1.4   14.7   34.2 1530.8 v hold19760/Y (BUFx2_ASAP7_75t_R)
                         1601.4 v ...request[4]$_DFF_P_/D
                           -9.9   slack (VIOLATED)

The input delay counts from the register nearest the tree's mean arrival,
which the constraints choose as they are read. The repair read them before
the extracted wires, so its reference register arrived 18 ps before the one
that flat timing and sign-off choose, and hold repair put three buffers on
a path that it took to have room. The repair now reads the wires first, as
sign-off does. On that layout (top-eco-4) flat timing passes in both modes
at SS and FF, with +7.7 ps of setup and +4.2 ps of hold (flat-4).

=============  ========  ========  ========  ========
Run            func SS   func FF   shift SS  shift FF
=============  ========  ========  ========  ========
flat-2 setup   -8.7      +155.8    +7,193    +7,525
flat-2 hold    +16.9     +5.0      +16.9     +5.0
flat-3 setup   -9.9      +152.1    +7,185    +7,523
flat-3 hold    +16.2     +5.3      +16.2     +5.3
flat-4 setup   +7.7      +163.4    +7,185    +7,523
flat-4 hold    +7.1      +4.2      +7.1      +4.2
=============  ========  ========  ========  ========

WNS here is that of ``core_clk`` at SS and hold the worst at SS or FF, both
in the flow's timing with 5% derates and 30 ps of setup uncertainty. The
flow also reports ``core_rst_n`` short by about 8 ps. Its bound adds the
tree's mean arrival when the constraints are read, and the flow reads them
before it has wires to time the tree with, so the bound is 350 ps shorter
there than in sign-off, which reads the constraints after extraction.
Placement took 76 s, the tree 103 s, global route 37 s, detailed route
about 70 s and the three repair rounds 50 s, all on five threads.
