Erigeron-VRC data-store memory map
==================================

Each slice keeps its tags in four ``fakeregfile_64x64`` register files and
its positions in four ``fakeram_256x64`` macros. This map says where the
tag and the position of a cached index are stored, so that a memory test,
a debug dump or a failure analysis can find them.

Where an index goes
-------------------

The index hash of the *Erigeron-VRC specification* gives the slice, the
set and the remainder. The way is whichever one the slice chose when the
index missed, and only the tag words tell it.

Tag store
---------

Tag macro m (0 to 3) holds ways 2m and 2m+1 of every set. The word address
is the set.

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

A way is written through the write mask, one 32-bit half at a time, except
in the sweeps after a reset, a draw start or test, which write whole words
of zeros.

Position store
--------------

The ways form two pairs of four. Pair p holds ways 4p to 4p+3 in data
macros 2p and 2p+1, and both macros of a pair are read or written on the
same edge at the same word address.

==============  ==============================================
Item            Value
==============  ==============================================
Pair            ``way[2]``
Word address    ``{way[1:0], set}``, 8 bits
Macro 2p        bits 31:0 x, bits 63:32 y
Macro 2p+1      bits 31:0 z, bits 63:32 w
==============  ==============================================

A position that has been fetched but not yet written sits in the fill of
its miss entry, which is a register and not part of this map.

Instances
---------

==============  ===============================================================
Macro           Instance in slice s
==============  ===============================================================
Tag macro m     ``u_slice<s>/u_lookup_pipeline/g_tag[m].u_tag/u_macro``
Data macro m    ``u_slice<s>/u_data_store/g_macro[m].u_data/u_macro``
==============  ===============================================================

The floorplan and power scripts find the macros by their master, not by
these names.

Example
-------

Index 0x00001234 hashes to slice 5, set 7 and remainder 0x000009. Say the
slice put it in way 6.

- Its tag is in tag macro 3, word 7, bits 31:0, and reads
  ``{23'h000009, 1'b1, age}``.
- Its position is in pair 1, word ``{2'b10, 6'd7}`` = 0x87. Data macro 2
  holds x and y, and data macro 3 holds z and w.

Test mode
---------

The ``tag_ram`` and ``data_ram`` wrappers block every write while
``scan_mode`` is high. Scan capture cannot change the stored data, but the
tags are written invalid again when ``scan_mode`` falls, so nothing stored
before test is used after it.
