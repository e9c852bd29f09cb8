Release 1.0
===========

Release 1.0 of Erigeron-VRC stands on the clean ``make signoff`` at commit
0500b19 (run clean-4, ``runs/clean_signoff.rst``). The repository was
cloned into an empty folder with an empty ``build/``, and
``make signoff SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`` ran from 03:42 to
06:56 on 2026-12-25 (11,484 s).

===========  ============  ==========================================  =========================
Level        Verdict       Checks                                      Runs
===========  ============  ==========================================  =========================
vrc_slice    SIGNOFF PASS  28 passed                                   slice-signoff-8
vrc_top      SIGNOFF PASS  29 passed                                   top-signoff-7
Own checks   all pass      scan shift, X-check, flat timing, SLVT,     own-8, flat-8, ir-sum-3
                           floorplans, IR sum
===========  ============  ==========================================  =========================

Key figures: setup +38.0 ps (slice) and +22.4 ps (top) at func SS, hold
+3.9 ps and +0.5 ps at func FF, clock slew 37.1 ps and 37.4 ps at TT, IR
drop 2.049% on VDD and 1.907% on VSS for both levels together, 1.000
triangles per clock with latencies of 8 and 9 cycles on the RTL and on the
final netlists, mutants 29 of 30 and 19 of 20 (slice) and 29 of 30 and 18
of 20 (top).

Pending at the release (``signoff/pending``):

- ``miss-rate-r100``: one slice gives 0.891 of the miss rule at a 100-cycle
  round trip against 0.95, after three attempts (best 0.914 with the
  miss-table change that the main line now carries as 78d40c5).
- ``miss-rate-r48``: 0.714 at a 48-cycle round trip, after three attempts
  (best 0.811 with the same change).

``make handoff HANDOFF_SLICE_RUN=slice-signoff-8
HANDOFF_TOP_RUN=top-signoff-7`` on the clean-4 build wrote every view of
both levels and the constraints with the manifest (29 files). The views
pass against the layout, and the top timed on the slices' models agrees
with flat timing within 0.1 ps in every mode and corner (handoff-4,
``runs/handoff.rst``).

Weaknesses known at the release: the top's hold at FF has 0.5 ps in hand
on one input, where the flow reads 5.1 ps; 31 slice inputs carry up to
21.3 fF of the slice's own wire at the pin in its timing model, which is
pessimistic (14.3 ps on clean-3's top); flat timing reads one top cell's
arc about 20 ps slower than its table (``runs/handoff.rst``); and the SRAM
views are typical only, so every figure that rests on them is an
estimate. The first two have fixes, the top's ECO hold repair and the slice's
ECO port buffers, whose clean run (clean-5) was stopped by the machine's
memory during the top's sign-off, and whose top then failed the
electrical check on the slices' ``scan_mode`` pins (top-portbuf-signoff-1).
Release 1.1 carries both, with designed trees to the slices' shared pins.

Release 1.1 (``runs/release_1.1.rst``, clean-11 at e74d8af, after a
first clean run at 003fe8f) replaces this release. It brings the
miss-table change, the slice's area flow and its buffers at the input pins,
the top's broadcast trees, its hold repair to 14 ps and its setup repair to
31 ps, and flat timing by the cells' tables, and it is signed off at both
levels (top setup +33.1 ps and hold +11.0 ps) with the same two miss rates
pending (0.914 and 0.811). The figures above stay
those of clean-4.
