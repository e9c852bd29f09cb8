Slice placement: outline from the netlist
=========================================

The first placement of the slice ran on the netlist with 32 miss entries
(17,270 cells, 6,986 flops) in an outline of 115.344 x 127.98 um, derived by
``flow/slice/outline.py`` from that netlist at 53%. It placed at 52% with
43 ps to spare at the slow corner, with 5% OCV, the 10% macro derate and
30 ps of uncertainty.

The miss table then went to 40 entries. The new netlist has 20,336 cells and
8,384 flops, and in the same outline the placed slice came to 57%, four
points over the target, although its timing held. The 1,400 extra flops are
nearly all miss-table fill storage, which sits in the far half of the slice.

The slice was sized again from the new netlist. The scan flops add 0.073 um2
a flop and the tree and repair about 10%, so the cells take 4,827 um2, and
with the macros' 3,745 um2 the core is 16,174 um2. Four slices and three
12 um channels must span the 3:2 die, which gives 120.528 x 134.46 um.

=============================  ==================  ==================  ==================
Run                            32 entries          40 entries          40 entries
=============================  ==================  ==================  ==================
Outline (um)                   115.344 x 127.98    115.344 x 127.98    120.528 x 134.46
Placed utilization             52%                 57%                 52%
Worst setup slack (ps)         +43                 +47                 +54
Worst hold slack, ideal (ps)   +16                 +24                 +25
=============================  ==================  ==================  ==================

The top's die grows from 497.4 x 331.0 to 518.1 x 343.9 um. The abstract in
``build/vrc_slice/views`` carries the new size, and the top's floorplan reads
it from there.

Not checked here: utilization after the clock tree and hold repair, which the
10% allowance stands in for.
