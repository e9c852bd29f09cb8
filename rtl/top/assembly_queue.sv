// Assembly queue: 32 triangles of three vertex slots, in sequence order
//
// A triangle's entry is its sequence number modulo 32. Each vertex slot takes
// its lookup result from the slice that the hash named, then watches that
// slice's fill broadcast for the miss entry it waits on. A result is compared
// with its slice's broadcast before it is written, because the two can arrive
// on the same edge. The head only moves when its primitive has left the block.
module assembly_queue
  import vrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // allocation
  input  logic                          alloc_valid,
  input  logic [SLOT_BITS-1:0]          alloc_slot,
  input  logic [LANES*SLICE_BITS-1:0]   alloc_slice,
  input  logic [LANES*SET_BITS-1:0]     alloc_set,
  input  logic [BATCH_BITS-1:0]         alloc_batch,

  // slice results and broadcasts
  input  logic [SLICES-1:0]             result_valid,
  input  logic [SLICES*SLOT_BITS-1:0]   result_slot,
  input  logic [SLICES*2-1:0]           result_lane,
  input  logic [SLICES*WAY_BITS-1:0]    result_way,
  input  logic [SLICES-1:0]             result_ready,
  input  logic [SLICES*ENTRY_BITS-1:0]  result_entry,
  input  logic [SLICES-1:0]             bcast_valid,
  input  logic [SLICES*ENTRY_BITS-1:0]  bcast_entry,

  // head
  input  logic                          leave,
  output logic [SEQ_BITS-1:0]           head_seq,
  output logic [SEQ_BITS-1:0]           slice_head_seq,
  output logic                          retire_pulse,

  // read port for the retire scheduler
  input  logic [SLOT_BITS-1:0]          read_slot,
  output logic                          read_complete,
  output logic [LANES*SLICE_BITS-1:0]   read_slice,
  output logic [LANES*SET_BITS-1:0]     read_set,
  output logic [LANES*WAY_BITS-1:0]     read_way,
  output logic [BATCH_BITS-1:0]         read_batch
);

  localparam int SLOTS = QUEUE_DEPTH * LANES;

  logic reset;

  assign reset = !reset_n;

  // Per-slice result decode and same-edge broadcast match

  logic [SLICES-1:0][SLOTS-1:0]       result_hit;
  logic [SLICES-1:0]                  result_filled;
  logic [SLICES-1:0][WAY_BITS-1:0]    slice_way;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  slice_entry;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  slice_bcast;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_way[slice] = result_way[slice*WAY_BITS +: WAY_BITS];
      slice_entry[slice] = result_entry[slice*ENTRY_BITS +: ENTRY_BITS];
      slice_bcast[slice] = bcast_entry[slice*ENTRY_BITS +: ENTRY_BITS];
      result_filled[slice] = result_ready[slice]
                          || (bcast_valid[slice] && slice_bcast[slice] == slice_entry[slice]);
      for (int slot = 0; slot < SLOTS; slot++)
        result_hit[slice][slot] = result_valid[slice]
                               && result_slot[slice*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(slot / LANES)
                               && result_lane[slice*2 +: 2] == 2'(slot % LANES);
    end
  end

  // Fields written at allocation

  logic [QUEUE_DEPTH-1:0][LANES-1:0][SLICES-1:0]     slot_slice;
  logic [QUEUE_DEPTH-1:0][LANES-1:0][SLICE_BITS-1:0] read_port_slice;
  logic [LANES-1:0][SLICES-1:0]                      alloc_select;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      for (int slice = 0; slice < SLICES; slice++)
        alloc_select[lane][slice] = alloc_slice[lane*SLICE_BITS +: SLICE_BITS] == SLICE_BITS'(slice);
  end
  logic [QUEUE_DEPTH-1:0][LANES-1:0][SET_BITS-1:0]   slot_set;
  logic [QUEUE_DEPTH-1:0][BATCH_BITS-1:0]            entry_batch;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                          entry_clk;
    logic [LANES*SLICES-1:0]       slice;
    logic [LANES*SLICE_BITS-1:0]   slice_for_read;
    logic [LANES*SET_BITS-1:0]     set;
    logic [BATCH_BITS-1:0]         batch;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((alloc_valid && alloc_slot == SLOT_BITS'(entry)) || reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // The slot selects below take the slice one-hot, to keep their load off the
    // broadcast path, and the read port takes its own binary copy
    always_ff @(posedge entry_clk) begin
      slice           <= alloc_select;
      slice_for_read <= alloc_slice;
      set             <= alloc_set;
      batch           <= alloc_batch;
    end

    assign slot_slice[entry]  = slice;
    assign read_port_slice[entry] = slice_for_read;
    assign slot_set[entry]    = set;
    assign entry_batch[entry] = batch;
  end

  // Vertex slots

  logic [SLOTS-1:0]                   slot_seen;
  logic [SLOTS-1:0]                   slot_ready;
  logic [SLOTS-1:0][WAY_BITS-1:0]     slot_way;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]   slot_entry;
  logic [SLOTS-1:0]                   slot_write;
  logic [SLOTS-1:0]                   write_filled;
  logic [SLOTS-1:0][WAY_BITS-1:0]     write_way;
  logic [SLOTS-1:0][ENTRY_BITS-1:0]   write_entry;
  logic [SLOTS-1:0]                   slot_fill;
  logic [SLOTS-1:0]                   slot_clear;

  // Only the slice that the hash named can send a slot its result, so the
  // result is taken from whichever slice hits the slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [SLICES-1:0]     select;
      logic                  bcast_match;
      logic [ENTRY_BITS-1:0] bcast_of_slice;
      slot_write[slot] = 1'b0;
      write_filled[slot] = 1'b0;
      write_way[slot] = '0;
      write_entry[slot] = '0;
      for (int source = 0; source < SLICES; source++) begin
        if (result_hit[source][slot]) begin
          slot_write[slot] = 1'b1;
          write_filled[slot] = write_filled[slot] | result_filled[source];
          write_way[slot] = write_way[slot] | slice_way[source];
          write_entry[slot] = write_entry[slot] | slice_entry[source];
        end
      end
      select = slot_slice[slot / LANES][slot % LANES];
      bcast_match = 1'b0;
      bcast_of_slice = '0;
      for (int source = 0; source < SLICES; source++) begin
        if (select[source]) begin
          bcast_match = bcast_match | bcast_valid[source];
          bcast_of_slice = bcast_of_slice | slice_bcast[source];
        end
      end
      slot_fill[slot] = bcast_match && bcast_of_slice == slot_entry[slot];
      slot_clear[slot] = leave && head_seq[SLOT_BITS-1:0] == SLOT_BITS'(slot / LANES);
    end
  end

  // A slot is cleared when its triangle leaves, so a free entry never looks complete
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_seen  <= '0;
      slot_ready <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_clear[slot]) begin
          slot_seen[slot]  <= 1'b0;
          slot_ready[slot] <= 1'b0;
        end else if (slot_write[slot]) begin
          slot_seen[slot]  <= 1'b1;
          slot_ready[slot] <= write_filled[slot];
        end else if (slot_seen[slot] && slot_fill[slot]) begin
          slot_ready[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_write[slot]) begin
        slot_way[slot]   <= write_way[slot];
        slot_entry[slot] <= write_entry[slot];
      end
    end
  end

  // Head

  always_ff @(posedge clk) begin
    if (reset) begin
      head_seq       <= '0;
      slice_head_seq <= '0;
      retire_pulse   <= 1'b0;
    end else begin
      head_seq       <= head_seq + SEQ_BITS'(leave);
      slice_head_seq <= head_seq;
      retire_pulse   <= leave;
    end
  end

  // Read port

  always_comb begin
    read_complete = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      int slot;
      slot = int'(read_slot) * LANES + lane;
      read_complete = read_complete && slot_seen[slot] && slot_ready[slot];
      read_way[lane*WAY_BITS +: WAY_BITS] = slot_way[slot];
    end
    read_slice = read_port_slice[read_slot];
    read_set = slot_set[read_slot];
    read_batch = entry_batch[read_slot];
  end

endmodule
