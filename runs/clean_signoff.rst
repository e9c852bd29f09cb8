Clean make signoff (clean-1)
============================

We cloned the repository at 8eff7b7 into an empty folder, linked an empty
``build/``, and ran::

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
  there, which we ran again with ``make -k`` on the same build (all other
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
