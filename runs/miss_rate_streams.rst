Miss rates of other streams
===========================

The documents gave miss rates for two streams only: consecutive new
indices over all slices at R = 32, and one slice with its n-th index in set
n mod 64. They also said that misses spread over the slices run at one per
clock at any round trip and that a cold stream into one slice runs at about
half a miss per clock. ``make bench-rates`` (``+test=rates +seed=1``, added
in 8582705) measures the other streams on the RTL of e74d8af, with every
request answered R cycles after it transfers and ``shreq_ready`` and
``prim_ready`` high. Each stream is measured over the specification's wave
window of min(R, 40) requests.

Run bench-rates-1 (8582705, 3 s), shortened (misses per clock, share of
min(1, 40 / R), triangles held in the window, cycles with ``idx_ready``
low)::

    stream 0, round trip 32: 1.0000, 1.0000; 32 to 34 held; ready low 684 of 1024
    stream 0, round trip 64: 1.0000, 1.6000; 32 to 34 held; ready low 667 of 1000
    stream 0, round trip 72: 1.0000, 1.8000; 33 to 34 held; ready low 670 of 1000
    stream 0, round trip 80: 0.9191, 1.8382; 33 to 34 held; ready low 758 of 1088
    stream 0, round trip 100: 0.7610, 1.9026; 32 to 34 held; ready low 984 of 1314
    stream 0, round trip 256: 0.3300, 2.1122; 32 to 34 held; ready low 2700 of 3030
    stream 1, round trip 32, eight draws: 0.9818 to 1.0000 misses per clock
    stream 2, round trip 32: 0.5888, 0.5888; 31 to 34 held; ready low 719 of 1739
    stream 3, round trip 256: 0.1154, 0.7388; 31 to 34 held; ready low 7663 of 8663
    stream 4, round trip 256: 0.1507, 0.9646; 18 to 20 held; ready low 6302 of 6635
    stream 5, round trip 256: 0.1507, 0.9643; 18 to 20 held; ready low 6304 of 6637
    stream 4, round trip 100: 0.3656, 0.9141; 18 to 20 held; ready low 2402 of 2735
    stream 5, round trip 100: 0.3652, 0.9131; 17 to 20 held; ready low 2405 of 2738
    stream 4, round trip 48: 0.6757, 0.8108; 18 to 20 held; ready low 1147 of 1480
    stream 5, round trip 48: 0.6716, 0.8059; 17 to 20 held; ready low 1156 of 1489
    stream 4, round trip 1: 0.8569, 0.8569; 5 to 9 held; ready low 834 of 1167
    stream 4, round trip 12: 0.8571, 0.8571; 12 to 12 held; ready low 840 of 1176

Streams: 0 every index new and consecutive (the slices in rotation), 1
every index new in a random slice and set, 2 one new index a triangle in
rotation with the other two hits, 3 the same with every new index in slice
0, 4 every index new in slice 0 with the n-th in set n mod 64, 5 the same
with random sets. At R = 1, 4 and 12 streams 4 and 5 both give 0.8569 to
0.8571, so only two of those six lines are shown.

Findings
--------

- Past a round trip of about 68 cycles (rates-knee-1, below) the assembly
  queue sets the rate of misses spread over the slices in rotation. A
  triangle with a miss holds its entry about R + 20 cycles, so 32 entries
  pass at most about 96 / (R + 20) misses per clock with three new indices
  a triangle: 0.96, 0.80 and 0.35 at R = 80, 100 and 256, against 0.919,
  0.761 and 0.330 measured. The three requests of a triangle leave on
  three clocks, which holds the entry a little longer.
  In those runs the block holds 32 to 34 triangles and ``idx_ready`` is
  low in 70% to 89% of the window.
- With one new index a triangle the cap is 32 / (R + 20): 0.615 at R = 32
  against 0.589 measured, and 0.116 at R = 256 in one slice against
  0.115, which is 0.74 of the rule. The rule is read for streams in which
  every index is new, so this stream is outside it.
- One slice over random sets gives 0.964, 0.913 and 0.806 of the rule at
  R = 256, 100 and 48, within 0.005 of the stream with sets in order.
- A cold stream into one slice runs at 0.857 misses per clock at R = 1 to
  12, the 6/7 of the tag port that the scrub leaves, not half a miss.

The specification's section Throughput, the integration notes, the
verification plan and the README now give these figures with their
streams. The RTL is unchanged.

Knee of the queue's cap
-----------------------

bench-rates-1 runs the consecutive stream from one starting index
(0x0100_0000), which gives 1.000 up to R = 72. Runs rates-knee-1 and
rates-knee-2 (479c93b) repeat stream 0 from 64 starting indices each:
0x5C58_7DE8, 0x0100_0000 and 62 multiples of 8 drawn at random. They also
run stream 1 over 32 draws at R = 32 and 72. For these runs the bench's
``test_rates`` task was replaced by those loops and its watchdog raised to
40,000,000 edges, and the binary was run with ``+test=rates`` and
``+seed=1`` or ``+seed=2``. That change is not committed, so make cannot
repeat the two runs. Both end in BENCH PASS. Misses per clock, lowest to
highest:

====  ===============  ===============  =====================================
R     rates-knee-1     rates-knee-2     Stream
====  ===============  ===============  =====================================
32    1.000            1.000            0, every index new and consecutive
48    1.000            1.000            0
64    1.000            1.000            0
66    0.998 to 1.000   0.998 to 1.000   0
68    0.994 to 1.000   0.996 to 1.000   0
70    0.976 to 1.000   0.976 to 1.000   0
72    0.956 to 1.000   0.956 to 1.000   0
76    0.921 to 0.958   0.921 to 0.958   0
80    0.889 to 0.919   0.889 to 0.919   0
100   0.749 to 0.765   0.746 to 0.765   0
256   0.328 to 0.331   0.327 to 0.331   0
32    0.972 to 1.000   0.959 to 1.000   1, every index new in a random slice
                                        and set
72    0.834 to 0.898   0.824 to 0.906   1
====  ===============  ===============  =====================================

At R = 72, 5 and 9 of the 64 starting indices give 1.000, 0x0100_0000
among them, and 0x5C58_7DE8 gives 0.956. The rate therefore leaves one
miss per clock at about R = 68, some cycles before the queue's bound
reaches 1 at R = 76, at a point that depends on the stream. Random slices
fall further. We take the cause to be a slice whose backlog is briefly
larger and fills the queue behind it, but this was not traced. In the
consecutive streams at R = 76 to 256 the block holds 31 to 34 triangles
and ``idx_ready`` is low in 68% to 89% of the window. Why one starting
index gives a lower rate than another was not traced.
