Erigeron-VRC data-store memory map
==================================

Each slice keeps its tags in four ``fakeregfile_64x64`` register files and
its positions in four ``fakeram_256x64`` SRAMs, so it holds 512 positions
(64 sets of 8 ways) and the block 4,096. This map says where the tag and
the position of a cached index are stored, and how a memory test or a
debug read reaches them.

Where an index goes
-------------------

The index hash of the *Erigeron-VRC specification* gives the slice, the
set and the remainder (``idx[31:9]``). The way is chosen when the index
misses. It is the lowest-numbered invalid way without a busy miss entry,
or failing that the lowest-numbered old way without one. Only the tag
words record it afterwards.

Tag store
---------

Tag register file m (0 to 3) holds ways 2m and 2m+1. Its word address is
the set, on both the read and the write port.

==========  ================================================
Word bits   Contents
==========  ================================================
31:0        tag word of way 2m
63:32       tag word of way 2m+1
==========  ================================================

==========  ==========  ============================================
Tag bits    Field       Meaning
==========  ==========  ============================================
31:9        remainder   ``idx[31:9]``
8           valid       the way holds an index
7:0         age         sequence number of the last triangle that
                        looked the way up
==========  ==========  ============================================

A lookup writes one way through the write mask, one 32-bit half of the
word. The age scrub rewrites the age of every valid way that tests old, to
the head's sequence number less 64. The sweeps after a core reset, a draw
start or test write whole words of zeros.

Position store
--------------

Way w of set s is stored in pair ``w[0] ^ s[0]``, at word address
``{w[2:1], s}``. Pair p is data macros 2p and 2p+1, and both macros of a
pair are read or written on the same edge at the same word address. An
even set keeps its even ways in pair 0 and its odd ways in pair 1, and an
odd set the other way round. Each word of a pair therefore holds exactly
one way of one set.

=============  ====  ==============  ==============  ===========  ==========
Data macro     Pair  Ways of an      Ways of an      Bits 63:32   Bits 31:0
                     even set        odd set
=============  ====  ==============  ==============  ===========  ==========
0              0     0, 2, 4, 6      1, 3, 5, 7      y            x
1              0     0, 2, 4, 6      1, 3, 5, 7      w            z
2              1     1, 3, 5, 7      0, 2, 4, 6      y            x
3              1     1, 3, 5, 7      0, 2, 4, 6      w            z
=============  ====  ==============  ==============  ===========  ==========

We put the set's low bit into the pair because the victim rule takes the
lowest-numbered way it can, so the low ways, way 0 above all, take more of
the misses than the high ones. A pair chosen by way bit 2 alone put most
of a cold slice's fills and macro reads into pair 0, where they held each
other up. With the set bit, way 0 of an even set and way 0 of an odd set
sit in different pairs, and the two pairs take about equal shares.

A position is 128 bits with x in bits 31:0 and w in bits 127:96, as on
``fill_data`` and in each vertex of ``prim_data``. The even macro of a pair
takes bits 63:0 and the odd one bits 127:64. A fill is normally written
into its pair on the edge on which its miss entry records it. When a retire
read or another fill write takes that pair on the same edge, the fill
waits in its miss entry, which is a register and not part of this map, and
retire reads take it from there until the entry has written it.

Instances
---------

In the top's netlist the slices are ``u_slice0`` to ``u_slice7``, and the
macro names below follow ``u_slice<s>/``. Positions are the lower left
corners in the slice's own frame (120.528 x 134.46 um, pin edge north).
The north slices 4 to 7 are placed mirrored about the x axis.

===========  ==============================================  =================  ======
Macro        Instance in the slice                           At (um)            Orient
===========  ==============================================  =================  ======
Tag 0        ``u_lookup_pipeline.g_tag[0].u_tag.u_macro``    (39.366, 99.936)   FN
Tag 1        ``u_lookup_pipeline.g_tag[1].u_tag.u_macro``    (39.366, 71.856)   FN
Tag 2        ``u_lookup_pipeline.g_tag[2].u_tag.u_macro``    (72.792, 99.936)   N
Tag 3        ``u_lookup_pipeline.g_tag[3].u_tag.u_macro``    (72.792, 71.856)   N
Data 0       ``u_data_store.g_macro[0].u_data.u_macro``      (0, 88.032)        FN
Data 1       ``u_data_store.g_macro[1].u_data.u_macro``      (0, 45.936)        FN
Data 2       ``u_data_store.g_macro[2].u_data.u_macro``      (103.788, 88.032)  N
Data 3       ``u_data_store.g_macro[3].u_data.u_macro``      (103.788, 45.936)  N
===========  ==============================================  =================  ======

The positions are those of the slice's layout as signed off in
slice-signoff-4. The floorplan and power scripts find the macros by their
master, not by these names.

Reaching a word
---------------

No register of the AHB-Lite slave reaches the macros. A memory test goes
through the data ports instead, with ``scan_mode`` low.

1. Start from a core reset or a draw start, which leaves all ways
   invalid.
2. Send indices that hash to the slice and set under test, eight distinct
   ones per set. They miss in the order of their beats and lanes, so the
   k-th of them takes way k.
3. Answer each shader request with the pattern meant for that word.
4. Once CORE_STATUS.IDLE reads 1, all fills have been written to the
   macros. Send the same indices again. Each lookup hits, HITS counts it,
   and the primitives carry the words read from the data macros.

For a remainder r and a hash h (``{set, slice}``), the index
``{r, index_low(r, h)}`` lands in that slice and set (``index_low`` is in
``vrc_pkg``). With r below 512 this is simply ``(r << 9) | (h ^ r)``.
One pass over all 4,096 positions takes 1,366 triangles, and a second pass
after a draw start with the patterns inverted sets every data bit both
ways. Tag words cannot be read back, so
the remainder and valid bits are checked only through hits and misses, and
the age bits only through the choice of victim.

The data words can also be read through the scan chains with
``scan_mode`` high, but no pattern for it has been generated or simulated.
A chain load sets the slice's retire read registers (``read_valid_q``,
``read_set_q`` and ``read_way_q``), clears the miss entries' held bits and
the fill-write candidates, and holds the reset copies high. Two capture
edges then read the pair and move the word into
``u_data_store.read_data``, and the next unload shifts it out. Writes stay
blocked in test, so this route can only read.

Example
-------

We test set 7 of slice 5 (h = 0x03D) right after a core reset, so the
sequence numbers start at 0. The indices with remainders 0 to 7 are
0x0000003D, 0x0000023C, 0x0000043F, 0x0000063E, 0x00000839, 0x00000A38,
0x00000C3B and 0x00000E3A. Three triangles carry them in that order, the
last padded with 0x00001400, which hashes to slice 2. Index 0x00000C3B is
the seventh to miss and takes way 6.

- Its tag is in tag register file 3, word 7, bits 31:0. It reads
  0x00000D02 (remainder 6, valid, age 2, the third triangle) until the age
  scrub rewrites the age.
- Its position is in pair 1 (way bit 0 is 0, set bit 0 is 1) at word
  ``{2'b11, 6'd7}`` = 0xC7. Data macro 2 holds y and x there, and data
  macro 3 holds w and z.
- When the three triangles are sent again, vertex 0 of the third of their
  primitives carries that word pair as ``prim_data[127:0]``.

Test mode
---------

The ``tag_ram`` and ``data_ram`` wrappers block every write while
``scan_mode`` is high. Scan capture cannot change the stored data, and the
slices sweep their tags invalid again when ``scan_mode`` falls, so nothing
stored before test is used after it.
