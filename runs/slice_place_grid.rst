Slice placement: the top rows' rails
====================================

A static IR drop estimate of the placed slice (typical corner, activity 0.2,
16 mW in the eight macros, the M6 straps as the sources) gave a worst drop of
6.9% on VDD and 4.4% on VSS, against the slice's 1.0% share. The worst
cells were all in the top row, at the pin edge::

    fill_data_q[21]  VDD  M1  54.837  134.190  0.6517 V
    input3559        VDD  M1  53.919  134.190  0.6517 V

The M5 straps stop short of the M5 pins, which fill the north edge, and so
end at 133.67 um. The rails of the top two rows, at 134.19 and 134.46 um, had
no via to any strap and were fed along the rows from the slice's corners.

The rows now stop 1.08 um short of the pin edge, so every rail lies under the
straps. The M5 straps were also moved from a 4.32 um to a 2.88 um pitch,
which shortens the stretch of 18 nm rail between vias.

============================  =========  ========  ========
Grid                          VDD drop   VSS drop  Setup (ps)
============================  =========  ========  ========
Rows to the edge, M5 4.32 um  6.9%       4.4%      +52
Rows 1.08 um short            0.81%      0.74%     +44
and M5 every 2.88 um          0.53%      0.51%     +42
with the wider retire band    0.68%      0.63%     +66
============================  =========  ========  ========

The figures are estimates: the activity is a flat 0.2 and the parasitics come
from placement. Sign-off reruns the drop with the workload on the routed
slice. The grid's V1 to V5 cuts were measured against the deck's spacings
(18 nm for V1 to V3, 33 nm for V4 and V5) and none is closer. The kit's whole
DRC deck ran for over 20 minutes on the grid alone and was stopped, so the
rest of the deck was not run on the grid.
