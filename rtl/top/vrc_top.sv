// Erigeron-VRC: vertex reuse cache of the geometry front end
module vrc_top
  import vrc_pkg::*;
(
  // core clock and reset
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // index fetch
  input  logic                          idx_valid,
  output logic                          idx_ready,
  input  logic [LANES*INDEX_BITS-1:0]   idx_data,
  input  logic [BATCH_BITS-1:0]         idx_batch,
  input  logic                          idx_draw_start,

  // primitives
  output logic                          prim_valid,
  input  logic                          prim_ready,
  output logic [LANES*POS_BITS-1:0]     prim_data,
  output logic [BATCH_BITS-1:0]         prim_batch,

  // shader requests
  output logic                          shreq_valid,
  input  logic                          shreq_ready,
  output logic [INDEX_BITS-1:0]         shreq_index,
  output logic [TAG_BITS-1:0]           shreq_tag,

  // shader fills
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [TAG_BITS-1:0]           fill_tag,
  input  logic [POS_BITS-1:0]           fill_data,

  // AHB-Lite
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,

  // test
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int UNITS = 7;
  localparam int PORTS = 4;

  // Core reset and core-ready level

  logic [UNITS-1:0]        reset_copy_n;
  logic [SLICES-1:0]       slice_reset_n;
  logic [PORTS-1:0]        port_reset_n;
  logic                    core_ready;
  logic [SLICES-1:0]       slice_ready;
  logic [SLICES-1:0]       slice_idle;

  core_reset #(
    .UNITS (UNITS),
    .PORTS (PORTS)
  ) u_core_reset (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_mode     (scan_mode),
    .slice_ready   (slice_ready),
    .unit_reset_n  (reset_copy_n),
    .slice_reset_n (slice_reset_n),
    .port_reset_n  (port_reset_n),
    .core_ready    (core_ready)
  );

  // Index input

  logic [SEQ_BITS-1:0]             head_seq;
  logic [SEQ_BITS-1:0]             tail_seq;
  logic [SLOT_BITS:0]              occupancy;
  logic [SLICES-1:0]               lookup_pop;
  logic [SLICES*LANES-1:0]         lookup_valid;
  logic [SEQ_BITS-1:0]             lookup_seq;
  logic [LANES*REM_BITS-1:0]       lookup_rem;
  logic [LANES*SET_BITS-1:0]       lookup_set;
  logic                            inval_start;
  logic                            alloc_valid;
  logic [LANES*SLICE_BITS-1:0]     alloc_slice;
  logic [BATCH_BITS-1:0]           alloc_batch;
  logic                            draw_event;

  index_input u_index_input (
    .clk            (core_clk),
    .reset_n        (reset_copy_n[0]),
    .port_reset_n   (port_reset_n[0]),
    .scan_en        (scan_en),
    .core_ready     (core_ready),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_data       (idx_data),
    .idx_batch      (idx_batch),
    .idx_draw_start (idx_draw_start),
    .head_seq       (head_seq),
    .tail_seq       (tail_seq),
    .occupancy      (occupancy),
    .lookup_pop     (lookup_pop),
    .slice_idle     (slice_idle),
    .slice_ready    (slice_ready),
    .lookup_valid   (lookup_valid),
    .lookup_seq     (lookup_seq),
    .lookup_rem     (lookup_rem),
    .lookup_set     (lookup_set),
    .inval_start    (inval_start),
    .alloc_valid    (alloc_valid),
    .alloc_slice    (alloc_slice),
    .alloc_batch    (alloc_batch),
    .draw_event     (draw_event)
  );

  // Assembly queue

  logic [SLICES-1:0]               result_valid;
  logic [SLICES*SLOT_BITS-1:0]     result_slot;
  logic [SLICES*2-1:0]             result_lane;
  logic [SLICES*WAY_BITS-1:0]      result_way;
  logic [SLICES-1:0]               result_ready;
  logic [SLICES*ENTRY_BITS-1:0]    result_entry;
  logic [SLICES-1:0]               bcast_valid;
  logic [SLICES*ENTRY_BITS-1:0]    bcast_entry;
  logic                            leave;
  logic [SEQ_BITS-1:0]             slice_head_seq;
  logic                            retire_pulse;
  logic [SLOT_BITS-1:0]            queue_slot;
  logic                            queue_complete;
  logic [LANES*SLICE_BITS-1:0]     queue_slice;
  logic [LANES*SET_BITS-1:0]       queue_set;
  logic [LANES*WAY_BITS-1:0]       queue_way;
  logic [BATCH_BITS-1:0]           queue_batch;

  assembly_queue u_assembly_queue (
    .clk            (core_clk),
    .reset_n        (reset_copy_n[1]),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_slot     (lookup_seq[SLOT_BITS-1:0]),
    .alloc_slice    (alloc_slice),
    .alloc_set      (lookup_set),
    .alloc_batch    (alloc_batch),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_lane    (result_lane),
    .result_way     (result_way),
    .result_ready   (result_ready),
    .result_entry   (result_entry),
    .bcast_valid    (bcast_valid),
    .bcast_entry    (bcast_entry),
    .leave          (leave),
    .head_seq       (head_seq),
    .slice_head_seq (slice_head_seq),
    .retire_pulse   (retire_pulse),
    .read_slot      (queue_slot),
    .read_complete  (queue_complete),
    .read_slice     (queue_slice),
    .read_set       (queue_set),
    .read_way       (queue_way),
    .read_batch     (queue_batch)
  );

  // Retire scheduler

  localparam int BUFFER_SLOTS = 10;
  localparam int BUFFER_BITS = $clog2(BUFFER_SLOTS);

  logic                            buffer_freed;
  logic                            load_valid;
  logic [BUFFER_BITS-1:0]          load_slot;
  logic [BATCH_BITS-1:0]           load_batch;
  logic [SLICES-1:0]               read_valid;
  logic [SLICES*SET_BITS-1:0]      read_set;
  logic [SLICES*WAY_BITS-1:0]      read_way;
  logic [SLICES*READ_TAG_BITS-1:0] read_tag;
  logic [SLICES-1:0]               read_spare;

  retire_scheduler #(
    .BUFFER_SLOTS (BUFFER_SLOTS)
  ) u_retire_scheduler (
    .clk            (core_clk),
    .reset_n        (reset_copy_n[2]),
    .tail_seq       (tail_seq),
    .queue_slot     (queue_slot),
    .queue_complete (queue_complete),
    .queue_slice    (queue_slice),
    .queue_set      (queue_set),
    .queue_way      (queue_way),
    .queue_batch    (queue_batch),
    .buffer_freed   (buffer_freed),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_batch     (load_batch),
    .read_valid     (read_valid),
    .read_set       (read_set),
    .read_way       (read_way),
    .read_tag       (read_tag),
    .read_spare     (read_spare)
  );

  // Output assembly

  logic [SLICES-1:0]               read_data_valid;
  logic [SLICES*POS_BITS-1:0]      read_data;
  logic [SLICES*READ_TAG_BITS-1:0] read_data_tag;

  output_assembly #(
    .BUFFER_SLOTS (BUFFER_SLOTS)
  ) u_output_assembly (
    .clk             (core_clk),
    .reset_n         (reset_copy_n[3]),
    .port_reset_n    (port_reset_n[1]),
    .scan_en         (scan_en),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .read_data_tag   (read_data_tag),
    .read_spare      (read_spare),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_batch      (load_batch),
    .buffer_freed    (buffer_freed),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_data       (prim_data),
    .prim_batch      (prim_batch),
    .leave           (leave)
  );

  // Miss arbiter

  logic [SLICES-1:0]               miss_valid;
  logic [SLICES-1:0]               miss_ready;
  logic [SLICES*INDEX_BITS-1:0]    miss_index;
  logic [SLICES*ENTRY_BITS-1:0]    miss_entry;

  miss_arbiter u_miss_arbiter (
    .clk          (core_clk),
    .reset_n      (reset_copy_n[4]),
    .port_reset_n (port_reset_n[2]),
    .scan_en      (scan_en),
    .miss_valid   (miss_valid),
    .miss_index   (miss_index),
    .miss_entry   (miss_entry),
    .miss_ready   (miss_ready),
    .shreq_valid  (shreq_valid),
    .shreq_ready  (shreq_ready),
    .shreq_index  (shreq_index),
    .shreq_tag    (shreq_tag)
  );

  // Fill router

  logic [SLICES-1:0]               slice_fill_valid;
  logic [ENTRY_BITS-1:0]           slice_fill_entry;
  logic [POS_BITS-1:0]             slice_fill_data;

  fill_router u_fill_router (
    .clk              (core_clk),
    .reset_n          (reset_copy_n[5]),
    .port_reset_n     (port_reset_n[3]),
    .scan_en          (scan_en),
    .core_ready       (core_ready),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .slice_fill_valid (slice_fill_valid),
    .slice_fill_entry (slice_fill_entry),
    .slice_fill_data  (slice_fill_data)
  );

  // Registers and the handshake between the clocks

  logic          register_request;
  logic [3:0]    held_index;
  logic          held_write;
  logic [1:0]    held_data;
  logic          register_acknowledge;
  logic [31:0]   register_read_data;
  logic [SLICES-1:0] evt_hit;
  logic [SLICES-1:0] evt_miss;
  logic [SLICES-1:0] evt_stall;
  logic [SLICES-1:0] evt_fill_drop;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_ready    (core_ready),
    .request       (register_request),
    .held_index    (held_index),
    .held_write    (held_write),
    .held_data     (held_data),
    .acknowledge   (register_acknowledge),
    .read_data     (register_read_data)
  );

  core_registers u_core_registers (
    .clk           (core_clk),
    .reset_n       (reset_copy_n[6]),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
    .request       (register_request),
    .held_index    (held_index),
    .held_write    (held_write),
    .held_data     (held_data),
    .acknowledge   (register_acknowledge),
    .read_data     (register_read_data),
    .evt_hit       (evt_hit),
    .evt_miss      (evt_miss),
    .evt_stall     (evt_stall),
    .evt_fill_drop (evt_fill_drop),
    .triangle_in   (alloc_valid),
    .triangle_out  (leave),
    .draw_start    (draw_event),
    .occupancy     (occupancy),
    .slice_idle    (slice_idle)
  );

  // Slices

  vrc_slice u_slice0 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[0]),
    .slice_id        (3'd0),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .lookup_valid    (lookup_valid[2:0]),
    .lookup_seq      (lookup_seq),
    .lookup_rem      (lookup_rem),
    .lookup_set      (lookup_set),
    .lookup_pop      (lookup_pop[0]),
    .head_seq        (slice_head_seq),
    .retire_pulse    (retire_pulse),
    .inval_start     (inval_start),
    .slice_ready     (slice_ready[0]),
    .slice_idle      (slice_idle[0]),
    .result_valid    (result_valid[0]),
    .result_slot     (result_slot[0*SLOT_BITS +: SLOT_BITS]),
    .result_lane     (result_lane[0*2 +: 2]),
    .result_way      (result_way[0*WAY_BITS +: WAY_BITS]),
    .result_ready    (result_ready[0]),
    .result_entry    (result_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .bcast_valid     (bcast_valid[0]),
    .bcast_entry     (bcast_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .miss_valid      (miss_valid[0]),
    .miss_ready      (miss_ready[0]),
    .miss_index      (miss_index[0*INDEX_BITS +: INDEX_BITS]),
    .miss_entry      (miss_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .fill_valid      (slice_fill_valid[0]),
    .fill_entry      (slice_fill_entry),
    .fill_data       (slice_fill_data),
    .read_valid      (read_valid[0]),
    .read_set        (read_set[0*SET_BITS +: SET_BITS]),
    .read_way        (read_way[0*WAY_BITS +: WAY_BITS]),
    .read_tag        (read_tag[0*READ_TAG_BITS +: READ_TAG_BITS]),
    .read_data_valid (read_data_valid[0]),
    .read_data       (read_data[0*POS_BITS +: POS_BITS]),
    .read_data_tag   (read_data_tag[0*READ_TAG_BITS +: READ_TAG_BITS]),
    .evt_hit         (evt_hit[0]),
    .evt_miss        (evt_miss[0]),
    .evt_stall       (evt_stall[0]),
    .evt_fill_drop   (evt_fill_drop[0])
  );

  vrc_slice u_slice1 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[1]),
    .slice_id        (3'd1),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .lookup_valid    (lookup_valid[5:3]),
    .lookup_seq      (lookup_seq),
    .lookup_rem      (lookup_rem),
    .lookup_set      (lookup_set),
    .lookup_pop      (lookup_pop[1]),
    .head_seq        (slice_head_seq),
    .retire_pulse    (retire_pulse),
    .inval_start     (inval_start),
    .slice_ready     (slice_ready[1]),
    .slice_idle      (slice_idle[1]),
    .result_valid    (result_valid[1]),
    .result_slot     (result_slot[1*SLOT_BITS +: SLOT_BITS]),
    .result_lane     (result_lane[1*2 +: 2]),
    .result_way      (result_way[1*WAY_BITS +: WAY_BITS]),
    .result_ready    (result_ready[1]),
    .result_entry    (result_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .bcast_valid     (bcast_valid[1]),
    .bcast_entry     (bcast_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .miss_valid      (miss_valid[1]),
    .miss_ready      (miss_ready[1]),
    .miss_index      (miss_index[1*INDEX_BITS +: INDEX_BITS]),
    .miss_entry      (miss_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .fill_valid      (slice_fill_valid[1]),
    .fill_entry      (slice_fill_entry),
    .fill_data       (slice_fill_data),
    .read_valid      (read_valid[1]),
    .read_set        (read_set[1*SET_BITS +: SET_BITS]),
    .read_way        (read_way[1*WAY_BITS +: WAY_BITS]),
    .read_tag        (read_tag[1*READ_TAG_BITS +: READ_TAG_BITS]),
    .read_data_valid (read_data_valid[1]),
    .read_data       (read_data[1*POS_BITS +: POS_BITS]),
    .read_data_tag   (read_data_tag[1*READ_TAG_BITS +: READ_TAG_BITS]),
    .evt_hit         (evt_hit[1]),
    .evt_miss        (evt_miss[1]),
    .evt_stall       (evt_stall[1]),
    .evt_fill_drop   (evt_fill_drop[1])
  );

  vrc_slice u_slice2 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[2]),
    .slice_id        (3'd2),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .lookup_valid    (lookup_valid[8:6]),
    .lookup_seq      (lookup_seq),
    .lookup_rem      (lookup_rem),
    .lookup_set      (lookup_set),
    .lookup_pop      (lookup_pop[2]),
    .head_seq        (slice_head_seq),
    .retire_pulse    (retire_pulse),
    .inval_start     (inval_start),
    .slice_ready     (slice_ready[2]),
    .slice_idle      (slice_idle[2]),
    .result_valid    (result_valid[2]),
    .result_slot     (result_slot[2*SLOT_BITS +: SLOT_BITS]),
    .result_lane     (result_lane[2*2 +: 2]),
    .result_way      (result_way[2*WAY_BITS +: WAY_BITS]),
    .result_ready    (result_ready[2]),
    .result_entry    (result_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .bcast_valid     (bcast_valid[2]),
    .bcast_entry     (bcast_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .miss_valid      (miss_valid[2]),
    .miss_ready      (miss_ready[2]),
    .miss_index      (miss_index[2*INDEX_BITS +: INDEX_BITS]),
    .miss_entry      (miss_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .fill_valid      (slice_fill_valid[2]),
    .fill_entry      (slice_fill_entry),
    .fill_data       (slice_fill_data),
    .read_valid      (read_valid[2]),
    .read_set        (read_set[2*SET_BITS +: SET_BITS]),
    .read_way        (read_way[2*WAY_BITS +: WAY_BITS]),
    .read_tag        (read_tag[2*READ_TAG_BITS +: READ_TAG_BITS]),
    .read_data_valid (read_data_valid[2]),
    .read_data       (read_data[2*POS_BITS +: POS_BITS]),
    .read_data_tag   (read_data_tag[2*READ_TAG_BITS +: READ_TAG_BITS]),
    .evt_hit         (evt_hit[2]),
    .evt_miss        (evt_miss[2]),
    .evt_stall       (evt_stall[2]),
    .evt_fill_drop   (evt_fill_drop[2])
  );

  vrc_slice u_slice3 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[3]),
    .slice_id        (3'd3),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .lookup_valid    (lookup_valid[11:9]),
    .lookup_seq      (lookup_seq),
    .lookup_rem      (lookup_rem),
    .lookup_set      (lookup_set),
    .lookup_pop      (lookup_pop[3]),
    .head_seq        (slice_head_seq),
    .retire_pulse    (retire_pulse),
    .inval_start     (inval_start),
    .slice_ready     (slice_ready[3]),
    .slice_idle      (slice_idle[3]),
    .result_valid    (result_valid[3]),
    .result_slot     (result_slot[3*SLOT_BITS +: SLOT_BITS]),
    .result_lane     (result_lane[3*2 +: 2]),
    .result_way      (result_way[3*WAY_BITS +: WAY_BITS]),
    .result_ready    (result_ready[3]),
    .result_entry    (result_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .bcast_valid     (bcast_valid[3]),
    .bcast_entry     (bcast_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .miss_valid      (miss_valid[3]),
    .miss_ready      (miss_ready[3]),
    .miss_index      (miss_index[3*INDEX_BITS +: INDEX_BITS]),
    .miss_entry      (miss_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .fill_valid      (slice_fill_valid[3]),
    .fill_entry      (slice_fill_entry),
    .fill_data       (slice_fill_data),
    .read_valid      (read_valid[3]),
    .read_set        (read_set[3*SET_BITS +: SET_BITS]),
    .read_way        (read_way[3*WAY_BITS +: WAY_BITS]),
    .read_tag        (read_tag[3*READ_TAG_BITS +: READ_TAG_BITS]),
    .read_data_valid (read_data_valid[3]),
    .read_data       (read_data[3*POS_BITS +: POS_BITS]),
    .read_data_tag   (read_data_tag[3*READ_TAG_BITS +: READ_TAG_BITS]),
    .evt_hit         (evt_hit[3]),
    .evt_miss        (evt_miss[3]),
    .evt_stall       (evt_stall[3]),
    .evt_fill_drop   (evt_fill_drop[3])
  );

  vrc_slice u_slice4 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[4]),
    .slice_id        (3'd4),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .lookup_valid    (lookup_valid[14:12]),
    .lookup_seq      (lookup_seq),
    .lookup_rem      (lookup_rem),
    .lookup_set      (lookup_set),
    .lookup_pop      (lookup_pop[4]),
    .head_seq        (slice_head_seq),
    .retire_pulse    (retire_pulse),
    .inval_start     (inval_start),
    .slice_ready     (slice_ready[4]),
    .slice_idle      (slice_idle[4]),
    .result_valid    (result_valid[4]),
    .result_slot     (result_slot[4*SLOT_BITS +: SLOT_BITS]),
    .result_lane     (result_lane[4*2 +: 2]),
    .result_way      (result_way[4*WAY_BITS +: WAY_BITS]),
    .result_ready    (result_ready[4]),
    .result_entry    (result_entry[4*ENTRY_BITS +: ENTRY_BITS]),
    .bcast_valid     (bcast_valid[4]),
    .bcast_entry     (bcast_entry[4*ENTRY_BITS +: ENTRY_BITS]),
    .miss_valid      (miss_valid[4]),
    .miss_ready      (miss_ready[4]),
    .miss_index      (miss_index[4*INDEX_BITS +: INDEX_BITS]),
    .miss_entry      (miss_entry[4*ENTRY_BITS +: ENTRY_BITS]),
    .fill_valid      (slice_fill_valid[4]),
    .fill_entry      (slice_fill_entry),
    .fill_data       (slice_fill_data),
    .read_valid      (read_valid[4]),
    .read_set        (read_set[4*SET_BITS +: SET_BITS]),
    .read_way        (read_way[4*WAY_BITS +: WAY_BITS]),
    .read_tag        (read_tag[4*READ_TAG_BITS +: READ_TAG_BITS]),
    .read_data_valid (read_data_valid[4]),
    .read_data       (read_data[4*POS_BITS +: POS_BITS]),
    .read_data_tag   (read_data_tag[4*READ_TAG_BITS +: READ_TAG_BITS]),
    .evt_hit         (evt_hit[4]),
    .evt_miss        (evt_miss[4]),
    .evt_stall       (evt_stall[4]),
    .evt_fill_drop   (evt_fill_drop[4])
  );

  vrc_slice u_slice5 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[5]),
    .slice_id        (3'd5),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .lookup_valid    (lookup_valid[17:15]),
    .lookup_seq      (lookup_seq),
    .lookup_rem      (lookup_rem),
    .lookup_set      (lookup_set),
    .lookup_pop      (lookup_pop[5]),
    .head_seq        (slice_head_seq),
    .retire_pulse    (retire_pulse),
    .inval_start     (inval_start),
    .slice_ready     (slice_ready[5]),
    .slice_idle      (slice_idle[5]),
    .result_valid    (result_valid[5]),
    .result_slot     (result_slot[5*SLOT_BITS +: SLOT_BITS]),
    .result_lane     (result_lane[5*2 +: 2]),
    .result_way      (result_way[5*WAY_BITS +: WAY_BITS]),
    .result_ready    (result_ready[5]),
    .result_entry    (result_entry[5*ENTRY_BITS +: ENTRY_BITS]),
    .bcast_valid     (bcast_valid[5]),
    .bcast_entry     (bcast_entry[5*ENTRY_BITS +: ENTRY_BITS]),
    .miss_valid      (miss_valid[5]),
    .miss_ready      (miss_ready[5]),
    .miss_index      (miss_index[5*INDEX_BITS +: INDEX_BITS]),
    .miss_entry      (miss_entry[5*ENTRY_BITS +: ENTRY_BITS]),
    .fill_valid      (slice_fill_valid[5]),
    .fill_entry      (slice_fill_entry),
    .fill_data       (slice_fill_data),
    .read_valid      (read_valid[5]),
    .read_set        (read_set[5*SET_BITS +: SET_BITS]),
    .read_way        (read_way[5*WAY_BITS +: WAY_BITS]),
    .read_tag        (read_tag[5*READ_TAG_BITS +: READ_TAG_BITS]),
    .read_data_valid (read_data_valid[5]),
    .read_data       (read_data[5*POS_BITS +: POS_BITS]),
    .read_data_tag   (read_data_tag[5*READ_TAG_BITS +: READ_TAG_BITS]),
    .evt_hit         (evt_hit[5]),
    .evt_miss        (evt_miss[5]),
    .evt_stall       (evt_stall[5]),
    .evt_fill_drop   (evt_fill_drop[5])
  );

  vrc_slice u_slice6 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[6]),
    .slice_id        (3'd6),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24]),
    .lookup_valid    (lookup_valid[20:18]),
    .lookup_seq      (lookup_seq),
    .lookup_rem      (lookup_rem),
    .lookup_set      (lookup_set),
    .lookup_pop      (lookup_pop[6]),
    .head_seq        (slice_head_seq),
    .retire_pulse    (retire_pulse),
    .inval_start     (inval_start),
    .slice_ready     (slice_ready[6]),
    .slice_idle      (slice_idle[6]),
    .result_valid    (result_valid[6]),
    .result_slot     (result_slot[6*SLOT_BITS +: SLOT_BITS]),
    .result_lane     (result_lane[6*2 +: 2]),
    .result_way      (result_way[6*WAY_BITS +: WAY_BITS]),
    .result_ready    (result_ready[6]),
    .result_entry    (result_entry[6*ENTRY_BITS +: ENTRY_BITS]),
    .bcast_valid     (bcast_valid[6]),
    .bcast_entry     (bcast_entry[6*ENTRY_BITS +: ENTRY_BITS]),
    .miss_valid      (miss_valid[6]),
    .miss_ready      (miss_ready[6]),
    .miss_index      (miss_index[6*INDEX_BITS +: INDEX_BITS]),
    .miss_entry      (miss_entry[6*ENTRY_BITS +: ENTRY_BITS]),
    .fill_valid      (slice_fill_valid[6]),
    .fill_entry      (slice_fill_entry),
    .fill_data       (slice_fill_data),
    .read_valid      (read_valid[6]),
    .read_set        (read_set[6*SET_BITS +: SET_BITS]),
    .read_way        (read_way[6*WAY_BITS +: WAY_BITS]),
    .read_tag        (read_tag[6*READ_TAG_BITS +: READ_TAG_BITS]),
    .read_data_valid (read_data_valid[6]),
    .read_data       (read_data[6*POS_BITS +: POS_BITS]),
    .read_data_tag   (read_data_tag[6*READ_TAG_BITS +: READ_TAG_BITS]),
    .evt_hit         (evt_hit[6]),
    .evt_miss        (evt_miss[6]),
    .evt_stall       (evt_stall[6]),
    .evt_fill_drop   (evt_fill_drop[6])
  );

  vrc_slice u_slice7 (
    .core_clk        (core_clk),
    .core_rst_n      (slice_reset_n[7]),
    .slice_id        (3'd7),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28]),
    .lookup_valid    (lookup_valid[23:21]),
    .lookup_seq      (lookup_seq),
    .lookup_rem      (lookup_rem),
    .lookup_set      (lookup_set),
    .lookup_pop      (lookup_pop[7]),
    .head_seq        (slice_head_seq),
    .retire_pulse    (retire_pulse),
    .inval_start     (inval_start),
    .slice_ready     (slice_ready[7]),
    .slice_idle      (slice_idle[7]),
    .result_valid    (result_valid[7]),
    .result_slot     (result_slot[7*SLOT_BITS +: SLOT_BITS]),
    .result_lane     (result_lane[7*2 +: 2]),
    .result_way      (result_way[7*WAY_BITS +: WAY_BITS]),
    .result_ready    (result_ready[7]),
    .result_entry    (result_entry[7*ENTRY_BITS +: ENTRY_BITS]),
    .bcast_valid     (bcast_valid[7]),
    .bcast_entry     (bcast_entry[7*ENTRY_BITS +: ENTRY_BITS]),
    .miss_valid      (miss_valid[7]),
    .miss_ready      (miss_ready[7]),
    .miss_index      (miss_index[7*INDEX_BITS +: INDEX_BITS]),
    .miss_entry      (miss_entry[7*ENTRY_BITS +: ENTRY_BITS]),
    .fill_valid      (slice_fill_valid[7]),
    .fill_entry      (slice_fill_entry),
    .fill_data       (slice_fill_data),
    .read_valid      (read_valid[7]),
    .read_set        (read_set[7*SET_BITS +: SET_BITS]),
    .read_way        (read_way[7*WAY_BITS +: WAY_BITS]),
    .read_tag        (read_tag[7*READ_TAG_BITS +: READ_TAG_BITS]),
    .read_data_valid (read_data_valid[7]),
    .read_data       (read_data[7*POS_BITS +: POS_BITS]),
    .read_data_tag   (read_data_tag[7*READ_TAG_BITS +: READ_TAG_BITS]),
    .evt_hit         (evt_hit[7]),
    .evt_miss        (evt_miss[7]),
    .evt_stall       (evt_stall[7]),
    .evt_fill_drop   (evt_fill_drop[7])
  );

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

endmodule
