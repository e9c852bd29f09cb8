# Kit views, the slice's abstract and timing views

# The SRAMs sit inside the slices, so the top reads none of their views.
set macro_masters {}
set data_master {}
set tag_master {}
source flow/common/read_libraries.tcl
read_lef $::env(SLICE_LEF)
if {[llength $corners] > 1} {
  foreach library_corner $corners {
    read_liberty -corner $library_corner $::env(SLICE_VIEWS)/vrc_slice_$library_corner.lib
  }
} else {
  read_liberty $::env(SLICE_VIEWS)/vrc_slice_$corner.lib
}
