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
     - hazards run and the pipeline protocol model
   * - O2
     - After a reset every way holds age 0 and fails the age test for the
       second triangle. In a 512-wide index grid the eight ways of a set
       hold ages two apart, so 15 to 25% of misses found no old way and
       waited for their own triangle to reach the head.
     - Serious
     - An invalid way is always old and is taken first. The age scrub
       rewrites stale ages and keeps them within 208 of the head.
     - grid run, and an assertion that the scrub stays within its bound
   * - O3
     - The read pointer moved on when the head's read was issued. A stalled
       lookup then found that way old and allocated an entry on it, and the
       read still in flight took the entry's stale data.
     - Serious
     - The head is the oldest triangle in the queue and leaves only with
       its primitive. A retire read takes data from an entry only once the
       entry holds its fill.
     - hazards run and the pipeline protocol model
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
     - core_reset run
   * - L3
     - An AHB access to a core register hung during a core reset, because
       the core half of the handshake never acknowledged. A reset just after
       an acknowledge returned cleared data with OKAY.
     - Serious
     - A synchronized core-ready level, ERROR for core-register accesses
       while it is low, and a core half that acts only on a request it first
       saw low after its reset. The read data register keeps its value
       through the reset.
     - core_reset and resets runs
   * - L4
     - With ``hresetn`` resynchronized, the master left reset on the edge
       that ``hresetn`` rose while the slave stayed in reset two more edges,
       so the first transfer completed with OKAY and was not taken.
     - Serious
     - ``hresetn`` is the ``hclk`` domain's synchronous reset as it arrives.
     - ahb_reset run
   * - L5
     - With the head at sequence number 230 and every way invalid with age
       0 after a draw start, each following miss stalled until its triangle
       was the head.
     - Moderate
     - As for O2.
     - draw run
   * - L6
     - Releasing the core reset with ``scan_mode`` high blocked all 64
       initialisation writes, yet the block reported ready and hit on stale
       tags.
     - Moderate
     - The initialisation counts as done only with ``scan_mode`` low, and
       runs again when it falls.
     - core_reset run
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
     - Each slice pushes its requests on credits into a three-entry buffer
       at the arbiter (about 950 flops at the top), so that one slice can
       send a request every clock. The misses run adds a one-slice case with
       a round trip of 48 cycles.
     - open
   * - S2
     - All misses fall in one slice and the round trip at the ports is 100
       cycles. The rule asks for 32/100 = 0.32 misses per clock. An entry is
       held nine cycles beyond the round trip, so the specification gives
       32/109 = 0.29, which is 92% of the rule, and the cycle model gives
       0.28 (88%). Both are below the figure's target of 0.95, yet the
       misses run measures only at 256 cycles, where the model gives 0.954.
     - Moderate
     - None in the pipeline, because the nine cycles are port and partition
       registers that the timing budgets need. The Throughput section
       should say that the rule holds only with the round trip counted from
       allocation to release, and the misses run should also measure at 100
       cycles.
     - open
   * - S3
     - The Port timing table gives ``hresetn`` an input delay of 470 ps,
       while the requirements give every AHB input 1.1 ns and the plan
       lists ``hresetn`` with the AHB-Lite ports. A reset net of 1.6 ns to
       the ``hclk`` flops passes at 470 ps, which leaves about 1.97 ns after
       uncertainty and setup, but fails at 1.1 ns, which leaves about
       1.34 ns.
     - Minor
     - Constrain ``hresetn`` at 1.1 ns like the other AHB inputs.
     - open
   * - S4
     - After ``core_rst_n`` falls, a unit's reset copy is low from the
       fourth edge and acts on the fifth. ``idx_ready`` and ``fill_ready``
       are cleared by that same copy, so they are still high on the fifth
       edge. A beat or fill offered there is transferred into an input
       register that the same edge resets, and is lost. The requirements
       allow no transfer while the logic behind a port is in reset, but the
       interface's Resets section allows transfers up to the sixth edge.
     - Minor
     - Clear ``idx_ready`` and ``fill_ready`` from the stage of the reset
       pipeline one edge earlier, so that each is low whenever its unit's
       reset is asserted. The core_reset run offers a beat and a fill on
       that edge.
     - open
   * - S5
     - The core registers acknowledge a read, and a core reset reaches them
       on the next clock and clears the acknowledge 0.94 ns later. The
       ``hclk`` edges are 2.5 ns apart, so none need fall inside that pulse.
       The slave then never sees the acknowledge, and the access ends with
       ERROR when core-ready falls. The interface's Collisions list says
       that an access that the core has acknowledged completes with OKAY.
     - Minor
     - State the rule for an acknowledge that the slave has seen, and say
       that a read or write whose acknowledge a core reset cuts short ends
       with ERROR and may have been performed.
     - open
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
     - State the 0.432 um grid, which is the least common multiple of the
       site width and the M5 pitch of the slice pins, and give the channels,
       spine, strip and die that follow from it.
     - open
