Top early sign-off on the placed top
====================================

The sign-off command's early mode ran on the DEF of top-place-7 (flow
b687e5d, RTL of 3139c8b, the slice's views of 22:29), with its own output
folder and four cores. It judges the constraints in both modes at every
corner and the taps, with ideal clocks and no parasitics::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 19 s
          note: only taps were judged, by the rows and by the 46396 of 46396 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 382 s
    PASS  constrained  19 of 19 items passed, 383 s
          note: timed by set_max_delay alone, with no port budget: core_rst_n
    PASS  sdc          21 of 21 items passed, 384 s
    figures: timed_endpoints=43775 exceptions=10 excepted_endpoints=284 max_delays_ns=10.937
    SIGNOFF PARTIAL vrc_top (not signed off): 5 passed

The run took 6 minutes 26 seconds. Every cell of the placed top lies within
the tap distance, including those in the channels, whose rows keep a tap at
each end. An earlier run on top-place-3 passed the same five checks.

Slack, clocks, the power grid, IR drop and everything after placement were
not judged here.
