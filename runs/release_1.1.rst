Release 1.1 (not signed off)
============================

Release 1.1 is meant to stand on one clean ``make signoff`` of the main
line. That run is clean-9, at ea79faa: the repository was cloned into an
empty folder with an empty ``build/``, and ``make signoff SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` started at 14:45 on 2026-12-25 with no other run
on the machine. When this record was written, at 16:15, it stood as
follows (top's groups as at 16:29), so release 1.1 is not signed off:

===========  =====================  ====================================  =========================
Level        Verdict                Checks                                Runs
===========  =====================  ====================================  =========================
vrc_slice    SIGNOFF PASS           28 passed                             slice-signoff-12
vrc_top      not finished           lock, size, design, bench, coverage,  top-signoff-11
                                    placement, mutants, grid, DRC,
                                    macros, LVS, electrical, slack and
                                    corners passed at 16:29; the rest
                                    running
Own checks   all pass               scan shift, X-check, flat timing,     own-12, flat-12
                                    SLVT, floorplans, fill-write faults
IR sum       not run                needs the top's report                ir-sum-4
===========  =====================  ====================================  =========================

The top's sign-off takes longest in its routing check, which routes the
layout again tile by tile. In release 1.0's run it ended last, after
10,258 s.

Earlier runs of the same changes: clean-6 was stopped by hand when a
partial sign-off found the ``scan_mode`` tree over its slew limit, clean-7
failed the top's floorplan check on a scan enable net of 68 pins, and
clean-8 stopped when the disk filled (``runs/clean_signoff.rst``).

What changed from release 1.0
-----------------------------

- The slice's miss table (78d40c5): way w of set s lives in data-store
  pair w[0] xor s[0], the pair bit is stored with the entry, and an entry
  whose fill is written on arrival is freed on that edge with its filled
  mark held one edge longer. One slice's misses rise from 0.958, 0.891 and
  0.714 to 0.965, 0.914 and 0.811 of the rule at round trips of 256, 100
  and 48. The slice testbench gained the tests that the change needs, and
  ``make fill-write-faults`` plants thirteen faults of the fill writes and
  fails unless each is caught (*Slice mutants of the write on arrival*,
  ``runs/slice_miss_rate_window.rst``). The protocol and reference models
  and the documents follow the new map and entry life.
- The slice's area flow (a67e564, 7081c6e, 3a00229): a BUFx12f at each
  SRAM clock, hold repair that pads only the ends that miss, 5 ps kept at
  the scan stitches, the scan-enable tree's buffers held, and a buffer at
  each input pin with more than 20 um of wire inside the slice
  (``runs/slice_area_flow.rst``). The slice fills 55.5% of its core at the
  final layout (53% within 3%), with 1.6k hold buffers instead of 5.5k.
- The top's broadcast trees (4b654f0, effd060, e5169af): every net that
  reaches one pin of all eight slices, 241 of them, gets a designed tree
  along the spine, checked at SS in both modes by the flow
  (``runs/top_broadcast_trees.rst``). This answers the ``scan_mode`` slew
  failure that stopped the port buffers in release 1.0's time.
- The top's ECO repairs hold to 14 ps, set from the measured difference
  between the flow's extraction and sign-off's on the 20 worst hold ends
  (worst 7.7 ps) with a guard (``runs/top_hold_gap.rst``).
- Flat timing and the hand-off's model comparison time every arc by its
  table, as sign-off does (``runs/flat_arc.rst``).

Figures at ea79faa
------------------

- Slice sign-off: setup +65.2 ps at func SS and +220.1 ps at FF, hold
  +4.0 ps at func FF and +17.4 ps at SS, port skew 21.3 ps, clock slew
  38.1 ps at TT, IR drop 0.796% on VDD and 0.759% on VSS, mutants 30 of 30
  and 19 of 20, lines and branches 100%, 59.21 mW, 27,044 placed cells,
  53.2% of the core placed and 55.5% final.
- Top sign-off, groups reported by 16:29: slack passes, and its hold
  report at func FF lists +12.1 ps first (release 1.0: +0.5 ps);
  electrical passes in both modes at every corner, the broadcast trees
  included.
- Top flow: setup +12.9 ps at SS and hold +13.9 ps at FF after the ECO, no
  router violation, worst pin of any broadcast tree 233.6 ps at SS in both
  modes, the top's floorplan check passing with a widest scan enable net
  of 59 pins and 69.6% of its core used.
- Flat timing of the whole block: setup +12.4 ps at func SS, hold +5.1 ps
  at FF, both inside a slice; no path across a slice boundary fails.
- Scan shift through 4 and 38 chains (2,181 shifts), and the X-check,
  pass on the final netlists. SLVT shares 2.9% (slice) and 11.4% (top).
- ``make fill-write-faults``: all 13 faults caught.
- Hand-off (handoff-5): the views of both levels pass against the layout,
  and the top on the slices' models agrees with flat timing within 0.2 ps
  in every mode and corner (0.1 ps at FF). The manifest was not written,
  because the run table did not yet hold clean-9's runs.
- ``make bench-netlist`` (bench-netlist-6): both runs print BENCH PASS with
  1.0000 triangles per clock and latencies of 8 and 9, but the check fails,
  since the simulator's last line is a warning on 2,003 names that are
  both an instance and a net. 825f0b5 renames those nets, and the check
  then passes on a top laid out from clean-9's netlists (bench-netlist-7).
- ``make check-withdrawn`` (withdrawn-6): 61 files, none names the
  withdrawn macro.
- The bench's misses run: 0.9646, 0.9141 and 0.8108 of the rule at round
  trips of 256, 100 and 48 cycles.

Pending (``signoff/pending``):

- ``miss-rate-r100``: one slice gives 0.914 of the miss rule at a 100-cycle
  round trip against 0.95. The nine fixed cycles of a miss entry cap it at
  0.917.
- ``miss-rate-r48``: 0.811 at a 48-cycle round trip, capped at 0.842.

Weaknesses known:

- The slice's control mutant 107 (``~rst_n`` stuck at 0 in an entry's
  field clock-gate enable) survives. It is taken to be equivalent, because
  the fields behind that gate have no reset value and every reader waits
  for a state bit that only a later allocation sets, but the mutant
  check's proof did not finish on it.
- The plan's rule that an entry is freed only after its broadcast has
  reached the queue no longer holds by one edge. The design review's case
  W1 gives why it is safe and the tests and model that cover it.
- The top's mutant check catches 29 of 30 and 18 of 20. Its survivors
  are those of release 1.0's top: a query-set compare inverted in slice
  5's miss table (4), ``~scan_mode`` stuck at 0 in data macro 0 of slice 0
  (90) and ``~|read_match`` stuck at 0 in slice 5's data store (91). The
  slice's own testbench catches their counterparts in the slice's check,
  and no new test was written into the top's testbench for them.
- The SRAM views are typical only, so every figure that rests on them is
  an estimate.
- Commit 78d40c5's message says that ``make fill-write-faults`` plants
  seven faults. It planted eleven at that commit, and thirteen at the
  release.
