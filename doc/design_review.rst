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
