// Retire scheduler: position reads for complete triangles, in order
//
// Triangles are loaded in sequence order once they are complete and the output
// buffer has a free slot for them. A loaded triangle whose reads could not all
// issue waits in a window of three, and each clock the window and the next
// triangle compete for the slices, oldest first, at most one read per slice.
// A read travels back on the lane of its vertex, and a fourth, spare lane takes
// one read whose vertex lane is already taken in that clock. The read tag is
// the buffer slot times three plus the vertex, which fits ten slots in five bits.
module retire_scheduler
  import vrc_pkg::*;
#(
  parameter int BUFFER_SLOTS = 10,
  localparam int BUFFER_BITS = $clog2(BUFFER_SLOTS)
) (
  input  logic                          clk,
  input  logic                          reset_n,

  // queue
  input  logic [SEQ_BITS-1:0]           tail_seq,
  output logic [SLOT_BITS-1:0]          queue_slot,
  input  logic                          queue_complete,
  input  logic [LANES*SLICE_BITS-1:0]   queue_slice,
  input  logic [LANES*SET_BITS-1:0]     queue_set,
  input  logic [LANES*WAY_BITS-1:0]     queue_way,
  input  logic [BATCH_BITS-1:0]         queue_batch,

  // output buffer
  input  logic                          buffer_freed,
  output logic                          load_valid,
  output logic [BUFFER_BITS-1:0]        load_slot,
  output logic [BATCH_BITS-1:0]         load_batch,

  // read requests, one per slice
  output logic [SLICES-1:0]             read_valid,
  output logic [SLICES*SET_BITS-1:0]    read_set,
  output logic [SLICES*WAY_BITS-1:0]    read_way,
  output logic [SLICES*READ_TAG_BITS-1:0] read_tag,
  output logic [SLICES-1:0]             read_spare
);

  localparam int WINDOW = 3;
  localparam int CANDIDATES = (WINDOW + 1) * LANES;

  logic reset;

  assign reset = !reset_n;

  // Window of loaded triangles, oldest in position 0

  logic [WINDOW-1:0]                                  window_valid;
  logic [WINDOW-1:0][LANES-1:0]                       window_pending;
  logic [WINDOW-1:0][LANES-1:0][SLICE_BITS-1:0]       window_slice;
  logic [WINDOW-1:0][LANES-1:0][SET_BITS-1:0]         window_set;
  logic [WINDOW-1:0][LANES-1:0][WAY_BITS-1:0]         window_way;
  logic [WINDOW-1:0][BUFFER_BITS-1:0]                 window_slot;

  // Next triangle in order

  logic [SEQ_BITS-1:0]      load_seq;
  logic [BUFFER_BITS:0]     free_slots;
  logic [BUFFER_BITS-1:0]   alloc_slot;
  logic                     fresh;

  assign queue_slot = load_seq[SLOT_BITS-1:0];
  // A slot freed on the last edge can be taken at once
  assign fresh = !window_valid[WINDOW-1] && load_seq != tail_seq && queue_complete
              && (free_slots != '0 || buffer_freed);

  // Candidates: the window positions, then the next triangle

  logic [WINDOW:0][LANES-1:0][SLICE_BITS-1:0]  all_slice;
  logic [WINDOW:0][LANES-1:0][SET_BITS-1:0]    all_set;
  logic [WINDOW:0][LANES-1:0][WAY_BITS-1:0]    all_way;
  logic [WINDOW:0][BUFFER_BITS-1:0]            all_slot;
  logic [CANDIDATES-1:0]                       pending;
  logic [CANDIDATES-1:0][SLICE_BITS-1:0]       candidate_slice;

  always_comb begin
    all_slice = {queue_slice, window_slice};
    all_set = {queue_set, window_set};
    all_way = {queue_way, window_way};
    all_slot = {alloc_slot, window_slot};
    for (int triangle = 0; triangle <= WINDOW; triangle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int candidate;
        candidate = triangle * LANES + lane;
        if (triangle < WINDOW)
          pending[candidate] = window_valid[triangle] && window_pending[triangle][lane];
        else
          pending[candidate] = fresh;
        candidate_slice[candidate] = all_slice[triangle][lane];
      end
    end
  end

  // Arbitration

  // The oldest request for each slice wins it. Each vertex lane then takes its
  // oldest winner, and the spare lane the oldest winner left over.
  logic [CANDIDATES-1:0] slice_winner;
  logic [CANDIDATES-1:0] lane_winner;
  logic [CANDIDATES-1:0] spare_winner;
  logic [CANDIDATES-1:0] grant;

  always_comb begin
    logic spare_taken;
    spare_taken = 1'b0;
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      slice_winner[candidate] = pending[candidate];
      for (int older = 0; older < candidate; older++)
        if (pending[older] && candidate_slice[older] == candidate_slice[candidate])
          slice_winner[candidate] = 1'b0;
    end
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      lane_winner[candidate] = slice_winner[candidate];
      for (int older = candidate % LANES; older < candidate; older += LANES)
        if (slice_winner[older])
          lane_winner[candidate] = 1'b0;
      spare_winner[candidate] = slice_winner[candidate] && !lane_winner[candidate] && !spare_taken;
      spare_taken = spare_taken || (slice_winner[candidate] && !lane_winner[candidate]);
    end
    grant = lane_winner | spare_winner;
  end

  // Read request register

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic                     valid;
      logic                     spare;
      logic [SET_BITS-1:0]      set;
      logic [WAY_BITS-1:0]      way;
      logic [READ_TAG_BITS-1:0] tag;
      valid = 1'b0;
      spare = 1'b0;
      set = '0;
      way = '0;
      tag = '0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        if (grant[candidate] && candidate_slice[candidate] == SLICE_BITS'(slice)) begin
          valid = 1'b1;
          spare = spare | spare_winner[candidate];
          set = set | all_set[candidate / LANES][candidate % LANES];
          way = way | all_way[candidate / LANES][candidate % LANES];
          tag = tag | READ_TAG_BITS'(int'(all_slot[candidate / LANES]) * LANES + candidate % LANES);
        end
      end
      read_set[slice*SET_BITS +: SET_BITS] <= set;
      read_way[slice*WAY_BITS +: WAY_BITS] <= way;
      read_tag[slice*READ_TAG_BITS +: READ_TAG_BITS] <= tag;
      if (reset) begin
        read_valid[slice] <= 1'b0;
        read_spare[slice] <= 1'b0;
      end else begin
        read_valid[slice] <= valid;
        read_spare[slice] <= spare;
      end
    end
  end

  // Window update

  logic [WINDOW:0][LANES-1:0] remaining;
  logic [WINDOW:0]            alive;

  always_comb begin
    for (int triangle = 0; triangle <= WINDOW; triangle++) begin
      for (int lane = 0; lane < LANES; lane++)
        remaining[triangle][lane] = pending[triangle*LANES + lane] && !grant[triangle*LANES + lane];
      alive[triangle] = |remaining[triangle];
    end
  end

  // At most three triangles stay alive, because the next one is loaded only into a free position
  logic [WINDOW-1:0]                              next_valid;
  logic [WINDOW-1:0][LANES-1:0]                   next_pending;
  logic [WINDOW-1:0][LANES-1:0][SLICE_BITS-1:0]   next_slice;
  logic [WINDOW-1:0][LANES-1:0][SET_BITS-1:0]     next_set;
  logic [WINDOW-1:0][LANES-1:0][WAY_BITS-1:0]     next_way;
  logic [WINDOW-1:0][BUFFER_BITS-1:0]             next_window_slot;

  always_comb begin
    next_valid = '0;
    next_pending = window_pending;
    next_slice = window_slice;
    next_set = window_set;
    next_way = window_way;
    next_window_slot = window_slot;
    for (int position = 0; position < WINDOW; position++) begin
      for (int triangle = position; triangle <= WINDOW; triangle++) begin
        int older_alive;
        older_alive = 0;
        for (int older = 0; older < triangle; older++)
          older_alive += int'(alive[older]);
        if (alive[triangle] && older_alive == position) begin
          next_valid[position] = 1'b1;
          next_pending[position] = remaining[triangle];
          next_slice[position] = all_slice[triangle];
          next_set[position] = all_set[triangle];
          next_way[position] = all_way[triangle];
          next_window_slot[position] = all_slot[triangle];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    window_pending <= next_pending;
    window_slice   <= next_slice;
    window_set     <= next_set;
    window_way     <= next_way;
    window_slot    <= next_window_slot;
    if (reset)
      window_valid <= '0;
    else
      window_valid <= next_valid;
  end

  // Buffer slots and load pointer

  always_ff @(posedge clk) begin
    if (reset) begin
      load_seq   <= '0;
      alloc_slot  <= '0;
      free_slots <= (BUFFER_BITS+1)'(BUFFER_SLOTS);
      load_valid <= 1'b0;
      load_slot  <= '0;
      load_batch <= '0;
    end else begin
      load_seq   <= load_seq + SEQ_BITS'(fresh);
      if (fresh)
        alloc_slot <= alloc_slot == BUFFER_BITS'(BUFFER_SLOTS - 1) ? '0 : alloc_slot + 1'b1;
      free_slots <= free_slots - (BUFFER_BITS+1)'(fresh) + (BUFFER_BITS+1)'(buffer_freed);
      load_valid <= fresh;
      load_slot  <= alloc_slot;
      load_batch <= queue_batch;
    end
  end

endmodule
