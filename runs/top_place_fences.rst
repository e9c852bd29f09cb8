Top placement: fences in the strip
==================================

The first placement of the top (working copy ahead of 3231d62, the RTL of
d3e4460, a slice abstract of the planned size with estimated timing) placed
the top's cells freely over the spine and the strip. It missed by 98 ps, and
the worst path was an event counter::

    u_core_registers.counter[157]$_DFFE_PP_/D   878.59  976.25  -97.66 (VIOLATED)
    u_core_registers.stall_seen[3]$_DFF_P_/QN  28.9 fF  244.2 ps

The placer had drawn the core registers into the strip after the AHB read
data (centre at y = 338 um), 150 um from the slice events that they count.
The stall flop drove its adder across a whole row of slices.

Three ways to keep core logic out of the strip were tried.

- A fence over the spine for every ``core_clk`` register. The placer keeps
  all other cells out of a fence, so the combinational logic was pushed into
  the strip, repair more than doubled the cells, and the slack fell to
  -3,205 ps.
- A fence over the whole strip for the ``hclk`` registers and the logic
  that feeds them. The AHB slave then spread over both sides of the
  keep-out. A wire from one side to the other runs down through the spine,
  and the AHB read path missed by 257 ps.
- A fence over the strip west of the keep-out for the AHB slave, and no
  fence east of it. Core logic (reset synchronizer, handshake) then moved
  into the east half, next to the clock entry by distance but 150 um away
  by wire, and missed by 726 ps.

Without rows east of the keep-out the core logic stayed out, but the north
pins there lost the sites for their buffers. The flow now fences both halves
and keeps the rows. The west half holds the ``hclk`` registers,
the logic that feeds them or the AHB outputs, and the buffers of the pins
there. The east half holds only the buffers of the north pins. Buffers that
repair creates in either half join its fence before legalising.

==========================================  ============================
Placement                                   Worst slack (ps)
==========================================  ============================
Free                                        -98
Spine fence for core registers              -3,205
Fence over the whole strip                  -122 core, -257 AHB
West fence, east half open                  -726
West fence, no rows east of the keep-out    -48 core, -397 crossing
==========================================  ============================

The figures rest on a slice abstract with estimated timing, so they mark the
direction only. The crossings between the AHB slave and the core still
missed in this state, which the record *Top placement: repair order and scan
pins* follows up.
