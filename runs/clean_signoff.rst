Clean make signoff
==================

clean-1 at 8eff7b7
------------------

The repository was cloned at 8eff7b7 into an empty folder, with an empty
``build/`` linked, and the run was::

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

It started at 14:18 and rebuilt both levels from synthesis to GDS. The
slice's layout and views came out byte for byte as in the main build, and
the top's final DEF equals that of the trial top-trial-b4.

=================================  ===========  ===================================
Step                               Wall time    Result
=================================  ===========  ===================================
Kit copy, synthesis, slice flow    3 min        slice final, GDS and views
and views
Slice sign-off                     14 min       SIGNOFF PASS, 28 checks
Top layout to GDS                  7 min        no router violation
Own checks (beside the top run)    8 min        see below
Top sign-off                       unfinished   17 checks passed at landing
=================================  ===========  ===================================

The slice's run (slice-signoff-5) ended::

    N/A   record       12 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=20067 die_area_um2=16206 ... setup_slack_ns=0.050174 hold_slack_ns=0.011871
    SIGNOFF PASS vrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures replaced the slice's rows of ``runs/signoff.csv``. The slice
testbench is now its counted bench, so the top bench's figures left the
slice's rows.

The own checks on the final layouts (own-5, flat-5):

- Scan shift: ``SCAN SHIFT PASS: 4 chains`` on the slice and ``38 chains,
  2165 shifts`` through the top.
- Reset X-check: ``X CHECK PASS: no control output unknown after reset``.
- Flat timing with the eight slices: PASS at SS and FF in both modes,
  +38.0 ps setup at func SS and +5.2 ps hold at func FF, with no failing
  endpoint across a slice boundary.
- SLVT share: slice 1.8% and top 11.8% of the final cells, against 32%.
- Floorplan, top: 0 faults (69.6% utilization, 11.66 um channels, keep-out
  clear, 38 chains).
- Floorplan, slice: 1 fault, ``FAIL utilization: 56.9% of the core, target
  53% within 3%``. The check was written for the placed slice, where the
  same core holds 52.6%, and the make target stopped its sibling checks
  there. They were run again with ``make -k`` on the same build (all other
  items pass).

