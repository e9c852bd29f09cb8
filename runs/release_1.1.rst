Release 1.1
===========

Release 1.1 of Erigeron-VRC stands on the clean ``make signoff`` at commit
003fe8f (run clean-10, ``runs/clean_signoff.rst``). The repository was
cloned into an empty folder with an empty ``build/``, and ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from 16:50 to 19:57 on
2026-12-25 (11,212 s), with no other layout or sign-off run on the
machine. Commits after 003fe8f change run records and documents only,
except 7b0c5b1, which adds two cases to the top testbench's misses run
after the release (below).

===========  ============  ==========================================  ==========================
Level        Verdict       Checks                                      Runs
===========  ============  ==========================================  ==========================
vrc_slice    SIGNOFF PASS  28 passed                                   slice-signoff-13
vrc_top      SIGNOFF PASS  29 passed                                   top-signoff-12
Own checks   all pass      scan shift, X-check, flat timing, SLVT,     own-13, flat-13, ir-sum-4
                           floorplans, fill-write faults, IR sum
===========  ============  ==========================================  ==========================

Key figures (``README.rst`` has them all, each with its run):

- Slice: setup +65.2 ps at func SS and +220.1 ps at FF, hold +4.0 ps at
  func FF and +17.4 ps at SS, port skew 21.3 ps, clock slew 38.1 ps at TT,
  IR drop 0.796% on VDD and 0.759% on VSS, mutants 30 of 30 and 19 of 20,
  lines and branches 100%, 59.21 mW, 27,044 placed cells, 53.3% of the
  core placed and 55.5% final.
- Top: setup +11.5 ps at func SS and +179.6 ps at FF, hold +12.1 ps at
  func FF and +23.7 ps at SS, port skew 30.7 ps at SS and 15.4 ps at FF,
  clock slew 35.6 ps at TT, worst pin slew 244 ps at SS in both modes, IR
  drop 1.266% on VDD and 1.159% on VSS, mutants 29 of 30 and 18 of 20,
  lines and branches 100%, 488.8 mW, 58,244 placed cells.
- Both levels: IR drop 2.063% on VDD and 1.917% on VSS together (ir-sum-4);
  flat timing +12.4 ps setup at func SS and +5.1 ps hold at FF, both inside
  a slice, with no failing path across a slice boundary (flat-13).
- Scan shift through 4 and 38 chains (2,181 shifts) and the X-check pass
  on the final netlists; SLVT shares 2.9% (slice) and 11.4% (top); both
  floorplan checks pass (55.5% and 69.6%, widest scan enable nets 33 and
  59 pins); ``make fill-write-faults`` catches all 13 faults.
- Top flow: setup +12.9 ps at SS and hold +13.9 ps at FF after the ECO, no
  router violation, worst pin of any broadcast tree 233.6 ps at SS in both
  modes.

On the same build after the run:

- ``make handoff HANDOFF_SLICE_RUN=slice-signoff-13
  HANDOFF_TOP_RUN=top-signoff-12`` (handoff-6): views of both levels pass
  against the layout, and the top on the slices' models agrees with flat
  timing within 0.2 ps in every mode and corner (0.1 ps at FF), so over the
  0.1 ps that this release aimed at, on hold into the slices at SS and TT
  with 136 and 89 ps of slack (``runs/handoff.rst``); the manifest lists 29
  files from slice-signoff-13 and top-signoff-12 at 003fe8f.
- ``make bench-netlist`` (bench-netlist-8): both runs pass, 1.0000
  triangles per clock and latencies of 8 and 9 cycles on the final
  netlists.
- ``make check-withdrawn`` (withdrawn-7): 61 files, none names the
  withdrawn macro.
- ``make top-layout-picture`` drew ``doc/images/vrc_top.png``.

Pending (``signoff/pending``):

- ``miss-rate-r100``: one slice gives 0.914 of the miss rule at a 100-cycle
  round trip against 0.95. The nine fixed cycles of a miss entry cap it at
  0.917.
