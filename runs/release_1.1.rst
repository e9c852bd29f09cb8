Release 1.1
===========

Release 1.1 of Erigeron-VRC stands on the clean ``make signoff`` at commit
e74d8af (run clean-11, ``runs/clean_signoff.rst``). The repository was
cloned into an empty folder with an empty ``build/``, and ``make signoff
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from 22:33 on 2026-12-25 to
01:43 on 2026-12-26 (11,425 s, 20.5 GB peak), with no other layout or
sign-off run on the machine; a CI trial ran beside its last hour. Commits
after e74d8af change run records and documents only.

===========  ============  ==========================================  ==========================
Level        Verdict       Checks                                      Runs
===========  ============  ==========================================  ==========================
vrc_slice    SIGNOFF PASS  28 passed                                   slice-signoff-14
vrc_top      SIGNOFF PASS  29 passed                                   top-signoff-13
Own checks   all pass      scan shift, X-check, flat timing, SLVT,     own-14, flat-14, ir-sum-5
                           floorplans, fill-write faults, IR sum
===========  ============  ==========================================  ==========================

Key figures (``README.rst`` has them all, each with its run):

- Slice: setup +65.2 ps at func SS and +220.9 ps at FF, hold +4.0 ps at
  func FF and +17.4 ps at SS, port skew 21.2 ps, clock slew 38.1 ps at TT,
  IR drop 0.796% on VDD and 0.759% on VSS, mutants 30 of 30 and 19 of 20,
  lines and branches 100%, 59.22 mW, 27,043 placed cells, 53.3% of the
  core placed and 55.5% final.