The top's run (top-signoff-4) passed lock, size, design, structure,
equivalence, bench, RTL, coverage, crossings, gate simulation, mutants
(29 of 30 and 18 of 20), placement, power, LVS, DRC (407 windows), grid,
macros, parasitics, slack and corners in the first 100 minutes. Setup is
+67.2 ps at func SS and hold +4.3 ps at func FF. Two checks had failed by
the landing::

    FAIL  electrical   11 of 13 items passed, 5954 s
            fail slew/func/SS: 16 pins over; worst u_ahb_slave.u_held_gate.u_icg/SE 0.3538 ns (at most 0.32), ...
    FAIL  ir           2 of 3 items passed, 6367 s
            fail pending/*: nothing fails under the pending row vrc_top:ir:*: remove the row

The IR drop of the new grid passes (1.25% on VDD, 1.15% on VSS,
``runs/top_ir_grid.rst``), and the row was taken out of the pending list.
The scan-enable slew in the AHB slave is new with this layout. The clock
checks, the other electrical items, the IR sum and the record had not
finished when the work was landed, so the top's sign-off at 8eff7b7 is
not complete.

clean-2 at ba8d641
------------------

After the scan trees were mended on extracted wires (``runs/top_scan_slew.rst``)
and the clock rows had left the pending list (``runs/top_clock_tree.rst``),
the repository was cloned at ba8d641 into an empty folder, with an empty
``build/`` linked, and the same command ran::

    make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record

It started at 18:11 and ended at 21:24 (3 h 13 min). The slice's layout is
byte for byte that of clean-1, and the top's final DEF equals that of
eco-trial-2.

=================================  ===========  ===================================
Step                               Wall time    Result
=================================  ===========  ===================================
Kit copy, synthesis, slice flow    about 3 min  slice final, GDS and views
and views
Slice sign-off                     13 min       SIGNOFF PASS, 28 checks
Top layout to GDS                  7 min        no router violation, +61.0 ps
                                                setup and +5.0 ps hold in the flow
Own checks (beside the top run)    18 min       all pass but the slice's
                                                floorplan check
Top sign-off                       2 h 48 min    SIGNOFF PASS (29 checks)
IR sum                             seconds      pass: 2.048% on VDD, 1.905% on VSS
=================================  ===========  ===================================

The slice's run (slice-signoff-6)::

    figures: synth_cells=20067 die_area_um2=16206 core_area_um2=16011 cell_area_um2=5295.3 wire_length_um=2.3966e+05 power_mw=58.563 period_ns=0.937 setup_slack_ns=0.050174 hold_slack_ns=0.011871 timed_endpoints=35836 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run (top-signoff-5)::

    PASS  clocks       16 of 16 items passed, 8947 s
    PASS  routing      6 of 6 items passed, 10249 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  Its figures: setup +67.8 ps at func SS, hold +4.0 ps at func FF (+11.2
  at SS), port-register skew 31.6 ps at SS (46.85 allowed, 0 of 830
  registers over), clock slew 56.5 ps at TT (60 allowed), IR drop 1.25% on
  VDD and 1.15% on VSS (1.5% allowed), mutants 29 of 30 and 18 of 20,
  coverage 100% of lines and branches, 483.7 mW at TT, and the bench's
  1.000 triangles per clock with latencies of 8 and 9 cycles. DRC ran on
  407 of 2,035 windows.

The own checks (own-6, flat-6):

- Scan shift: ``SCAN SHIFT PASS: 4 chains, 2161 shifts`` on the slice and
  ``SCAN SHIFT PASS: 38 chains, 2165 shifts`` through the top.
- Reset X-check: ``X CHECK PASS: no control output unknown after reset``.
- Flat timing with the eight slices: PASS, +38.0 ps setup at func SS, +5.2
  ps hold at func FF and shift FF, +12.0 ps hold at SS.
- SLVT share: slice 1.8% and top 11.8% of the final cells.
- Floorplan, top: 0 faults (69.6% utilization, 11.66 um channels, keep-out
  clear, 38 chains).
- Floorplan, slice: ``FAIL utilization: 56.9% of the core, target 53%
  within 3%`` (``runs/slice_utilization.rst``). The make rule stopped
  there before the slice's SLVT check and the top's floorplan check. Both
  ran with the same targets on the same build after it (both pass),
  and make signoff now runs every own check whatever fails before it
  (e361e8b).

After the run, on the same build and commit:

- ``make handoff`` built the 29 views with their checks in 411 s (the
  top's timing models against flat timing within 10 ps: PASS), and its
  manifest was written again naming the runs whose layouts the databases
  equal (slice-signoff-5 and eco-trial-2), since the clone's run table
  had no row for this run (handoff-2).
- ``make bench-netlist`` on the final netlists: 1.0000 triangles per
  clock at full hit rate, lookup latency 8 and retire latency 9
  (bench-netlist-2).
- ``make check-withdrawn``: 63 files, none names the withdrawn macro
  (withdrawn-2).


clean-3 at 15e14bf
------------------

The third attempt at the slice's utilization (no hold margin at the scan
inputs beyond the constraints' uncertainty, ``runs/slice_utilization.rst``)
was merged as 15e14bf, and the same command ran on a fresh clone of that
commit with an empty ``build/``. It started at 22:12 and ended at 01:34
(12,078 s, 3 h 21 min). The slice's layout equals that of the trial
slice-hold-scan-2.

=================================  ===========  ===================================
Step                               Wall time    Result
=================================  ===========  ===================================
Kit copy, synthesis, slice flow    about 3 min  slice final, GDS and views
and views
Slice sign-off                     14 min       SIGNOFF PASS, 28 checks
Top layout to GDS                  7 min        no router violation, +44.9 ps
                                                setup and +5.1 ps hold in the flow
Own checks (beside the top run)    about 15     all pass
                                   min
Top sign-off                       3 h 1 min    SIGNOFF FAIL on clocks (28 of
                                                29 checks pass)
IR sum                             seconds      pass: 2.048% on VDD, 1.906% on VSS
=================================  ===========  ===================================

The slice's run (slice-signoff-7)::

    figures: synth_cells=20067 die_area_um2=16206 core_area_um2=16011 cell_area_um2=5115.5 wire_length_um=2.3883e+05 power_mw=58.643 period_ns=0.937 setup_slack_ns=0.037979 hold_slack_ns=0.00387 timed_endpoints=35836 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Its figures: +38.0 ps setup at func SS, +3.9 ps hold at func FF, port
  skew 7.7 ps, clock slew 37.1 ps at TT, IR drop 0.794% on VDD and 0.758%
  on VSS, mutants 29 of 30 and 19 of 20, 55.8% of the core.

The top's run (top-signoff-6)::

    FAIL  clocks       14 of 16 items passed, 7610 s
            fail slew/func/TT: 66.651 ps (at most 60), u_ahb_slave.ahb_hrdata[20]$_SDFFE_PP0P_/CLK; 13 of 10555 pins over
            fail slew/shift/TT: 66.651 ps (at most 60), u_ahb_slave.ahb_hrdata[20]$_SDFFE_PP0P_/CLK; 13 of 10555 pins over
    PASS  routing      6 of 6 items passed, 10586 s
    SIGNOFF FAIL vrc_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

  Its other figures: setup +45.1 ps at func SS, hold +2.5 ps at func FF
  (+14.9 at SS), port-register skew 28.4 ps at SS (46.85 allowed, 0 of 830
  registers over) and 12.5 ps on hclk, IR drop 1.254% on VDD and 1.148% on
  VSS, mutants 29 of 30 and 18 of 20, coverage 100% of lines and branches,
  483.9 mW at TT, and the bench's 1.000 triangles per clock with latencies
  of 8 and 9 cycles and one slice's misses at 0.9575, 0.8909 and 0.7139 of
  the rule at R = 256, 100 and 48. The clock slew is the hclk tree's, which
  stood in a channel 95 um from the registers it clocks
  (``runs/top_hclk_tree.rst``).

The own checks (own-7, flat-7), every one passing:

- Scan shift: ``SCAN SHIFT PASS: 4 chains, 2161 shifts`` on the slice and
  ``SCAN SHIFT PASS: 38 chains, 2165 shifts`` through the top.
- Reset X-check: ``X CHECK PASS: no control output unknown after reset``.
- Flat timing with the eight slices: PASS, +26.2 ps setup at func SS, +4.4
  ps hold at func FF and shift FF, +13.4 ps hold at SS.
- SLVT share: slice 1.6% and top 12.3% of the final cells.
- Floorplan, slice: 0 faults (``ok   utilization: 55.8% of 16011 um2``).
- Floorplan, top: 0 faults (69.5% utilization, 11.66 um channels, keep-out
  clear, 38 chains).

After the run, on the same build and commit:

- ``make -k handoff`` wrote the views of both levels, which pass against
  the layout, and stopped before the manifest, because the slices' SS
  model reads one input 14.3 ps worse than flat timing at func SS against
  10 allowed (handoff-3, ``runs/handoff.rst``).
- ``make bench-netlist`` on the final netlists: 1.0000 triangles per
  clock at full hit rate, lookup latency 8 and retire latency 9
  (bench-netlist-3).
- ``make check-withdrawn``: 63 files, none names the withdrawn macro
  (withdrawn-3).


clean-4 at 0500b19
------------------

The hclk tree's fix (475d8bd, ``runs/top_hclk_tree.rst``) went through
the same command on a fresh clone of 0500b19 with an empty ``build/``.
It started at 03:42 and ended at 06:56 (11,484 s, 3 h 11 min). From 04:27
to 06:22 its processes ran at the lowest priority beside clean-5 (below).
The slice gives clean-3's figures, and the top gives the flow's figures
of the trial top-hclk-1 (+14.1 ps setup and +5.1 ps hold).

=================================  ===========  ===================================
Step                               Wall time    Result
=================================  ===========  ===================================
Kit copy, synthesis, slice flow    2 min        slice final, GDS and views
and views
Slice sign-off                     11 min       SIGNOFF PASS, 28 checks
Top layout to GDS                  7 min        no router violation, +14.1 ps
                                                setup and +5.1 ps hold in the flow
Own checks (beside the top run)    4 min        all pass
Top sign-off                       2 h 51 min   SIGNOFF PASS, 29 checks
IR sum                             seconds      pass: 2.049% on VDD, 1.907% on VSS
=================================  ===========  ===================================

The slice's run (slice-signoff-8) gives clean-3's figures::

    figures: synth_cells=20067 die_area_um2=16206 core_area_um2=16011 cell_area_um2=5115.5 wire_length_um=2.3883e+05 power_mw=58.643 period_ns=0.937 setup_slack_ns=0.037979 hold_slack_ns=0.00387 timed_endpoints=35836 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS vrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run (top-signoff-7)::

    PASS  clocks       16 of 16 items passed, 8053 s
    PASS  ir           2 of 2 items passed, 9268 s
    SIGNOFF PASS vrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  Its figures: setup +22.4 ps at func SS, hold +0.5 ps at func FF
  (``fill_data[43]`` into the fill router; +15.1 ps at SS), clock slew
  37.4 ps at TT (60 allowed), port-register skew 34.9 ps at SS and 20.0 ps
  at FF on core_clk (46.85 allowed, 0 of 830 over) and 6.6 ps on hclk, IR
  drop 1.255% on VDD and 1.149% on VSS, mutants 29 of 30 and 18 of 20,
  coverage 100% of lines and branches, 484.1 mW at TT, 57,887 placed cells
  and the bench's 1.000 triangles per clock with latencies of 8 and 9
  cycles and one slice's misses at 0.9575, 0.8909 and 0.7139 of the rule at
  R = 256, 100 and 48.

The own checks (own-8, flat-8), every one passing:

- Scan shift: ``SCAN SHIFT PASS: 4 chains, 2161 shifts`` on the slice and
  ``SCAN SHIFT PASS: 38 chains, 2165 shifts`` through the top.
- Reset X-check: ``X CHECK PASS: no control output unknown after reset``.
- Flat timing with the eight slices: PASS, +14.1 ps setup at func SS, +3.9
  ps hold at func and shift FF, +14.0 ps hold at SS.
- SLVT share: slice 1.6% and top 9.4% of the final cells.
- Floorplan, slice: 0 faults (``ok   utilization: 55.8% of 16011 um2``).
- Floorplan, top: 0 faults (69.5% utilization, keep-out clear, 38 chains).

The top's hold at FF has 0.5 ps in hand, where the flow reads 5.1 ps.
On the trial top-hclk-1, whose figures this layout repeats, the flat
timing script read the same path at +3.9 ps on the flow's SPEF and at
+0.7 ps on sign-off's, so the difference is the two extractions
(``runs/handoff.rst``). The top's ECO hold repair to 10 ps
(90741e6) answers it. It is not in this run, and it is being brought onto
the main line for release 1.1.

After the run, on the same build and commit:

- ``make -k handoff HANDOFF_SLICE_RUN=slice-signoff-8
  HANDOFF_TOP_RUN=top-signoff-7`` (handoff-4): see below.
- ``make bench-netlist`` on the final netlists: 1.0000 triangles per
  clock at full hit rate, lookup latency 8 and retire latency 9
  (bench-netlist-5).
- ``make check-withdrawn``: 63 files, none names the withdrawn macro
  (withdrawn-5).

clean-5 at 90741e6, stopped by the machine's memory
---------------------------------------------------

The port buffers at the slice's inputs (641920d) and the top's 10 ps hold
repair on extracted wires (90741e6) were committed while clean-4 ran, and
the same command started on a fresh clone of 90741e6 at 04:28, beside
clean-4, whose processes were lowered in priority. It did not finish. At
05:59 the kernel ended the top's sign-off process for lack of memory
(``Out of memory: Killed process 7750 (python3) ... anon-rss:21627880kB``),
with clean-4's top sign-off running at the same time on the 47 GB machine.
Two top sign-offs need more memory than the machine has, and they must not
run side by side again. No figure of the top's sign-off comes from this
run.

What it did finish:

- Slice sign-off (slice-signoff-9): ``SIGNOFF PASS vrc_slice: 28 passed``,
  +38.0 ps setup at func SS, +3.9 ps hold at func FF, port skew 7.7 ps,
  clock slew 37.1 ps, IR drop 0.794% and 0.758%, mutants 29 of 30 and 19
  of 20, cell area 5,118.2 um2 (2.7 um2 of it the 31 port buffers).
- Top layout: the flow's figures of top-holdmargin-1, +64.0 ps setup and
  +10.0 ps hold.
- Own checks, every one passing: scan shift through 4 and 38 chains, the
  X-check, flat timing (+26.2 ps setup at func SS, +4.4 ps hold at func
  FF, the top's own worst hold 10.0 ps), SLVT 1.6% and 9.3%, both
  floorplan checks (55.8% and 69.5%).
- Top sign-off (top-signoff-8), until it was stopped: lock, size,
  structure, design, equiv, bench, placement, coverage, rtl, gatesim,
  mutants (29 of 30 and 18 of 20), crossings and lvs passed. Slack, clocks,
  electrical, IR, DRC, routing and the rest did not run.
- On the same build: ``make bench-netlist`` (bench-netlist-4: 1.0000
  triangles per clock, latencies 8 and 9) and ``make check-withdrawn``
  (withdrawn-4: 63 files clean).

clean-6 at e8273a4, stopped by hand
-----------------------------------

The release 1.1 changes as first committed (the miss-table change, the
slice's area flow, the broadcast trees and the 14 ps hold repair) went
through the same command on a fresh clone of e8273a4 at 12:26. It was
stopped during the slice's sign-off, when the top's partial sign-off of
the same top flow (top-broadcast-3-signoff) failed electrical on the
scan_mode tree's west branch (372 ps against 320). No figure comes from
this run.

clean-7 at effd060, stopped by hand
-----------------------------------

With repeaters on the broadcast trees' trunks, the same command ran on a
fresh clone of effd060 from 13:11.

- Slice sign-off (slice-signoff-10): ``SIGNOFF PASS vrc_slice: 28
  passed``, +65.2 ps setup at func SS, +4.0 ps hold at func FF, port skew
  21.3 ps, clock slew 38.1 ps, IR drop 0.796% and 0.759%, mutants 30 of
  30 and 19 of 20, lines and branches 100%, 27,044 placed cells, 55.5% of
  the core.
- Top layout: +19.1 ps setup and +14.0 ps hold after the ECO, worst
  broadcast tree pin 219.4 ps, no router violation.
- Own checks: scan shift through 4 and 38 chains, the X-check, flat
  timing (PASS, hold +5.1 ps at shift FF inside a slice), SLVT 2.9% and
  4.6%, the slice's floorplan check and all 13 fill-write faults caught
  passed. The top's floorplan check failed::

      FAIL scan enable: reaches 10555 of 10555 scan flops, widest net 68 pins, limit 64

  The clock-tree stage's repair ran without placement's fanout limit and
  case ports, and merged nets of the scan enable tree: the net of
  ``rebuffer167`` grew from 26 pins after placement to 68 after the tree.
  e5169af gives that repair the same limit and ports, and on clean-7's
  placement the widest net then has 59 pins (top-ctsfanout-1).
- Top sign-off (top-signoff-9), until it was stopped at 14:23 so that
  clean-8 would run alone: lock, size, design, coverage, bench (16 of 16),
  mutants (29 of 30 and 18 of 20) and placement passed. The rest did
  not report.

clean-8 at ea79faa, stopped by a full disk
------------------------------------------

With the clock-tree stage's fanout fix, the same command ran on a fresh
clone of ea79faa from 14:09. The slice's sign-off (slice-signoff-11)
passed with clean-7's figures to the last digit. The top's layout gave
top-ctsfanout-1's flow figures (+12.9 ps setup and +13.9 ps hold after
the ECO, worst broadcast tree pin 233.6 ps). At 14:44 the machine's disk
filled, with the build folders of earlier runs and trials still on it,
and the top's sign-off (top-signoff-10) and the own checks stopped on
``OSError: [Errno 28] No space left on device``. Old build folders were
deleted, and clean-9 repeated the run from a fresh clone of the same
commit.

clean-9 at ea79faa, stopped by the session's end
------------------------------------------------

After the full disk, old build folders were deleted and the same command
ran on a fresh clone of ea79faa from 14:45, on twelve jobs, with no other
run on the machine until the top's sign-off had started.

- Slice sign-off (slice-signoff-12): ``SIGNOFF PASS vrc_slice: 28
  passed``, with clean-7's figures.
- Top layout: +12.9 ps setup and +13.9 ps hold after the ECO, worst
  broadcast tree pin 233.6 ps, no router violation.
- Own checks (own-12, flat-12), every one passing: ``SCAN SHIFT PASS: 4
  chains, 2181 shifts`` and ``38 chains, 2181 shifts``, ``X CHECK PASS``,
  flat timing PASS (+12.4 ps setup at func SS, +5.1 ps hold at FF inside a
  slice), SLVT 2.9% and 11.4%, both floorplan checks with 0 faults
  (55.5% and 69.6%, widest scan enable nets 33 and 59 pins), and all 13
  fill-write faults caught.
- Top sign-off (top-signoff-11), started at 15:10: by 16:29 lock, size,
  design, bench (16 of 16), coverage, placement, mutants, grid, DRC,
  macros, LVS, electrical, slack and corners had passed (the hold report
  at func FF lists +12.1 ps first), and clocks, power, IR, the routing
  check and the rest had not reported. The run stopped with the session
  after 4,616 s, before the IR sum. Its log ends with corners, and before
  that with ``FAIL  parasitics   0 of 3 items passed``: at SS, TT and FF
  2,005 of 60,288 loaded nets have no or partial parasitics, all of them
  broadcast tree nets (``broadcast_0_branch_0`` first). Each of those nets
  had its buffer's name, and the SPEF's name map then lists each name
  twice, once for the instance and once for the net (2,006 such names).
  So clean-9's top fails sign-off, and its slack and electrical passes
  rest on nets without their wires. The same clash made ``make
  bench-netlist`` fail, and 825f0b5 fixes both: on the top laid out with
  it (top-netnames-1) no name is both an instance and a net.
- On the same build, beside the top's sign-off: ``make handoff``
  (handoff-5, views and models pass, manifest not written),
  ``make bench-netlist`` (bench-netlist-6, fails on the netlist's names)
  and ``make check-withdrawn`` (withdrawn-6, 61 files clean).

clean-10 at 003fe8f, release 1.1
--------------------------------

With clean-9's build kept aside and older build folders deleted (70 GB
free), the same command ran on a fresh clone of 003fe8f, whose flow and
design are 825f0b5's, from 16:50 to 19:57 (11,212 s, 21.0 GB peak), on
twelve jobs with no other layout or sign-off run on the machine::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

=================================  ===========  ===================================
Step                               Wall time    Result
=================================  ===========  ===================================
Kit copy, synthesis, slice flow    3 min        slice final, GDS and views
and views
Slice sign-off                     14 min       SIGNOFF PASS, 28 checks
Top layout to GDS                  9 min        no router violation
Own checks (beside the top run)    about 30     all pass
                                   min
Top sign-off                       2 h 41 min   SIGNOFF PASS, 29 checks
IR sum                             0 min        pass
=================================  ===========  ===================================

- Slice sign-off (slice-signoff-13): ``SIGNOFF PASS vrc_slice: 28
  passed``, with clean-9's figures to the last digit.
- Top layout: +12.9 ps setup and +13.9 ps hold after the ECO, worst
  broadcast tree pin 233.6 ps, no router violation, as top-netnames-1.
- Own checks (own-13, flat-13), every one passing, with clean-9's figures:
  scan shift through 4 and 38 chains (2,181 shifts), the X-check, flat
  timing (+12.4 ps setup at func SS, +5.1 ps hold at FF inside a slice),
  SLVT 2.9% and 11.4%, both floorplan checks with 0 faults, and all 13
  fill-write faults caught.
- Top sign-off (top-signoff-12), started at 17:16: ``SIGNOFF PASS vrc_top:
  29 passed; not applicable: frozen, antenna, rebuilt, faults, record``.
  Parasitics now passes at every corner (3 of 3), so no net shares a name
  with an instance. Setup +11.5 ps at func SS (``shreq_ready`` into
  ``u_miss_arbiter.shreq_index[24]``), hold +12.1 ps at func FF
  (``idx_data[14]`` into ``u_index_input.skid_beat[14]``), port skew
  30.7 ps at SS, clock slew 35.6 ps at TT, worst pin slew 244 ps at SS,
  IR drop 1.266% and 1.159%, mutants 29 of 30 and 18 of 20, lines and
  branches 100%, 488.8 mW. The routing check reported last, after 9,653 s.
- IR sum (ir-sum-4): ``VDD slice 0.796 % + top 1.266 % = 2.063 %`` and
  ``VSS slice 0.759 % + top 1.159 % = 1.917 %``, both under 2.5%.
- On the same build afterwards: ``make bench-netlist`` (bench-netlist-8,
  1.0000 triangles per clock, latencies 8 and 9, run beside the top's
  sign-off), ``make check-withdrawn`` (withdrawn-7, 61 files clean),
  ``make top-layout-picture``, and ``make handoff`` (handoff-6) once the
  run's rows were in the run table.

The top's setup margin is 10.9 ps smaller than release 1.0's (+22.4 ps).
Its worst path now runs from the shader handshake input ``shreq_ready``
into the miss arbiter and passes three buffers that the ECO's hold repair
placed, 127.3 ps together at SS (sign-off's setup report at func SS).
With a hold target of 8 ps the ECO gains 4.4 ps of setup in the flow
(top-holdmargin-1). The flow read +14.1 ps in release 1.0 and +12.9 ps
here, and release 1.0's sign-off read 8.3 ps above its flow, so most of
the loss lies in sign-off's reading of each layout's worst path
(``runs/top_hold_gap.rst``).

clean-11 at e74d8af, release 1.1
--------------------------------

ea6219e brings the first buffer of each slice input to its pin and e74d8af
aims the top's ECO setup repair at 31 ps; both answer aims that clean-10
missed (``runs/release_1.1.rst``). With clean-10's build kept aside, the
same command ran on a fresh clone of e74d8af from 22:33 to 01:43 (11,425
s, 20.5 GB peak) on twelve jobs, with no other layout or sign-off run on
the machine; a CI trial (ci-trial-13, four threads) ran beside the top's
sign-off for its last hour::

    make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record

=================================  ===========  ===================================
Step                               Wall time    Result
=================================  ===========  ===================================
Kit copy, synthesis, slice flow    3 min        slice final, GDS and views
and views
Slice sign-off                     13 min       SIGNOFF PASS, 28 checks
Top layout to GDS                  7 min        no router violation
Own checks (beside the top run)    not timed    all pass
Top sign-off                       2 h 48 min   SIGNOFF PASS, 29 checks
IR sum                             0 min        pass
=================================  ===========  ===================================

- The slice's and the top's final DEFs are byte for byte those of the
  trials slice-portpin-1 and top-portpin-2.
- Slice sign-off (slice-signoff-14): ``SIGNOFF PASS vrc_slice: 28
  passed``. Setup +65.2 ps at func SS, hold +4.0 ps at func FF, port skew
  21.2 ps, IR 0.796% and 0.759%, mutants 30 of 30 and 19 of 20, 59.22 mW.
- Top layout: +27.9 ps setup and +13.1 ps hold after the ECO, worst
  broadcast tree pin 216.7 ps, no router violation.
- Own checks (own-14, flat-14), every one passing: scan shift through 4
  and 38 chains (2,181 shifts), the X-check, flat timing (+31.5 ps setup
  at func SS in the top, +5.1 ps hold at FF inside a slice), SLVT 2.9% and
  11.7%, both floorplan checks with 0 faults, and all 13 fill-write faults
  caught.
- Top sign-off (top-signoff-13): ``SIGNOFF PASS vrc_top: 29 passed; not
  applicable: frozen, antenna, rebuilt, faults, record``. Setup +33.1 ps
  at func SS (``prim_ready`` into the output assembly's clock gate; the
  ``shreq_ready`` paths follow at +38.5 ps), hold +11.0 ps at func FF
  (``idx_data[49]`` into ``u_index_input.main_beat[49]``), port skew 13.5
  ps at SS, clock slew 34.5 ps at TT, worst pin slew 258 ps at SS, IR drop
  1.267% and 1.159%, mutants 30 of 30 and 19 of 20 (survivor 90), lines
  and branches 100%, 488.9 mW, parasitics 3 of 3. The routing check
  reported last, after 10,057 s.
- IR sum (ir-sum-5): ``VDD slice 0.796 % + top 1.267 % = 2.063 %`` and
  ``VSS slice 0.759 % + top 1.159 % = 1.917 %``, both under 2.5%.
- On the same build afterwards, once the run's rows were in the run table:
  ``make handoff`` (handoff-7), ``make bench-netlist`` (bench-netlist-9),
  ``make check-withdrawn`` (withdrawn-8) and ``make top-layout-picture``.

Sign-off reads the top's worst setup 5.2 ps above the flow's (+27.9 ps),
and its hold at func FF 2.1 ps below the flow's (+13.1 ps).
