Erigeron-VRC design review
==========================

Before design work started, the plan was checked by working concrete cases
through it, with only the requirements and the plan in hand. Every fault
below was shown with a failing case, and the plan was changed for each.
The runs named in the last column are those of the *Erigeron-VRC
verification plan*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Lookup A reads set 17 and writes way 3 two cycles later. Lookup C of
       the same set, two behind, reads in the cycle of A's write, which
       forwarding from the write stage alone misses. C finds way 3 old,
       claims it, and A's triangle leaves with C's position. The same window
       lets indices X, Y, X send two requests and hold X in two ways.
     - Serious
     - Forwarding covers every stage from the tag read to the completed
       write, the same-cycle write included, and the busy entries too.
     - hazards run and the pipeline model
   * - O2
     - After a reset every way holds age 0 and fails the age test for the
       second triangle. In a 512-wide index grid the eight ways of a set
       hold ages two apart, so 15 to 25% of misses found no old way and
       waited for their own triangle to reach the head.
     - Serious
     - An invalid way is always old and is taken first. The age scrub
       rewrites stale ages and keeps them within 208 of the head.
     - grid run, which fails on any stall cycle, and the scrub run
   * - O3
     - The read pointer moved on when the head's read was issued. A stalled
       lookup then found that way old and allocated an entry on it, and the
       read still in flight took the entry's stale data.
     - Serious
     - The head is the oldest triangle in the queue and leaves only with
       its primitive. A retire read takes data from an entry only once the
       entry holds its fill.
     - hazards run and the pipeline model
   * - L1
     - With ``prim_ready`` low for ten cycles, triangles already read had
       nowhere to go, and their ways could be refilled before they left.
     - Serious
     - An output buffer, and reads issued only for a free buffer slot.
     - backpressure run
   * - L2
     - A core reset with all 32 miss entries busy left them busy, because
       the synchronous reset never reached flops behind a closed clock
       gate. The slice stalled for good, and ``shreq_valid`` could stay
       high through the reset.
     - Serious
     - Every clock gate's enable includes its domain's reset.
     - missreset run
   * - L3
     - An AHB access to a core register hung during a core reset, because
       the core half of the handshake never acknowledged. A reset just after
       an acknowledge returned cleared data with OKAY.
     - Serious
     - A synchronized core-ready level, ERROR for core-register accesses
       while it is low, and a core half that acts only on a request it first
       saw low after its reset. The read data register keeps its value
       through the reset.
     - resets run
   * - L4
     - With ``hresetn`` resynchronized, the master left reset on the edge
       that ``hresetn`` rose while the slave stayed in reset two more edges,
       so the first transfer completed with OKAY and was not taken.
     - Serious
     - ``hresetn`` is the ``hclk`` domain's synchronous reset as it arrives.
     - resets run
   * - L5
     - With the head at sequence number 230 and every way invalid with age
       0 after a draw start, each following miss stalled until its triangle
       was the head.
     - Moderate
     - As for O2.
     - misses run (draw start at sequence number 230)
   * - L6
     - Releasing the core reset with ``scan_mode`` high blocked all 64
       initialisation writes, yet the block reported ready and hit on stale
       tags.
     - Moderate
     - The initialisation counts as done only with ``scan_mode`` low, and
       runs again when it falls.
     - missreset run
   * - B1
     - A third of the triangles need two or three reads from one slice. A
       cycle model of the plan gave 0.970 triangles per clock with a worst
       retire latency of 9 cycles, and 0.991 only with a worst case of 10,
       counting from the read pointer.
     - Serious
     - The bound counts from when a complete triangle becomes the head, and
       reads run ahead into the output buffer.
     - latency and workload runs, on the same design
   * - B2
     - The north row's gap under the PLL keep-out was 40 um against the
       12 um channel limit, and left no room beside the keep-out for the
       north pins.
     - Serious
     - A 35 um strip along the north edge holds the keep-out, the AHB slave
       and the north pins. The die grows by the strip's height.
     - the floorplan check of channels, keep-out and pin sides
   * - B3
     - The one-cycle compare leaves 592 ps of cell delay at SS. The cone
       takes 684 ps in RVT and 502 ps in LVT, plus about 50 ps of wire
       between tag macros 101 um apart.
     - Moderate
     - The compare cone is LVT or SLVT, and the tag macros stand in facing
       columns near the middle of the slice.
     - placed timing of the compare path at SS, and the SLVT count of each
       level
   * - B4
     - The units of the plan came to 21,000 to 23,000 cells at the top
       against 18,000, with the slices' request FIFOs alone about 6,200.
     - Moderate
     - The request FIFOs move into the slices.
     - the first synthesis's cell count of each level