- Top: setup +33.1 ps at func SS (``prim_ready`` into the output
  assembly's clock gate) and +182.6 ps at FF, hold +11.0 ps at func FF
  (``idx_data[49]``) and +20.5 ps at SS, port skew 13.5 ps at SS and 8.2
  ps at FF, clock slew 34.5 ps at TT, worst pin slew 258 ps at SS in both
  modes, IR drop 1.267% on VDD and 1.159% on VSS, mutants 30 of 30 and 19
  of 20 (survivor 90), lines and branches 100%, 488.9 mW, 59,918 placed
  cells.
- Both levels: IR drop 2.063% on VDD and 1.917% on VSS together (ir-sum-5);
  flat timing +31.5 ps setup at func SS in the top and +5.1 ps hold at FF
  inside a slice, with no failing path across a slice boundary (flat-14).
- Scan shift through 4 and 38 chains (2,181 shifts) and the X-check pass
  on the final netlists; SLVT shares 2.9% (slice) and 11.7% (top); both
  floorplan checks pass (55.5% and 69.6%, widest scan enable nets 33 and
  55 pins); ``make fill-write-faults`` catches all 13 faults.
- Top flow: setup +27.9 ps at SS and hold +13.1 ps at FF after the ECO, no
  router violation, worst pin of any broadcast tree 216.7 ps at SS in both
  modes. The slice's and the top's layouts are byte for byte those of the
  trials slice-portpin-1 and top-portpin-2.

On the same build after the run:

- ``make handoff HANDOFF_SLICE_RUN=slice-signoff-14
  HANDOFF_TOP_RUN=top-signoff-13`` (handoff-7): views of both levels pass
  against the layout, and every one of the 24 worst slacks of the top on
  the slices' models equals flat timing's (0.0 ps) in both modes at SS, TT
  and FF, so within the 0.1 ps aimed at (``runs/handoff.rst``); the
  manifest lists 29 files from slice-signoff-14 and top-signoff-13 at
  e74d8af.
- ``make bench-netlist`` (bench-netlist-9): both runs pass, 1.0000
  triangles per clock and latencies of 8 and 9 cycles on the final
  netlists.
- ``make check-withdrawn`` (withdrawn-8): 61 files, none names the
  withdrawn macro.
- ``make top-layout-picture`` drew ``doc/images/vrc_top.png``.

Pending (``signoff/pending``):

- ``miss-rate-r100``: one slice gives 0.914 of the miss rule at a 100-cycle
  round trip against 0.95. The nine fixed cycles of a miss entry cap it at
  0.917.
- ``miss-rate-r48``: 0.811 at a 48-cycle round trip, capped at 0.842.

First clean run of release 1.1, at 003fe8f
------------------------------------------

The clean ``make signoff`` at 003fe8f (clean-10, 16:50 to 19:57 on
2026-12-25, 11,212 s) passed at both levels and in every own check
(slice-signoff-13, top-signoff-12, own-13, flat-13, ir-sum-4), and its
hand-off passed with its manifest (handoff-6). It left two aims of the
release unmet:

- The top timed on the slices' models agreed with flat timing within
  0.2 ps, not 0.1 ps: 0.157 ps unrounded on hold into ``u_slice5``'s
  ``scan_in[2]`` at func SS, 0.085 ps of it the top driver's delay into the
  slice wire that the model lumps at the pin (``runs/handoff.rst``).
  ea6219e brings the first buffer of every slice input to its pin; on
  clean-11 every worst slack of the models equals flat timing's.
- The top kept +11.5 ps of setup at func SS in sign-off, against +22.4 ps
  in release 1.0. The ECO's setup repair aimed at 10 ps and had nothing to
  do after hold repair left +12.9 ps, while two hold buffers placed before
  routing on the ``shreq_ready`` input carried 24 ps more than hold needs
  at FF. e74d8af aims the repair at 31 ps (release 1.0's +22.4 ps plus the
  largest difference seen between the flow's worst setup and sign-off's,
  ``runs/top_hold_gap.rst``); clean-11's sign-off reads +33.1 ps, with hold
  +11.0 ps at func FF (clean-10: +12.1 ps).

clean-10's other figures: slice setup +65.2 / +220.1 ps, hold +4.0 /
+17.4 ps, port skew 21.3 ps, 59.21 mW, 27,044 placed cells; top hold +23.7 ps at
SS, port skew 30.7 ps at SS, clock slew 35.6 ps at TT, worst pin slew 244
ps, IR 1.266% and 1.159%, mutants 29 of 30 and 18 of 20 (survivors 4, 90
and 91; 7b0c5b1 added the cases that catch 4 and 91 after that run), 488.8
mW, 58,244 placed cells; flat timing +12.4 / +5.1 ps; bench-netlist-8,
withdrawn-7 (61 files).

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
  the scan stitches, the scan-enable tree's buffers held, and the first
  buffer of each input with more than 2 um of wire inside the slice
  brought to its pin (ea6219e; 20 um in the first clean run)
  (``runs/slice_area_flow.rst``, ``runs/handoff.rst``). The slice fills 55.5% of its core at the
  final layout (53% within 3%), with 1.6k hold buffers instead of 5.5k.
- The top's broadcast trees (4b654f0, effd060, e5169af, 825f0b5): every
  net that reaches one pin of all eight slices, 241 of them, gets a
  designed tree along the spine, checked at SS in both modes by the flow
  (``runs/top_broadcast_trees.rst``). This answers the ``scan_mode`` slew
  failure that stopped the port buffers in release 1.0's time.
- The top's ECO aims its setup repair at 31 ps (e74d8af), and sign-off
  reads +33.1 ps of setup at func SS against +22.4 ps in release 1.0
  (``runs/top_hold_gap.rst``).
- The top's ECO repairs hold to 14 ps, set from the measured difference
  between the flow's extraction and sign-off's on the 20 worst hold ends
  (worst 7.7 ps) with a guard (``runs/top_hold_gap.rst``). Sign-off hold at
  func FF is +11.0 ps at the top (release 1.0: +0.5 ps) and +4.0 ps in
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
- The top's mutant check catches 30/30, 19/20. Its one survivor, mutant
  90 (``~scan_mode`` stuck at 0 in data macro 0 of slice 0), cannot be
  seen at the top's ports in any operation that the specification
  defines, and the slice's testbench catches it
  (``runs/top_mutants_misses.rst``). The check counts a mutant whose run
  hangs as caught: mutant 19 (``u_ahb_slave.u_ready_sync.stage1`` stuck
  at 0) hung in the latency run, as in top-mut-1.
- The ECO's setup repair aims at 31 ps and stops at +27.9 ps in the flow;
  sign-off reads +33.1 ps, but how sign-off reads a layout against the
  flow has varied from 1.4 ps below to 8.3 ps above.
- 64 of the slice's input buffers stand more than 5 um from their pin
  (at most 16.1 um), where the rows at the pin are full or the pin lies
  over a macro. The models agree with flat timing on every worst slack,
  but endpoint by endpoint they differ by up to 7 ps on the top's
  registers behind the slices' outputs (``runs/handoff.rst``).
- The SRAM views are typical only, so every figure that rests on them is
  an estimate.
- Commit 78d40c5's message says that ``make fill-write-faults`` plants
  seven faults. It planted eleven at that commit, and thirteen at the
  release.
