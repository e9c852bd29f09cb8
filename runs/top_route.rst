Top clock tree and routing on the current slice
===============================================

These runs took the top from the netlist of the current RTL (credits on the
miss requests, early port closing) and the 120.528 x 134.46 um slice to a
routed and filled layout and a merged GDS. The die is now 517.104 x
344.25 um, and the keep-out no longer reaches slices 5 and 6. Timing is at
SS for setup and at SS and FF for hold, with 5% derates and 30 ps of setup
uncertainty.

Placement
---------

The first placement on the new inputs (top-place-8) missed by 30 ps on 258
endpoints, all from ``shreq_ready``. Its pin stood at the west end of the
south group, over slice 1, and its port buffer sat in the spine 134 um
away, so the outside driver charged 30 fF of wire at a 240 ps slew::

    shreq_ready (in)          30.4 fF  239.8 ps slew   78.4 ps
    rebuffer794/Y (BUFx6f)                            118.6 ps
    u_miss_arbiter.g_slice[6].g_position[1].request[2]/D   -30.4 (VIOLATED)

The four handshake pins now take the slots in the middle south channel, and
their port buffers are moved to the channel's south end once the channel
opens. Placement then missed by 8.5 ps on slice scan outputs only, and met
(+14.5 ps) on the slice's routed views. The credit buffers give the top
10,460 core flops, so each of the four core chains holds 2,615. The top
settings let the chains run to 2,700, which the plan's limit of about 2,500
does not allow. A fifth core chain in the RTL and the constraints is the
fix.

Clock tree
----------

The tree builder balances the slices' clock pins against the top's flops
with the insertion delay that max_clock_tree_path gives in the slice's
Liberty view. The result is checked per slice and corner in
``reports/cts_clock.rpt``, where the slice's internal latency is read from
that table at the slew seen at its pin::

    corner SS: top registers on core_clk at 733.1 ps on average
    slice          pin_ps    slew_ps  inside_ps   flops_ps  offset_ps
    u_slice0        413.7       30.2      309.5      723.2       -9.9

Every slice lands within 12 ps of the top's mean at SS and FF. Three
problems showed in the first trees.

- The root stood at the top of the nearest open channel, 100 um from the
  ``core_clk`` pin, so the outside driver took 73 ps and the root another
  70. The roots now move next to their pins. This took the mean arrival
  from 680 to 570 ps and TNS from -5.9 ns to -0.86 ns.
- The miss arbiter's 24 request gates were clocked 157 ps before their
  registers, and ``shreq_ready`` arrives 515 ps into the cycle. Each gate
  whose enable misses gets up to two buffers on its clock. The gated
  registers stay within the 46.9 ps of the mean that sign-off allows a port
  register.
- The trunk from the strip down the channel read 58 fF on routed estimates
  against 36 fF planned, so the stage now buffers long clock nets.

Routing
-------

Slew repair on the global routes buffered 12,000 nets (RSZ-9972, nets "into
or over blocks"), and the buffers that stood over the slices were legalised
far from their wires. The fill inputs went from -18 to -476 ps. That step
is gone from the global route stage. Hold repair on the global routes found
2,862 ends missing by up to 130 ps at FF, which the tree stage had met with
5 ps in hand, and took 12,700 buffers and most of the setup slack. Hold is
therefore left to the repair on extracted wires after routing.

The south pins at every third M7 track overflowed M6 in the first gcells
over slices 1 and 2. At every sixth track the overflow fell from 21 to 13
edges there. The router enters an M7 pin from M6, which the slice's
obstruction closes, so these pins still leave fixed-spacing markers.

Detailed routing did not close. It fell from 62,593 violations to 2,304 in
seven rounds, with the rest in the spine between x = 350 and 400 um on M2
and M4, where the retire lanes and output assembly are densest. Its final
check then counted 14,585, of which 10,938 are shorts, almost all of them
the top's M1 and M2 rails in the channels, which end exactly on the slices'
edges and touch their obstructions::

    Short  bbox = (120.5270, 260.0010) - (120.5290, 260.0190) on Layer M2
           srcs: net:VSS inst:u_slice4
    [WARNING DRT-9910] 14585 violations are left after 7 rounds; this layout does not close.

Extraction refused the layout with 977 faults, so the repair on extracted
wires could not run, and the final database, DEF and GDS were taken straight
from the routed database. The next run must stop the rails one site short of
the slices (a halo on the slice grid, with the end sites blocked for
placement), keep M2 to M4 freer in the spine, and keep the south pins clear
of the slices' M6 obstruction.

==============  ==========  ========  ==========  ========  ========  ==========
Run             Stage       WNS (ps)  TNS (ps)    Hold      Overflow  Violations
==============  ==========  ========  ==========  ========  ========  ==========
top-place-8     placement   -30       -3,415      +7
top-place-10    placement   +14.5     0           +7
top-cts-1       tree        -77       -16,398     +6
top-cts-3       tree        -52       -856        +6
top-cts-4       tree        -87       -9,089      +5
top-groute-1    global      -476      -155,537    +2        21
top-groute-3    global      -178      -13,241     -130      16
top-route-1     detailed                                              14,585
==============  ==========  ========  ==========  ========  ========  ==========

WNS here is that of ``core_clk``. Every run after the tree also misses the
reset synchronizer's first stage by 300 to 550 ps, because the input delay
of ``core_rst_n`` follows the mean arrival of the tree while its bound of
one period ignores the clock latency. That is a matter of the constraints.
The routed run took 35 minutes on five threads and 3.6 GB, the tree 49 s
and 1.8 GB, and placement 70 s and 1.0 GB.