- ``miss-rate-r48``: 0.811 at a 48-cycle round trip, capped at 0.842.

Earlier runs of the same changes did not finish or failed: clean-6 was
stopped by hand when a partial sign-off found the ``scan_mode`` tree over
its slew limit, clean-7 failed the top's floorplan check on a scan enable
net of 68 pins, clean-8 stopped when the disk filled, and clean-9 (at
ea79faa) failed the top's parasitics check on 2,005 broadcast nets that
had their buffers' names, the clash that 825f0b5 removes
(``runs/clean_signoff.rst``).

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
- The top's broadcast trees (4b654f0, effd060, e5169af, 825f0b5): every
  net that reaches one pin of all eight slices, 241 of them, gets a
  designed tree along the spine, checked at SS in both modes by the flow
  (``runs/top_broadcast_trees.rst``). This answers the ``scan_mode`` slew
  failure that stopped the port buffers in release 1.0's time.
- The top's ECO repairs hold to 14 ps, set from the measured difference
  between the flow's extraction and sign-off's on the 20 worst hold ends
  (worst 7.7 ps) with a guard (``runs/top_hold_gap.rst``). Sign-off hold at
  func FF is +12.1 ps at the top (release 1.0: +0.5 ps) and +4.0 ps in
  the slice (+3.9 ps).
- Flat timing and the hand-off's model comparison time every arc by its
  table, as sign-off does (``runs/flat_arc.rst``).

Weaknesses known
----------------

- The slice's control mutant 107 (``~rst_n`` stuck at 0 in an entry's
  field clock-gate enable) survives. It is taken to be equivalent, because
  the fields behind that gate have no reset value and every reader waits
  for a state bit that only a later allocation sets, but the mutant
  check's proof did not finish on it.
- The plan's rule that an entry is freed only after its broadcast has
  reached the queue no longer holds by one edge. The design review's case
  W1 gives why it is safe and the tests and model that cover it.
- The top's mutant check catches 29/30, 18/20. Its survivors are those of
  release 1.0's top: a query-set compare inverted in slice 5's miss table
  (4), ``~scan_mode`` stuck at 0 in data macro 0 of slice 0 (90) and
  ``~|read_match`` stuck at 0 in slice 5's data store (91). After the
  release, 7b0c5b1 adds two cases to the misses run that catch 4 and 91,
  and the mutant check alone then gives 30 of 30 and 19 of 20 (top-mut-1,
  ``runs/top_mutants_misses.rst``). Mutant 90 cannot be seen at the top's
  ports in any operation that the specification defines, and the slice's
  testbench catches it.
- The hand-off's models agree with flat timing within 0.2 ps, not the 0.1
  ps aimed at: 0.157 ps unrounded on hold into ``u_slice5``'s
  ``scan_in[2]`` at func SS, 0.085 ps of it the top driver's delay into
  the model's lumped pin load and the rest between the model's hold table
  and the slice's path (``runs/handoff.rst``).
- The top's setup margin at func SS is +11.5 ps, against +22.4 ps in
  release 1.0, where this release aimed to keep it. The worst path, from
  the input ``shreq_ready`` into ``u_miss_arbiter.shreq_index[24]``,
  passes three buffers that the ECO's hold repair placed (``hold22397``,
  ``hold22398`` and ``hold22820``, 127.3 ps together at SS). An ECO with
  a hold target of 8 ps instead of 14 on clean-10's routed top reads
  +17.3 ps of setup and +8.1 ps of hold in the flow, against +12.9 and
  +13.9 (top-holdmargin-1). The flow read +14.1 ps of setup in release
  1.0 and reads +12.9 ps now, so most of the loss is in how sign-off reads
  each layout's worst path: 8.3 ps above the flow in release 1.0, 1.4 ps
  below it now (``runs/top_hold_gap.rst``).
- The SRAM views are typical only, so every figure that rests on them is
  an estimate.
- Commit 78d40c5's message says that ``make fill-write-faults`` plants
  seven faults. It planted eleven at that commit, and thirteen at the
  release.
