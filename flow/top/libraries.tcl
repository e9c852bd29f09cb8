# Kit views, the slice's abstract and timing view

# The SRAMs sit inside the slices, so the top reads none of their views.
set macro_masters {}
set data_master {}
set tag_master {}
source flow/common/read_libraries.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
