# Slice settings with a utilization, top layer and chain length past the targets
set die_width 115.344
set die_height 127.98
set core_margin 0
set utilization 0.60
set data_master fakeram_256x64
set tag_master fakeregfile_64x64
set pin_side N
set max_routing_layer M7
set scan_max_length 3000
set scan_sync_first_stage {*stage1*}