Review of the specification
---------------------------

The specification changed the plan in several places, among them the slice
input register, the slice outline and die, the ten-slot output buffer, the
scrub and stall rules, the reset lengths, the port budgets, the register
handshake and the miss-throughput formula. Each change was checked against
the requirements by working concrete cases through it. The rows below are
the faults that a case could show. The scrub bound, the lookup and retire
latencies, the one-cycle compare budget, the pin counts, the IR share and
the ``hresetn`` length held in every case tried.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - All misses fall in one slice and the shader answers 48 cycles after
       each request. The rule asks for 32/48 = 0.67 misses per clock, and
       the specification's own formula gives 32/57 = 0.56. The arbiter
       leaves a granted slice out of the next two arbitrations, so one slice
       sends at most one request every three clocks and reaches 0.33. A
       cycle model of the specified pipeline gives 0.33 at round trips of
       32, 48 and 64 cycles. The misses run cannot show it, because it uses
       a round trip of 256 cycles, where 32/265 is below a third.
     - Serious
     - Fixed by credits (commit 0b60db2). Each slice pushes its requests
       into a three-entry buffer at the arbiter, so one slice can send a
       request every clock. The data-store pair of a cold stream no longer
       binds since commit bee6d59. For one slice the limits that remain are
       the tag port shared with the scrub (about 0.86) and the nine cycles
       of S2.
     - misses run: one slice gives 0.768 of the table depth at 48 cycles
       (was 0.33) and 0.952 at 256 cycles.
   * - S2
     - All misses fall in one slice and the round trip at the ports is 100
       cycles. The rule asks for 32/100 = 0.32 misses per clock. An entry is
       held nine cycles beyond the round trip, so the specification gives
       32/109 = 0.29, which is 92% of the rule, and the cycle model gives
       0.28 (88%). Both are below the figure's target of 0.95, yet the
       misses run measures only at 256 cycles, where the model gives 0.954.
     - Moderate
     - None in the pipeline, because the nine cycles are port and partition
       registers that the timing budgets need. The specification's
       Throughput section defines the round trip once, at the ports as the
       bench sets it, and gives R / (R + 9) of the rule for one slice.
     - misses run: 0.952 at 256 cycles since the data store writes a fill
       into a pair whose read the miss table serves (commit bee6d59); 0.795
       at 100 and 0.768 at 48 cycles are reported, not bounded, and stay
       below the rule for one slice.
   * - S3
     - The Port timing table gives ``hresetn`` an input delay of 470 ps,
       while the requirements give every AHB input 1.1 ns and the plan
       lists ``hresetn`` with the AHB-Lite ports. A reset net of 1.6 ns to
       the ``hclk`` flops passes at 470 ps, which leaves about 1.97 ns after
       uncertainty and setup, but fails at 1.1 ns, which leaves about
       1.34 ns.
     - Minor
     - ``hresetn`` is constrained at 1.1 ns like the other AHB inputs
       (commit de5df81).
     - the port budget check of sign-off
   * - S4
     - After ``core_rst_n`` falls, a unit's reset copy is low from the
       fourth edge and acts on the fifth. ``idx_ready`` and ``fill_ready``
       are cleared by that same copy, so they are still high on the fifth
       edge. A beat or fill offered there is transferred into an input
       register that the same edge resets, and is lost. The requirements
       allow no transfer while the logic behind a port is in reset, but the
       interface's Resets section allows transfers up to the sixth edge.
     - Minor
     - ``idx_ready``, ``fill_ready``, ``prim_valid`` and ``shreq_valid``
       close on edge 4, one edge before the reset reaches the logic behind
       them (commit 0b60db2).
     - the four-state check of the top netlist (``make xcheck-top``), and
       the bench's port check in every reset. The placed top's netlist
       predates the change and fails the four-state check.
   * - S5
     - The core registers acknowledge a read, and a core reset reaches them
       on the next clock and clears the acknowledge 0.94 ns later. The
       ``hclk`` edges are 2.5 ns apart, so none need fall inside that pulse.
       The slave then never sees the acknowledge, and the access ends with
       ERROR when core-ready falls. The interface's Collisions list says
       that an access that the core has acknowledged completes with OKAY.
     - Minor
     - The interface now gives the rule for an acknowledge that the slave
       has seen. Such an access completes with OKAY, and one whose
       acknowledge a core reset clears first ends with ERROR and may have
       been performed.
     - resets run, with a core reset in each cycle of a register transfer
   * - S6
     - The floorplan places the slices on a 1.728 um grid with 12 um
       channels. A slice of 115.344 um and a 12 um channel give a pitch of
       127.344 um, which is 73.69 grid steps. The nearest pitch within the
       limit, 126.144 um, leaves 10.8 um channels and a die 493.8 um wide,
       which is 1.492 to 1 against 331.0 um. The flow uses a 0.432 um grid
       and row-aligned slices instead. That gives 11.664 um channels and a
       die of 496.368 x 331.29 um (1.498 to 1), so neither grid yields the
       stated die of 497.4 x 331.0 um.
     - Minor
     - The floorplan states the 0.432 um grid, the least common multiple of
       the site width and the M5 pitch of the slice pins, and the top
       floorplan derives channels, spine, strip and die from the slice
       outline. With the slice of 115.344 x 127.98 um that is 11.664 um
       channels and a die of 496.368 x 331.29 um. The slice is now
       120.528 x 134.46 um, which gives 11.664 um channels and a die of
       517.104 x 344.25 um (1.502 to 1).
     - the floorplan check of channels, keep-out and pin sides

