# Slice outline, macro and pin placement, grid and scan settings

# Outline
# The core holds the cells after tree and repair plus the eight macros at 53%.
# outline.py derives it from the synthesized netlist. The netlist with 40 miss
# entries has 20,336 cells (8,384 flops) in 3,777 um2. Scan flops add
# 0.073 um2 a flop and the tree and repair about 10%, so we plan for 4,827 um2
# of cells. The macros take 4 x 16.72 x 42 + 4 x 8.36 x 28 = 3,745 um2, and
# the core is (4,827 + 3,745) / 0.53 = 16,174 um2.
# Four slices and three 12 um channels span the width of the 3:2 die, whose
# height is two slices, the 40 um spine and the 35 um strip. So
# 4 W + 36 = 1.5 (2 H + 75), and with W H = 16,174 um2 the slice is
# W = 120.1 um by H = 134.2 um. W is rounded up to 0.432 um (sites and M5
# tracks) and H to 0.54 um (two rows). The top's die is then 518.1 x 343.9 um.
# The core fills the die, because the top reaches the supplies on M6, but the
# rows stop 1.08 um short of the pin edge and 0.54 um short of the south edge.
# The M5 straps end short of the M5 pins, and the grid puts no via on a rail
# that lies on the die's edge, so those rails would else hang free. The core
# is then 16,011 um2, which the planned cells and macros fill to 53.5%.
set design vrc_slice
set die_width 120.528
set die_height 134.46
set core_margin 0
set core_top_margin 1.08
set core_bottom_margin 0.54
set site asap7sc7p5t
set utilization 0.53

# Cells added after synthesis
# SDFHx1 is 0.0729 um2 larger than DFFHQNx1.
set scan_area_per_flop 0.0729
set repair_growth 0.10

# Macros
set macro_masters {fakeram_256x64 fakeregfile_64x64}
set data_master fakeram_256x64
set tag_master fakeregfile_64x64

# Data columns stand flush against the west and east edges, pair 0 west.
# The west column is mirrored so that both columns face the centre.
set data_top_margin 4.32

# Tag columns face each other across the lookup logic. The gap is the
# width of the eight-way compare, and their tops sit near the pin edge.
set tag_gap 25.056
set tag_top_margin 6.48

# Tap cells every 25 um keep every cell within the kit's 30 um of a tap
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Rows are cut this far around every macro
set macro_halo_x 2.16
set macro_halo_y 1.08

# Pins
# The pins run along the north edge (the spine side) on M5, in groups ordered
# by the data flow along the spine, from west to east:
#   lookup bus and queue state, which arrive from the index input at the west
#   end and feed the request FIFO;
#   lookup results, fill broadcasts and events, to the queue at the centre;
#   clock, reset, slice number and scan;
#   miss requests and fills, to and from the fill router at the centre;
#   retire read requests and read data, whose lanes run east to the output
#   assembly at the east end.
set pin_side N
set pin_layer M5
set pin_edge_margin 2.16
set pin_groups {
  {lookup_valid lookup_seq lookup_rem lookup_set lookup_pop head_seq inval_start retire_pulse
   slice_ready slice_idle}
  {result_.* bcast_.* evt_.*}
  {core_clk core_rst_n slice_id scan_en scan_mode scan_in scan_out}
  {miss_.* fill_.*}
  {read_valid read_set read_way read_tag read_data_valid read_data read_data_tag}
}

# Power grid
# M5 straps every 2.88 um keep the rail drop between vias small. At an activity
# of 0.2 and the macros' 16 mW the static drop is about 0.6% on each rail,
# against the slice's 1.0% share.
set pdn_rail_width 0.018
set data_macro_mw 2.6
set tag_macro_mw 1.4
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 2.88
set pdn_m5_offset 1.5
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 4.32
set pdn_m6_offset 1.504

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set route_layer_adjustment 0.25

# Placement
# The retire data register is held in a band this deep along the pin edge,
# from this far west of the first read_data pin to the east edge.
set retire_ports read_data*
set retire_band_depth 10.8
set retire_band_margin 16.2

set place_density 0.62
set port_buffer BUFx4_ASAP7_75t_R

# Repair keeps to the cells that synthesis may use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# Clock tree
# Clock wires are estimated on M5 (19 ohm/um). The skew bound is the port-skew
# limit of 30 ps, so that every port register is near the mean arrival. The
# SRAM clock pins are taken off the tree builder and given buffers of their
# own beside the leaves. A BUFx4 there clocked the SRAMs 30 to 50 ps after
# the flops of their leaf, and every SRAM input then needed hold buffers, so
# the SRAM clock buffer is a BUFx12f.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 55
set macro_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# Repair after the tree
# Hold is repaired at SS and FF with 12 ps in hand, for the 4 to 6 ps that
# flat timing at the top reads worse inside a block and for routing.
set setup_margin 10
set hold_margin 12
# Scan stitches keep 5 ps beyond the 8 ps of hold uncertainty that the
# constraints already hold them to (flow/common/hold_repair.tcl). Repair pads
# only the ends that miss, and with 2 ps a stitch read +1.2 ps in sign-off,
# which flat timing at the top can read a few ps worse.
set scan_hold_margin 5

# Fill
# Filler cells of every threshold, and no decaps, which can break spacing to the wires after routing
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# ECO
# An input whose wire inside the slice runs longer than this (um) from the
# pin to its first cell has that buffer brought to the pin. The timing model
# counts the wire as the pin's capacitance, lumped, where flat timing sees it
# behind the wire's resistance. With 20 um the top's drivers of those pins
# read up to 0.16 ps apart on the model and flat (runs/handoff.rst).
set port_wire_limit 2
set eco_port_buffer BUFx4_ASAP7_75t_L

# Scan
set scan_chains {core_clk {0 1 2 3}}
set scan_max_length 2500
set scan_sync_first_stage {*stage1*}
