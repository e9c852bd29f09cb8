# vrc_top sizes and margins, by stage

# Floorplan
set channel_max 12.0
# The spine carries every east-west net of the top. At 40 um its M4 and M6
# tracks were full where the read data meets the output assembly, and the
# router left thousands of faults there, so it is 60 um, which the outline's
# margins at the west and east edges keep at 3:2.
set spine_height 60.0
set strip_height 35.0
# The south pins' buffers stand in a strip of rows below the south slices,
# so that no outside driver meets the 134 um across a slice alone. Its last
# row touches the slices and takes no cells.
set south_strip_height 1.08
set keepout_size 30.0
set keepout_halo 5.0

# Slices are placed on multiples of 0.432 um, the least common multiple of
# the site width and the M5 pitch, so that their M5 pins land on the top's
# own tracks.
set slice_grid 0.432

# Pins
set pin_edge_margin 1.0
set pin_track_step 3
set pin_layers_west_east {M4 M6}
set pin_layers_north {M5}
set pin_layers_south {M7}
# South pins over the slices stand on every sixth M7 track, since at every
# third the global route overflowed M6 by one track in 21 gcells at the edge
set pin_track_step_south 6
set pin_depth 0.4
set south_port_buffer BUFx6f_ASAP7_75t_SL
set hclk_scan_pins {scan_in[37] scan_out[37]}

# Power grid
set rail_width 0.018
set m7_strap_width 0.544
set m7_strap_pitch 4.32
set m7_strap_spacing 1.616
set m7_strap_offset 2.0

# M8 and M9 carry no signals, so their straps are as wide as the deck allows
# (2 um) less a margin, and as dense as their spacing allows. The slices draw
# 455 mW through them, and at 1.6 um on a 10 um M8 and 25 um M9 pitch the
# top's own drop was 1.8% on VDD and 2.0% on VSS.
set m8_strap_width 1.9
set m8_strap_pitch 6.0
set m8_strap_spacing 1.1
set m8_strap_offset 3.0
set m9_strap_width 1.9
set m9_strap_pitch 12.5
set m9_strap_spacing 3.4

# Bumps sit on a 50 um grid, VDD and VSS alternating along each column, and
# every fourth M9 pair runs under a bump column.
set bump_pitch 50.0
set bump_pad 16.0
set bump_offset_x 12.0
set bump_offset_y 25.0

# Via cut pitches that the DRC deck accepts (V6 and V7 spacing 45 nm, V8 57 nm)
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# Scan: five core chains and one hclk chain
# The miss-request credit buffers brought the top to 10,460 core flops, which
# four chains of at most 2,500 can't hold.
set scan_chains {core_clk {32 33 34 35 36} hclk {37}}
set scan_max_length 2500
set scan_sync_first_stage {*stage1*}

# Placement
set tap_distance 25
set slice_rail_halo 0.054
set place_density 0.55
set max_fanout 60
# Broadcast trees: the hub drives up to 260 um of spine and two branch
# buffers, a branch two column buffers 66 um away, and a column buffer two
# slice pins 30 um away on either side
set broadcast_port_buffer BUFx12f_ASAP7_75t_L
set broadcast_hub_buffer BUFx12f_ASAP7_75t_L
set broadcast_branch_buffer BUFx8_ASAP7_75t_L
set broadcast_column_buffer BUFx6f_ASAP7_75t_L
# The longest run of a tree between two of its buffers. Runs of 60 to 93 um
# from a branch to its columns read 40 to 80 ps at SS on routed wires, and
# one of 160 um 392 ps.
set broadcast_segment 70.0
set broadcast_repeater_buffer BUFx8_ASAP7_75t_L
set routing_layers M2-M7
set clock_routing_layers M5-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Clock tree
# Clock wires are estimated on M6 and M7, the layers of least resistance
# under the power straps, where the trunks along the spine and down from the
# north pin are routed.
set clock_wire_layers {M6 M7}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_max_skew 30
set clock_max_slew 50

# A clock gate whose enable misses setup after the tree takes its clock one
# buffer later. Its registers follow it, and sign-off holds a port register
# within 5% of the period of the mean arrival (46.9 ps), so a gate gets one
# such buffer at most. Registers behind four of them stood 97 ps late.
set late_gate_buffer BUFx2_ASAP7_75t_R
set late_gate_rounds 1

# A clock leaf whose registers see more than this slew on extracted wires at
# the slow corner takes the next larger clock buffer, to keep them under the
# 60 ps that sign-off allows at the typical corner.
set clock_leaf_max_slew 50

# Repair after the tree
# Hold inside a slice reads a few ps worse in flat timing than at the
# slice's own boundary, so the top keeps that much in hand.
set setup_margin 0
set hold_margin 5

# Repair on extracted wires after routing
# The setup margin covers the difference between our extraction and
# sign-off's. Sign-off has read the top's worst setup path from 1.4 ps below
# the flow (release 1.1's first clean run, at 003fe8f) to 8.3 ps above it
# (release 1.0). With 10 ps the repair had nothing to do after hold repair
# (+12.9 ps), and sign-off read +11.5 ps. 31 ps is release 1.0's sign-off
# figure, +22.4 ps, plus the larger of those differences, so that sign-off
# keeps release 1.0's margin either way (runs/top_hold_gap.rst).
set eco_rounds 3
set eco_setup_margin 31
# Sign-off's extraction reads the top's worst hold ends at FF up to 7.7 ps
# faster than ours, mostly on the clock trunks (runs/top_hold_gap.rst). The
# ECO pads every end under 14 ps: that difference, the 5 ps that sign-off
# should keep, and 1.3 ps for what the new buffers may add.
set eco_hold_margin 14
# Scan trees on extracted wires: the ports that the functional constraints
# hold at 0, the slew in ps above which a load gets a nearer buffer (the
# cells allow 320 ps at SS; the rest covers the new wires and sign-off's
# extraction) and that buffer
set scan_tree_ports {scan_en scan_mode}
set scan_tree_max_slew 290
set scan_tree_buffer BUFx4f_ASAP7_75t_R

# Routing
set route_time_limit 2400
set route_bottom_layer M2
set route_top_layer M7
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
# The cells' slew limit at SS, which every broadcast tree must meet at the slices
set broadcast_max_slew 320
