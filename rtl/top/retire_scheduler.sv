// Retire scheduler: position reads for complete triangles, in order
//
// Triangles are loaded in sequence order once they are complete and the output
// buffer has a slot for them. Each clock the next triangle and up to three
// loaded ones with reads left over compete for the slices, oldest first, one
// read per slice. A read returns on the lane of its vertex, or on a fourth,
// spare lane when that lane is already taken. The read tag is the buffer slot
// times three plus the vertex, which fits ten slots in five bits.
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

  // Window of loaded triangles

  // A triangle keeps its position until its last read, so the window never
  // shifts. older[p][q] says that position p was loaded before position q.
  // The slices are also kept one-hot, to take the read request selects off
  // the binary copy that the arbitration compares.
  logic [WINDOW-1:0][WINDOW-1:0]                      older;
  logic [WINDOW-1:0]                                  window_valid;
  logic [WINDOW-1:0][LANES-1:0]                       window_pending;
  logic [WINDOW-1:0][LANES-1:0][SLICE_BITS-1:0]       window_slice;
  logic [WINDOW-1:0][LANES-1:0][SLICES-1:0]           window_select;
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
  assign fresh = !(&window_valid) && load_seq != tail_seq && queue_complete
              && (free_slots != '0 || buffer_freed);

  // Candidates: the window positions, then the next triangle

  logic [WINDOW:0][LANES-1:0][SLICE_BITS-1:0]  all_slice;
  logic [WINDOW:0][LANES-1:0][SLICES-1:0]      all_select;
  logic [LANES-1:0][SLICES-1:0]                queue_select;
  logic [WINDOW:0][LANES-1:0][SET_BITS-1:0]    all_set;
  logic [WINDOW:0][LANES-1:0][WAY_BITS-1:0]    all_way;
  logic [WINDOW:0][BUFFER_BITS-1:0]            all_slot;
  logic [CANDIDATES-1:0]                       pending;
  logic [CANDIDATES-1:0][SLICE_BITS-1:0]       candidate_slice;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      for (int slice = 0; slice < SLICES; slice++)
        queue_select[lane][slice] = queue_slice[lane*SLICE_BITS +: SLICE_BITS] == SLICE_BITS'(slice);
    all_slice = {queue_slice, window_slice};
    all_select = {queue_select, window_select};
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

  // earlier[j][i]: candidate j comes before candidate i. Within a triangle the
  // lower vertex comes first, and the next triangle comes after the window.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] earlier;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        int triangle_i;
        int triangle_j;
        triangle_i = i / LANES;
        triangle_j = j / LANES;
        if (triangle_i == triangle_j)
          earlier[j][i] = j < i;
        else if (triangle_i == WINDOW)
          earlier[j][i] = 1'b1;
        else if (triangle_j == WINDOW)
          earlier[j][i] = 1'b0;
        else
          earlier[j][i] = older[triangle_j][triangle_i];
      end
    end
  end

  // The earliest request for each slice wins it. Each vertex lane then takes
  // its earliest winner, and the spare lane the earliest winner left over.
  logic [CANDIDATES-1:0] slice_winner;
  logic [CANDIDATES-1:0] lane_winner;
  logic [CANDIDATES-1:0] left_over;
  logic [CANDIDATES-1:0] spare_winner;
  logic [CANDIDATES-1:0] grant;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      slice_winner[i] = pending[i];
      for (int j = 0; j < CANDIDATES; j++)
        if (j != i && earlier[j][i] && pending[j] && candidate_slice[j] == candidate_slice[i])
          slice_winner[i] = 1'b0;
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      lane_winner[i] = slice_winner[i];
      for (int j = i % LANES; j < CANDIDATES; j += LANES)
        if (j != i && earlier[j][i] && slice_winner[j])
          lane_winner[i] = 1'b0;
      left_over[i] = slice_winner[i] && !lane_winner[i];
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      spare_winner[i] = left_over[i];
      for (int j = 0; j < CANDIDATES; j++)
        if (j != i && earlier[j][i] && left_over[j])
          spare_winner[i] = 1'b0;
    end
    grant = lane_winner | spare_winner;
  end

  // Read request register

  // A slice has at most one winner, so set, way and tag need no lane choice.
  // A window triangle that wants the slice always wins it over the next
  // triangle, and there the lowest lane wins. The data therefore never waits
  // for fresh or for the lane choice, and it matters only with read_valid.
  logic [SLICES-1:0]                    window_wants;
  logic [SLICES-1:0][SET_BITS-1:0]      window_set_out;
  logic [SLICES-1:0][WAY_BITS-1:0]      window_way_out;
  logic [SLICES-1:0][READ_TAG_BITS-1:0] window_tag_out;
  logic [SLICES-1:0][SET_BITS-1:0]      next_set_out;
  logic [SLICES-1:0][WAY_BITS-1:0]      next_way_out;
  logic [SLICES-1:0][READ_TAG_BITS-1:0] next_tag_out;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      window_wants[slice] = 1'b0;
      window_set_out[slice] = '0;
      window_way_out[slice] = '0;
      window_tag_out[slice] = '0;
      for (int candidate = 0; candidate < WINDOW * LANES; candidate++) begin
        if (pending[candidate] && all_select[candidate / LANES][candidate % LANES][slice])
          window_wants[slice] = 1'b1;
        if (slice_winner[candidate] && all_select[candidate / LANES][candidate % LANES][slice]) begin
          window_set_out[slice] = window_set_out[slice] | all_set[candidate / LANES][candidate % LANES];
          window_way_out[slice] = window_way_out[slice] | all_way[candidate / LANES][candidate % LANES];
          window_tag_out[slice] = window_tag_out[slice]
                                | READ_TAG_BITS'(int'(all_slot[candidate / LANES]) * LANES + candidate % LANES);
        end
      end
      next_set_out[slice] = '0;
      next_way_out[slice] = '0;
      next_tag_out[slice] = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (queue_select[lane][slice]) begin
          next_set_out[slice] = all_set[WINDOW][lane];
          next_way_out[slice] = all_way[WINDOW][lane];
          next_tag_out[slice] = READ_TAG_BITS'(int'(alloc_slot) * LANES + lane);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic valid;
      logic spare;
      valid = 1'b0;
      spare = 1'b0;
      for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
        if (grant[candidate] && all_select[candidate / LANES][candidate % LANES][slice]) begin
          valid = 1'b1;
          spare = spare | spare_winner[candidate];
        end
      end
      read_set[slice*SET_BITS +: SET_BITS] <= window_wants[slice] ? window_set_out[slice] : next_set_out[slice];
      read_way[slice*WAY_BITS +: WAY_BITS] <= window_wants[slice] ? window_way_out[slice] : next_way_out[slice];
      read_tag[slice*READ_TAG_BITS +: READ_TAG_BITS] <= window_wants[slice] ? window_tag_out[slice]
                                                                            : next_tag_out[slice];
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

  // The next triangle takes the lowest free position if a read is left over
  logic [WINDOW-1:0] free_position;

  always_comb begin
    free_position = '0;
    for (int position = WINDOW - 1; position >= 0; position--)
      if (!window_valid[position]) begin
        free_position = '0;
        free_position[position] = 1'b1;
      end
  end

  // A free position takes the next triangle's fields even when nothing of it
  // is left, which keeps the grant off these enables. The position only
  // becomes valid when a read is left over, and a free position has nothing
  // pending, so the pending bits come out the same either way.
  always_ff @(posedge clk) begin
    for (int position = 0; position < WINDOW; position++) begin
      if (free_position[position]) begin
        window_pending[position] <= remaining[WINDOW];
        window_slice[position]   <= all_slice[WINDOW];
        window_select[position]  <= all_select[WINDOW];
        window_set[position]     <= all_set[WINDOW];
        window_way[position]     <= all_way[WINDOW];
        window_slot[position]    <= all_slot[WINDOW];
        for (int other = 0; other < WINDOW; other++) begin
          older[other][position] <= other != position;
          older[position][other] <= 1'b0;
        end
      end else begin
        window_pending[position] <= remaining[position];
      end
    end
    if (reset) begin
      window_valid <= '0;
    end else begin
      for (int position = 0; position < WINDOW; position++)
        window_valid[position] <= alive[position] || (free_position[position] && alive[WINDOW]);
    end
  end

  // Buffer slots and load pointer

  always_ff @(posedge clk) begin
    if (reset) begin
      load_seq   <= '0;
      alloc_slot <= '0;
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