Protocol models
---------------

The two Murphi models of the slice's lookup, miss and fill rules found two
faults in the plan. Each was shown by a counterexample, which the *Protocol
models* notes give in full.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Triangle X misses, and the next triangles hit X while its fill is
       out. The fill reaches the slice input register at F+2, and a hit
       whose miss-table match falls on F+3, the edge on which the entry
       records the fill, leaves waiting. Its result reaches the queue at
       F+5, one edge after the broadcast, so the triangle never completes.
     - Serious
     - The slice checks a waiting result's entry once more as the result
       enters the output register, so that hit leaves ready. The pipeline
       model first checked its own variant, which treats the fill in the
       slice input register as filled at the match, and now checks this
       rule.
     - pipeline model, and the hazards run's hits under a miss with random
       shader delays. No bench case sweeps the fill onto that edge.
   * - P2
     - Set B holds stale ages near the bound with its scrub visit due. A
       lookup of set A finds no old way and stalls, and because the scrub
       may use only tag cycles that no lookup holds, it stays out while the
       older triangles leave. B's ages drift into the live range, and the
       next miss in B finds no old way and stalls for good.
     - Serious
     - A stalled lookup is read again from the request FIFO with at most
       one retry in flight, so the scrub gets every other tag cycle, and
       every cycle once it owes more than eight visits. The model checked a
       variant that drops the stalled lookup only while the scrub owes a
       visit.
     - pipeline model from the stale start, and the scrub run

Second review of the plan
-------------------------

A second review of the plan worked two more cases, both of which the rules
of the specification already handle.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lookup stalls for a way while the scrub owes visits, and holds the
       tag port, so stale ages pass the bound of the age test.
     - Serious
     - As for P2, the stall and replay rule.
     - scrub run, and the pipeline model from the stale start
   * - R2
     - One domain is reset while a register transfer is crossing between
       the clocks. The reset could clear data that the other side is still
       reading, or leave a stale request or acknowledge that the next
       transfer takes for its own.
     - Serious
     - The held register index, write data and read data have no reset and
       load only for a new transfer. Each reset's minimum length covers the
       handshake's return to idle (4 ``hclk`` cycles for ``hresetn``, and
       the 64-clock tag initialisation behind ``core_rst_n``).
     - resets run, with each reset alone and both together at minimum
       length in each cycle of a register transfer

Write on arrival
----------------

The pair map and the write on arrival (commit 78d40c5) moved one rule of
the plan by an edge. The case below was worked through the changed miss
table, and the rule it needs is stated in the specification's Fill
broadcast section.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 30 23

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A fill whose data-store pair is free is written on the edge on which
       its entry records it (F+3), and the entry is freed on that edge. The
       broadcast registered on F+3 reaches the queue at F+4, so for one
       edge a queue lane waits on a free entry, against the plan's rule
       that an entry is freed only after its broadcast has reached the
       queue. A hit whose miss-table match fell on F+3 left the update
       stage waiting and checks its entry again as it enters the output
       register at F+4. If the entry lost its filled mark with its busy
       bit, that check would find it unfilled, the result would reach the
       queue at F+5, after the broadcast, and the triangle would never
       complete.
     - Serious
     - The entry keeps its filled mark for one edge after the write, so the
       check at F+4 finds it filled. The entry can be allocated again at
       F+4 at the earliest. Its mark is clear by the time the new
       allocation's result is checked, and that result reaches the queue
       after the old broadcast, so no lane is woken by the broadcast of an
       earlier fill.
     - slice testbench's entries run (a hit on a filled entry one edge
       before its write), the entry-cycle bound of the misses run,
       ``make fill-write-faults`` with its fault list, and the pipeline
       model, which fails when the mark is cleared with the entry
       (``MODEL_BROKEN=4``)
