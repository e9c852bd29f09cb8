Top clock tree: port registers and clock slew
=============================================

The top's whole sign-off on top-eco-4 (top-signoff-3) failed its clock
checks in two places::

    fail port_skew/func/SS/core_clk: 0.096765 ns (at most 0.04685),
         u_index_input.skid_beat[3]$_DFF_P_/CLK at 0.7688, mean 0.672; 859 of 1470 port registers over
    fail slew/func/TT: 69.085 ps (at most 60), u_ahb_slave.ahb_hrdata[10]$_SDFFE_PP0P_/CLK; 5 of 10513 pins over

Cause
-----

The port registers of that run were grouped by the clock gate in front of
them, with the arrivals that sign-off wrote at SS. Every register over the
window sat behind a gate that the flow had clocked late on purpose:

==========================================  =========  ===================  ========================
Gate                                        Late bufs  Gate clock vs mean   Registers vs mean
==========================================  =========  ===================  ========================
``u_miss_arbiter`` entry gates (20 of 24)   4          +9 to +26 ps         +84 to +99 ps
``u_index_input.u_skid_gate``               4          -14 ps               +95 to +96 ps
``u_index_input.u_main_gate``               4          -7 ps                +85 to +88 ps
``u_miss_arbiter`` entry gates (6 of 24)    3          -4 to +2 ps          +63 to +69 ps
``u_miss_arbiter.u_south_gate``             3          -14 ps               +66 to +69 ps
gates without late buffers (72)             0          -150 to -73 ps       -23 to +3 ps
==========================================  =========  ===================  ========================

A gate is clocked about 110 ps before its registers, since the gate and
its own branch follow it. With the input budget of 515 ps, ``shreq_ready``
left too little time to reach the enables of the miss arbiter's 27 gates
through the spine-move logic: on a trial tree without late buffers those
enables missed by up to 83.6 ps. The flow had met them with up to four
late buffers of about 21 ps each, and the registers behind went with them.
The index input's gates took the same buffers in the rounds that followed.

The slew was on the ``hclk`` leaf ``clkbuf_leaf_7_hclk`` (BUFx4), which
drives five read-data registers over 17 fF of wire. The tree's estimate on
placement wires had it under its 50 ps target.

Fix
---

- RTL (``miss_arbiter``): a skid register behind the south output
  register takes the one request that may leave the spine while the shader
  stalls. The spine then moves on registered state, and ``shreq_ready``
  only steers the output register's data. All twelve bench runs pass with
  unchanged figures.
- Flow: a gate whose enable still misses after the tree gets one late
  buffer at most, which keeps its registers about 21 ps later than the
  others. Only three gates took one in the new tree.
- Flow: in the first repair round on extracted wires, every clock leaf
  whose registers see more than 50 ps of slew at SS takes the next larger
  clock buffer, twice at most.

Results
-------

In the flow, on extracted wires after the repair:

==================================  ============  =========  =========
Layout                              Late gates    Setup SS   Hold FF
==================================  ============  =========  =========
top-eco-4 (before)                  up to 4 bufs  +10.1 ps   +4.9 ps
top-trial-b3 (old grid)             3 x 1 buf     +11.6 ps   +5.1 ps
top-trial-b4 (new grid)             3 x 1 buf     +61.1 ps   +5.0 ps
==================================  ============  =========  =========

The clean ``make signoff`` at 8eff7b7 rebuilt the layout of top-trial-b4
byte for byte. Flat timing of it with the eight slices passes at +38.0 ps
setup (func SS) and +5.2 ps hold (func FF) (flat-5), and its sign-off run
(top-signoff-4) passed slack at every mode and corner, +67.2 ps setup at
SS and +4.3 ps hold at FF. Its clock checks had not finished when the work
was landed, so the port-register window and the clock slew of the new
tree are not yet judged by sign-off, and both rows stay in
``signoff/pending`` with the figures of top-signoff-3.

Sign-off of the rework
----------------------

``signoff run signoff/vrc_top.toml --only clocks`` on the layout of 8eff7b7
(the clean run's top, identical to top-trial-b4; run top-clocks-1, 70
minutes on four jobs) passed port skew and clock slew at every corner in
both modes. It failed only on its two pending rows, which nothing failed
under any more, so both rows have left the pending list::

    FAIL  clocks       16 of 18 items passed, 4225 s
            fail pending/port_skew/*: nothing fails under the pending row vrc_top:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row vrc_top:clocks:slew/*: remove the row

Release 1.1's tree
------------------

``make top-cts`` at 2442e17, whose RTL, constraints and flow are those of
e74d8af (run top-cts-8, 22 s for the stage), reports::

    clock tree: 0 gates clocked one buffer later

Timed from each port to the gates that it reaches, on the same database
with placement's estimate at SS, the enables keep:

=============  =================================================  =========
Port           Gate                                               Slack
=============  =================================================  =========
idx_valid      ``u_index_input.u_main_gate`` (west input)         +64.2 ps
idx_valid      ``u_index_input.u_skid_gate`` (skid register)      +101.7 ps
fill_valid     ``u_fill_router.u_south_gate`` (south fill)        +59.1 ps
prim_ready     ``u_output_assembly.u_prim_gate`` (east output)    +50.7 ps
shreq_ready    none                                               no path
=============  =================================================  =========

The report came from a script outside the repository that loads the
stage's database as the next stage does and runs ``report_checks -from``
each port ``-to`` each gate's enable. In sign-off the last of these is the
top's worst setup path, +33.1 ps at func SS (top-signoff-13).
