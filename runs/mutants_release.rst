Mutants at a release
====================

The slice's last whole run counted the top's testbench, with the slice at
``dut.u_slice0``, as its own bench, and the slice testbench only as an
extra bench, which a release does not count. On its own the top's bench
caught 22 of the 30 mutants of the full draw and 17 of the 20 in control
logic (so-slice-mut, on 1ddefc7)::

    note: all: 73.3% by the design's own bench alone, which is what binds at a release
    note: control: 85.0% by the design's own bench alone, which is what binds at a release

Seven of the misses change only what the top cannot see at its ports (the
result entry held in reset, one more cycle of sweep drain, fills in test
mode) or need a slice state that the top's traffic does not reach (entry
31 freed and taken again on the next edge, entry 29 matching a way that
differs in one bit). The slice testbench was therefore made the slice's
counted bench in its design file, and the extra bench was dropped. The
top's testbench still runs on the top with every slice in it.

With the slice testbench alone, two mutants first survived (so-slice-own):
the request FIFO's pass-through of the first valid lane, and a tag bit that
a miss into way 4 kept from the tag it replaced. Two cases were added to
the lookups run, every lane mask into an idle slice and a miss into an old
way of each way whose old tag has every bit set. A workload run was added
for the slice's power, and the ``scan_out`` check was dropped, because the
stitched chains drive that port in the final netlist.

=======================  ===============  ===============  ===============
Counted bench            so-slice-mut     so-slice-own     so-slice-rel
=======================  ===============  ===============  ===============
Commit                   1ddefc7          1ddefc7 + bench  14dccf4
Bench                    top at u_slice0  slice            slice
Full draw caught         22 of 30         27 of 30         29 of 30
Control draw caught      17 of 20         19 of 20         19 of 20
Line and branch cover    99.2%, 99.1%     passed           passed
=======================  ===============  ===============  ===============

Survivors and the tests that now catch them:

=====  ==============================================  ===========================
Draw   Mutant                                          Caught by
=====  ==============================================  ===========================
1      entry 29's way bit 1 stuck in the match         entries (slice)
2      result entry reset value bit 3                  reset (slice)
3      lane 1 inverted in the FIFO pass-through        lookups, lane masks (new)
5      data macro write allowed in test mode           reset (slice)
6      sweep drain loaded with 3                       reset (slice)
16     scrub select of way 4 inverted on bit 27        lookups, old ways (new)
20     forwarded tag of way 6 bit 28 stuck at 0        lookups (slice)
26     entry 31 written flag lost in the candidates    entries (slice)
27     free-entry count bit 0 stuck at 0               entries (slice)
95     pending match stuck at 0                        lookups (slice)
106    outcome ready stuck at 1                        lookups (slice)
=====  ==============================================  ===========================

One mutant is left in each draw, the same one: the reset term of an
entry's field clock gate (``allocate_select[e] | ~rst_n``) stuck at 0. The
fields are then loaded only on allocation, and every reader of them is
gated by the entry's busy or held bit, so no output can differ. The proof
did not finish within its minute on 40 entries of 128-bit data, so it
stands as a survivor.

The four slice runs take 0.23 s together. Not run here: the netlist
simulations of the slice testbench (gatesim), power with the new workload
run, and the top's mutants (the top has no extra bench, and its last
record gave 29 of 30 and 18 of 20).
