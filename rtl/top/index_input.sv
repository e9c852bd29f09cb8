// Index input: west input register, hash, queue allocation and the lookup bus
//
// A beat is taken into the main register, or into the skid register when the
// main one is still held, so idx_ready can come straight from a flop. The main
// beat leaves when the queue has a free entry and every slice it needs has a
// request FIFO credit, which allocates its sequence number and loads the lookup
// bus register. A draw start is held in the main register until the block has
// drained, the slices have invalidated their tags and report ready again.
module index_input
  import vrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          port_reset_n,
  input  logic                          scan_en,
  input  logic                          core_ready,

  // index fetch
  input  logic                          idx_valid,
  output logic                          idx_ready,
  input  logic [LANES*INDEX_BITS-1:0]   idx_data,
  input  logic [BATCH_BITS-1:0]         idx_batch,
  input  logic                          idx_draw_start,

  // queue state
  input  logic [SEQ_BITS-1:0]           head_seq,
  output logic [SEQ_BITS-1:0]           tail_seq,
  output logic [SLOT_BITS:0]            occupancy,

  // slice state
  input  logic [SLICES-1:0]             lookup_pop,
  input  logic [SLICES-1:0]             slice_idle,
  input  logic [SLICES-1:0]             slice_ready,

  // lookup bus, shared by all slices
  output logic [SLICES*LANES-1:0]       lookup_valid,
  output logic [SEQ_BITS-1:0]           lookup_seq,
  output logic [LANES*REM_BITS-1:0]     lookup_rem,
  output logic [LANES*SET_BITS-1:0]     lookup_set,
  output logic                          inval_start,

  // queue allocation, registered with the lookup bus
  output logic                          alloc_valid,
  output logic [LANES*SLICE_BITS-1:0]   alloc_slice,
  output logic [BATCH_BITS-1:0]         alloc_batch,

  // counter events
  output logic                          draw_event
);

  localparam int BEAT_BITS = LANES*INDEX_BITS + BATCH_BITS + 1;
  localparam int DRAW_BIT = BEAT_BITS - 1;
  localparam int FIFO_DEPTH = 8;
  localparam int CREDIT_BITS = 4;
  localparam int SETTLE_CYCLES = 6;

  logic reset;

  assign reset = !reset_n;

  // Input and skid registers

  logic                  main_valid;
  logic                  skid_valid;
  logic [BEAT_BITS-1:0]  main_beat;
  logic [BEAT_BITS-1:0]  skid_beat;
  logic [BEAT_BITS-1:0]  input_beat;
  logic                  take;
  logic                  fire;
  logic                  main_free;
  logic                  main_load;
  logic                  skid_load;
  logic                  main_valid_next;
  logic                  skid_valid_next;
  logic                  main_draw_next;
  logic                  main_clk;
  logic                  skid_clk;

  assign input_beat = {idx_draw_start, idx_batch, idx_data};
  assign take = idx_valid && idx_ready;

  // idx_ready is low whenever the skid register is full, so a take never finds both full
  assign main_free = !main_valid || fire;
  assign main_load = main_free && (skid_valid || take);
  assign skid_load = take && !main_free;
  assign main_valid_next = main_free ? (skid_valid || take) : main_valid;
  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || take);
  assign main_draw_next = main_free ? (skid_valid ? skid_beat[DRAW_BIT] : input_beat[DRAW_BIT])
                                    : main_beat[DRAW_BIT];

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || reset),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_beat <= skid_valid ? skid_beat : input_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= input_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // The port copy of the reset closes the port an edge before the registers
  // behind it are reset, so no beat is taken on a reset edge
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      idx_ready <= 1'b0;
    else
      idx_ready <= core_ready && !skid_valid_next && !(main_valid_next && main_draw_next);
  end

  // Hash

  logic [LANES-1:0][SLICE_BITS-1:0] lane_slice;
  logic [LANES-1:0][SET_BITS-1:0]   lane_set;
  logic [LANES-1:0][REM_BITS-1:0]   lane_rem;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [INDEX_BITS-1:0] index;
      logic [8:0]            hash;
      index = main_beat[lane*INDEX_BITS +: INDEX_BITS];
      hash = index_hash(index);
      lane_slice[lane] = hash[SLICE_BITS-1:0];
      lane_set[lane] = hash[8:SLICE_BITS];
      lane_rem[lane] = index[INDEX_BITS-1:9];
    end
  end

  // Request FIFO credits

  logic [SLICES-1:0]                  pop_seen;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0][1:0]             need;
  logic [SLICES-1:0]                  room;
  logic [SLICES*LANES-1:0]            lane_hits_slice;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      need[slice] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hits_slice[slice*LANES + lane] = lane_slice[lane] == SLICE_BITS'(slice);
        need[slice] = need[slice] + 2'(lane_hits_slice[slice*LANES + lane]);
      end
      room[slice] = credit[slice] >= CREDIT_BITS'(need[slice]);
    end
  end

  // The pop is registered here so the wire from the far slices has a whole cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      pop_seen <= '0;
      credit   <= {SLICES{CREDIT_BITS'(FIFO_DEPTH)}};
    end else begin
      pop_seen <= lookup_pop;
      // Both sums are formed before fire is known, which only picks one
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [CREDIT_BITS-1:0] kept;
        logic [CREDIT_BITS-1:0] spent;
        kept = credit[slice] + CREDIT_BITS'(pop_seen[slice]);
        spent = kept - CREDIT_BITS'(need[slice]);
        credit[slice] <= fire ? spent : kept;
      end
    end
  end

  // Queue occupancy

  logic queue_room;
  logic queue_empty;

  assign occupancy = (SLOT_BITS+1)'(tail_seq - head_seq);
  assign queue_room = occupancy < (SLOT_BITS+1)'(QUEUE_DEPTH);
  assign queue_empty = occupancy == '0;

  // Draw start

  typedef enum logic [2:0] {
    DRAW_IDLE,
    DRAW_DRAIN,
    DRAW_SETTLE,
    DRAW_WAIT,
    DRAW_GO
  } draw_state_t;

  draw_state_t       draw_state;
  logic [2:0]        settle_count;
  logic              slices_idle;
  logic              slices_ready;
  logic              draw_clear;

  // The draw beat may leave only once the invalidation has finished
  assign draw_clear = !main_beat[DRAW_BIT] || draw_state == DRAW_GO;

  always_ff @(posedge clk) begin
    if (reset) begin
      slices_idle  <= 1'b0;
      slices_ready <= 1'b0;
      draw_state   <= DRAW_IDLE;
      settle_count <= '0;
      inval_start  <= 1'b0;
    end else begin
      slices_idle  <= &slice_idle;
      slices_ready <= &slice_ready;
      inval_start  <= 1'b0;
      case (draw_state)
        DRAW_IDLE:
          if (main_valid && main_beat[DRAW_BIT])
            draw_state <= DRAW_DRAIN;
        DRAW_DRAIN:
          if (queue_empty && slices_idle) begin
            inval_start  <= 1'b1;
            settle_count <= '0;
            draw_state   <= DRAW_SETTLE;
          end
        // slice_ready still shows its old value for a few edges after inval_start
        DRAW_SETTLE: begin
          settle_count <= settle_count + 3'd1;
          if (settle_count == 3'(SETTLE_CYCLES - 1))
            draw_state <= DRAW_WAIT;
        end
        DRAW_WAIT:
          if (slices_ready)
            draw_state <= DRAW_GO;
        default:
          if (fire)
            draw_state <= DRAW_IDLE;
      endcase
    end
  end

  // Allocation and lookup bus register

  logic lookup_clk;

  assign fire = main_valid && draw_clear && queue_room && (&room);

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (fire || reset),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_seq  <= tail_seq;
    lookup_rem  <= lane_rem;
    lookup_set  <= lane_set;
    alloc_slice <= lane_slice;
    alloc_batch <= main_beat[LANES*INDEX_BITS +: BATCH_BITS];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_seq     <= '0;
      lookup_valid <= '0;
      alloc_valid  <= 1'b0;
      draw_event   <= 1'b0;
    end else begin
      tail_seq     <= tail_seq + SEQ_BITS'(fire);
      lookup_valid <= fire ? lane_hits_slice : '0;
      alloc_valid  <= fire;
      draw_event   <= fire && main_beat[DRAW_BIT];
    end
  end

endmodule
