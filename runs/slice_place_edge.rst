Slice placement: retire register and scan chain ends
====================================================

Placed by timing alone, the 128 flops of the retire data register sat where
their sources meet, between the east data column and the centre, about 45 um
below the ``read_data`` pins::

    read_data flops: median x 97.8 um, y 88.7 um (pins at y 134.46 um)

The read data of all eight slices converges on the spine's east end, which
the requirements name as a risk, so the slice should hand its data over at
the pin edge and leave the spine the rest of the cycle. The placement stage
now finds the flops that drive ``read_data`` (back from each pin through the
output inverter) and keeps them in a band along the pin edge, under the pins.
The macro-to-register path had 511 ps to spare, so nothing was lost.

The scan chains ran as one serpentine from the south edge to the north, cut
into four. Chain 0 ended a quarter of the way up the slice, far from its
port. Each chain now takes a strip of the flops, runs down its west half and
back up its east half, and so starts and ends at the north edge.

===================================  ======  ======
Placed slice                         Before  After
===================================  ======  ======
read_data flops, median y (um)       88.7    127.7
Worst setup slack (ps)               +53     +55
Worst slack into a scan output (ps)  +85     +124
Worst slack from a scan input (ps)   +149    +236
===================================  ======  ======

The band is 10.8 um deep and runs from 16.2 um west of the first
``read_data`` pin to the east edge. The global route estimate finds its
densest spot there (about 100% of what detailed routing can fill, one track
of overflow on the whole slice).
