// Lookup pipeline: every lookup, scrub visit and clear visit of the slice takes
// one tag cycle in four stages. The issue stage picks the operation and reads
// its set from the four tag macros, the compare stage compares the eight tags
// and chooses the way in one cycle, the update stage writes the tag word and
// allocates or matches a miss entry, and the outcome stage registers the result.
//
// Victim rule: a miss takes the lowest-numbered invalid way that has no busy
// miss entry; failing that, the lowest-numbered valid way whose age tests old
// and that has no busy miss entry. With no such way, or with no free miss
// entry, the lookup stalls.
//
// Stall rule: a stalled lookup writes nothing and is read again from the
// request FIFO; a younger lookup already issued behind it is dropped and read
// again after it. While a lookup is stalled it is retried only when no retry
// of it is in the compare stage, so at least every other tag cycle is left to
// the scrub, which therefore never falls more than nine visits behind.
//
// Forwarding: the compare stage takes the whole set from the update stage, or
// else from the written stage, when either holds the same set, because a read
// on the edge of a write to its set returns nothing usable. Busy ways are
// looked up in the compare stage. The allocation of the update stage needs no
// forwarding, because the way already carries the allocating lookup's age,
// which tests live, so no miss can take it.
module lookup_pipeline
  import vrc_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,
  input  logic [SEQ_BITS-1:0]       head_seq,

  // request FIFO
  input  logic                      request_valid,
  input  logic [SEQ_BITS-1:0]       request_seq,
  input  logic [1:0]                request_lane,
  input  logic [REM_BITS-1:0]       request_remainder,
  input  logic [SET_BITS-1:0]       request_set,
  output logic                      request_rewind,
  output logic                      request_issue,
  output logic                      request_commit,

  // scrub and clear visits
  input  logic                      scrub_valid,
  input  logic                      scrub_urgent,
  input  logic [SET_BITS-1:0]       scrub_set,
  output logic                      scrub_grant,
  input  logic                      clear_valid,
  input  logic [SET_BITS-1:0]       clear_set,
  output logic                      clear_grant,

  // miss table
  output logic [SET_BITS-1:0]       query_set,
  input  logic [WAYS-1:0]           query_busy_ways,
  input  logic                      free_one,
  input  logic                      free_two,
  output logic                      allocate,
  output logic [SET_BITS-1:0]       update_set,
  output logic [WAY_BITS-1:0]       update_way,
  output logic [REM_BITS-1:0]       update_remainder,
  input  logic [ENTRY_BITS-1:0]     allocate_entry,
  input  logic                      match_found,
  input  logic [ENTRY_BITS-1:0]     match_entry,
  input  logic                      match_filled,
  input  logic [MISS_ENTRIES-1:0]   entry_filled,

  // results
  output logic                      result_valid,
  output logic [SLOT_BITS-1:0]      result_slot,
  output logic [1:0]                result_lane,
  output logic [WAY_BITS-1:0]       result_way,
  output logic                      result_ready,
  output logic [ENTRY_BITS-1:0]     result_entry,
  output logic                      lookup_pop,
  output logic                      evt_hit,
  output logic                      evt_miss,
  output logic                      evt_stall,
  output logic                      lookups_in_flight
);

  typedef enum logic [1:0] {
    OP_NONE   = 2'd0,
    OP_LOOKUP = 2'd1,
    OP_SCRUB  = 2'd2,
    OP_CLEAR  = 2'd3
  } op_t;

  localparam int SELECT_BITS = $clog2(MISS_ENTRIES);

  typedef logic [TAG_WORD_BITS-1:0] word_t;

  // Stage registers
  op_t                 compare_op;
  logic [SET_BITS-1:0] compare_set;
  logic [SEQ_BITS-1:0] compare_seq;
  logic [1:0]          compare_lane;
  logic [REM_BITS-1:0] compare_remainder;
  logic                compare_from_update;
  logic                compare_from_written;

  op_t                 update_op;
  logic [SEQ_BITS-1:0] update_seq;
  logic [1:0]          update_lane;
  word_t               update_view [WAYS];
  logic [WAYS-1:0]     update_mask;
  logic [WAYS-1:0]     update_take_word;
  logic [WAYS-1:0]     update_take_age;
  logic [SEQ_BITS-1:0] update_scrub_age;
  logic                update_hit;
  logic                update_allocate;
  logic                update_stall;
  logic                update_live;

  word_t               written_image [WAYS];

  logic                stall_pending;
  logic                stall_for_way;

  // Issue stage
  op_t                 issue_op;
  logic [SET_BITS-1:0] issue_set;
  logic                lookup_in_compare;
  logic                lookup_allowed;

  // A stalled lookup in the update stage drops the lookup behind it
  assign lookup_in_compare = (compare_op == OP_LOOKUP) & ~update_stall;
  assign lookup_allowed = request_valid & ~(stall_pending & lookup_in_compare);

  always_comb begin
    if (clear_valid) begin
      issue_op = OP_CLEAR;
    end else if (scrub_urgent) begin
      issue_op = OP_SCRUB;
    end else if (lookup_allowed) begin
      issue_op = OP_LOOKUP;
    end else if (scrub_valid) begin
      issue_op = OP_SCRUB;
    end else begin
      issue_op = OP_NONE;
    end
  end

  always_comb begin
    case (issue_op)
      OP_CLEAR: issue_set = clear_set;
      OP_SCRUB: issue_set = scrub_set;
      default:  issue_set = request_set;
    endcase
  end

  assign clear_grant = issue_op == OP_CLEAR;
  assign scrub_grant = issue_op == OP_SCRUB;
  assign request_issue = issue_op == OP_LOOKUP;
  assign request_rewind = update_stall;
  assign request_commit = update_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_op <= OP_NONE;
    end else begin
      compare_op <= issue_op;
    end
  end

  always_ff @(posedge clk) begin
    compare_set <= issue_set;
    compare_seq <= request_seq;
    compare_lane <= request_lane;
    compare_remainder <= request_remainder;
    compare_from_update <= (compare_op != OP_NONE) && compare_set == issue_set;
    compare_from_written <= (update_op != OP_NONE) && update_set == issue_set;
  end

  // Tag macros
  logic [2*TAG_WORD_BITS-1:0] tag_read [WAYS/2];
  logic [WAYS-1:0]            update_write;
  word_t                      update_image [WAYS];

  for (genvar m = 0; m < WAYS / 2; m++) begin : g_tag
    tag_ram u_tag (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .read_en    ((issue_op == OP_LOOKUP) | (issue_op == OP_SCRUB)),
      .read_addr  (issue_set),
      .read_data  (tag_read[m]),
      .write_en   (update_write[2*m] | update_write[2*m+1]),
      .write_addr (update_set),
      .write_mask ({{TAG_WORD_BITS{update_write[2*m+1]}}, {TAG_WORD_BITS{update_write[2*m]}}}),
      .write_data ({update_image[2*m+1], update_image[2*m]})
    );
  end

  // Age test. A way is live when (age - head) mod 256 is below 32, which is
  // the same as (head - age) mod 256 lying outside 1 to 224.
  logic [2:0] head_high;
  logic [2:0] head_high_next;
  logic [4:0] head_low;

  assign head_high = head_seq[7:5];
  assign head_high_next = head_seq[7:5] + 1'b1;
  assign head_low = head_seq[4:0];

  function automatic logic age_live(input logic [SEQ_BITS-1:0] age,
                                    input logic [2:0] high,
                                    input logic [2:0] high_next,
                                    input logic [4:0] low);
    age_live = (age[7:5] == high && age[4:0] >= low) || (age[7:5] == high_next && age[4:0] < low);
  endfunction

  // Tests are made on the macro word and on the forwarded word separately and
  // chosen afterwards, to keep the late macro data off the forwarding mux.
  word_t           macro_word [WAYS];
  word_t           forward_word [WAYS];
  word_t           compare_view [WAYS];
  logic            use_forward;
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_live;

  assign use_forward = compare_from_update | compare_from_written;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic macro_hit;
      logic forward_hit;
      logic macro_live;
      logic forward_live;

      macro_word[w] = tag_read[w/2][(w%2)*TAG_WORD_BITS +: TAG_WORD_BITS];
      forward_word[w] = compare_from_update ? update_image[w] : written_image[w];

      macro_hit = macro_word[w][TAG_VALID_BIT] && macro_word[w][31:9] == compare_remainder;
      forward_hit = forward_word[w][TAG_VALID_BIT] && forward_word[w][31:9] == compare_remainder;
      macro_live = age_live(macro_word[w][7:0], head_high, head_high_next, head_low);
      forward_live = age_live(forward_word[w][7:0], head_high, head_high_next, head_low);

      compare_view[w] = use_forward ? forward_word[w] : macro_word[w];
      way_valid[w] = compare_view[w][TAG_VALID_BIT];
      way_hit[w] = use_forward ? forward_hit : macro_hit;
      way_live[w] = use_forward ? forward_live : macro_live;
    end
  end

  // Way select and victim choice
  logic [WAYS-1:0]     invalid_free;
  logic [WAYS-1:0]     old_free;
  logic [WAY_BITS-1:0] hit_way;
  logic [WAY_BITS-1:0] invalid_way;
  logic [WAY_BITS-1:0] old_way;
  logic [WAY_BITS-1:0] chosen_way;
  logic                any_hit;
  logic                victim_found;
  logic                entry_free;

  // Busy ways are looked up from the registered set, which is early enough for
  // the victim choice at the end of the cone
  assign query_set = compare_set;
  assign invalid_free = ~way_valid & ~query_busy_ways;
  assign old_free = (~way_valid | ~way_live) & ~query_busy_ways;
  assign any_hit = |way_hit;
  assign victim_found = |old_free;

  // An index is held in one way at most, so the hit way is encoded as an OR
  always_comb begin
    hit_way = '0;
    invalid_way = '0;
    old_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      hit_way = hit_way | (way_hit[w] ? WAY_BITS'(w) : '0);
      if (invalid_free[w]) begin
        invalid_way = WAY_BITS'(w);
      end
      if (old_free[w]) begin
        old_way = WAY_BITS'(w);
      end
    end
  end

  always_comb begin
    if (any_hit) begin
      chosen_way = hit_way;
    end else if (|invalid_free) begin
      chosen_way = invalid_way;
    end else begin
      chosen_way = old_way;
    end
  end

  // The entry that the update stage takes is not free any more
  assign entry_free = free_two | (free_one & ~update_allocate);

  logic            compare_lookup;
  logic            stall;
  logic            miss_allocate;
  logic [WAYS-1:0] lookup_mask;
  logic [WAYS-1:0] scrub_mask;

  assign compare_lookup = (compare_op == OP_LOOKUP) & ~update_stall;
  assign stall = compare_lookup & ~any_hit & ~(victim_found & entry_free);
  assign miss_allocate = compare_lookup & ~any_hit & victim_found & entry_free;

  assign lookup_mask = (compare_lookup & ~stall) ? WAYS'(1) << chosen_way : '0;
  assign scrub_mask = (compare_op == OP_SCRUB) ? way_valid & ~way_live : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_op <= OP_NONE;
      update_mask <= '0;
      update_take_word <= '0;
      update_take_age <= '0;
      update_hit <= 1'b0;
      update_allocate <= 1'b0;
      update_stall <= 1'b0;
      update_live <= 1'b0;
      stall_pending <= 1'b0;
      stall_for_way <= 1'b0;
    end else begin
      update_op <= compare_op;
      update_mask <= lookup_mask | scrub_mask | {WAYS{compare_op == OP_CLEAR}};
      update_take_word <= lookup_mask;
      update_take_age <= scrub_mask;
      update_hit <= compare_lookup & any_hit;
      update_allocate <= miss_allocate;
      update_stall <= stall;
      update_live <= compare_lookup & ~stall;
      if (compare_lookup) begin
        stall_pending <= stall;
        stall_for_way <= ~victim_found;
      end
    end
  end

  always_ff @(posedge clk) begin
    update_set <= compare_set;
    update_seq <= compare_seq;
    update_lane <= compare_lane;
    update_remainder <= compare_remainder;
    update_way <= chosen_way;
    update_view <= compare_view;
    update_scrub_age <= head_seq - SEQ_BITS'(64);
  end

  // Update stage: new tag words, one AND-OR level from registers because the
  // compare stage forwards them. A clear leaves every select low.
  word_t lookup_word;

  assign lookup_word = {update_remainder, 1'b1, update_seq};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      update_image[w] = (lookup_word & {TAG_WORD_BITS{update_take_word[w]}})
                      | ({update_view[w][31:8], update_scrub_age} & {TAG_WORD_BITS{update_take_age[w]}})
                      | (update_view[w] & {TAG_WORD_BITS{~update_mask[w]}});
    end
  end

  assign update_write = update_mask;
  assign allocate = update_allocate;

  always_ff @(posedge clk) begin
    written_image <= update_image;
  end

  // Outcome stage: a hit on a pending way waits for that entry's fill
  logic                  outcome_valid;
  logic [SLOT_BITS-1:0]  outcome_slot;
  logic [1:0]            outcome_lane;
  logic [WAY_BITS-1:0]   outcome_way;
  logic                  outcome_ready;
  logic [ENTRY_BITS-1:0] outcome_entry;
  logic                  outcome_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      outcome_hit <= 1'b0;
      outcome_ready <= 1'b0;
      outcome_entry <= '0;
    end else begin
      outcome_valid <= update_live;
      outcome_hit <= update_hit;
      if (update_allocate) begin
        outcome_ready <= 1'b0;
        outcome_entry <= allocate_entry;
      end else begin
        outcome_ready <= ~match_found | match_filled;
        outcome_entry <= match_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    outcome_slot <= update_seq[SLOT_BITS-1:0];
    outcome_lane <= update_lane;
    outcome_way <= update_way;
  end

  // Output register. The entry is checked once more, because a fill recorded
  // on the edge that closed the update stage has already been broadcast.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_slot <= '0;
      result_lane <= '0;
      result_way <= '0;
      result_ready <= 1'b0;
      result_entry <= '0;
      lookup_pop <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      evt_stall <= 1'b0;
    end else begin
      result_valid <= outcome_valid;
      result_slot <= outcome_slot;
      result_lane <= outcome_lane;
      result_way <= outcome_way;
      result_ready <= outcome_ready | entry_filled[outcome_entry[SELECT_BITS-1:0]];
      result_entry <= outcome_entry;
      lookup_pop <= update_live;
      evt_hit <= outcome_valid & outcome_hit;
      evt_miss <= outcome_valid & ~outcome_hit;
      evt_stall <= stall_pending & stall_for_way;
    end
  end

  assign lookups_in_flight = (compare_op == OP_LOOKUP) | (update_op == OP_LOOKUP) | outcome_valid;

endmodule
