// Miss table: one entry per outstanding miss, from allocation until its fill
// is in the data store. An entry is busy from allocation, holds its fill once
// the shader answers, and is freed on the edge that writes the fill into the
// data store. Requests are pushed to the arbiter in allocation order, one per
// clock while a credit is held, and each miss_ready pulse returns one credit.
module miss_table
  import vrc_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic [SLICE_BITS-1:0]                slice_id,

  // busy ways of the set in the compare stage
  input  logic [SET_BITS-1:0]                  query_set,
  output logic [WAYS-1:0]                      query_busy_ways,
  output logic                                 free_one,
  output logic                                 free_two,

  // allocation and pending-way match from the update stage
  input  logic                                 allocate,
  input  logic [SET_BITS-1:0]                  update_set,
  input  logic [WAY_BITS-1:0]                  update_way,
  input  logic [REM_BITS-1:0]                  update_remainder,
  output logic [ENTRY_BITS-1:0]                allocate_entry,
  output logic                                 match_found,
  output logic [ENTRY_BITS-1:0]                match_entry,
  output logic                                 match_filled,
  output logic [MISS_ENTRIES-1:0]              entry_filled,

  // fills from the slice input register
  input  logic                                 fill_valid,
  input  logic [ENTRY_BITS-1:0]                fill_entry,
  input  logic [POS_BITS-1:0]                  fill_data,
  output logic                                 bcast_valid,
  output logic [ENTRY_BITS-1:0]                bcast_entry,
  output logic                                 evt_fill_drop,

  // miss requests, pushed on credits
  output logic                                 miss_valid,
  input  logic                                 miss_ready,
  output logic [INDEX_BITS-1:0]                miss_index,
  output logic [ENTRY_BITS-1:0]                miss_entry,

  // data store side
  output logic [MISS_ENTRIES-1:0]              entry_held,
  output logic [MISS_ENTRIES-1:0]              entry_pair,
  output logic [MISS_ENTRIES*SET_BITS-1:0]     entry_set_flat,
  output logic [MISS_ENTRIES*WAY_BITS-1:0]     entry_way_flat,
  input  logic [MISS_ENTRIES-1:0]              data_select,
  output logic [POS_BITS-1:0]                  data_out,
  input  logic [MISS_ENTRIES-1:0]              written,
  output logic [MISS_ENTRIES-1:0]              arrival_select,
  input  logic                                 arrival_written,
  output logic                                 any_busy
);

  localparam int SELECT_BITS = $clog2(MISS_ENTRIES);

  logic [MISS_ENTRIES-1:0] busy;
  logic [MISS_ENTRIES-1:0] sent;
  logic [MISS_ENTRIES-1:0] filled;
  logic [MISS_ENTRIES-1:0] stored;
  logic [REM_BITS-1:0]     entry_remainder [MISS_ENTRIES];
  logic [SET_BITS-1:0]     entry_set [MISS_ENTRIES];
  logic [WAY_BITS-1:0]     entry_way [MISS_ENTRIES];
  logic [POS_BITS-1:0]     entry_data [MISS_ENTRIES];

  logic [MISS_ENTRIES-1:0] allocate_select;
  logic [MISS_ENTRIES-1:0] taken_select;
  logic [MISS_ENTRIES-1:0] fill_select;
  logic [MISS_ENTRIES-1:0] fill_take;
  logic                    push;

  // Lowest free entry
  always_comb begin
    allocate_entry = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        allocate_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign free_one = |(~busy);
  assign free_two = $countones(~busy) >= 2;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      allocate_select[e] = allocate && allocate_entry == ENTRY_BITS'(e);
      taken_select[e] = push && next_entry == ENTRY_BITS'(e);
      fill_select[e] = fill_valid && fill_entry == ENTRY_BITS'(e);
    end
  end

  // Only an entry whose request has left and that has no fill takes one
  assign fill_take = fill_select & busy & sent & ~filled;

  assign arrival_select = fill_take;

  // Entry state. An entry whose fill went into the data store on arrival is
  // freed on that edge but stays filled for one more, so that a hit which
  // matched it on the fill edge still finds it filled at the output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      sent <= '0;
      filled <= '0;
      stored <= '0;
    end else begin
      busy <= (busy | allocate_select) & ~written & ~(fill_take & {MISS_ENTRIES{arrival_written}});
      sent <= (sent | taken_select) & ~written & ~stored;
      filled <= (filled | fill_take) & ~written & ~stored;
      stored <= fill_take & {MISS_ENTRIES{arrival_written}};
    end
  end

  // Entry fields and fills, each behind its own clock gate
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic field_clock;
    logic data_clock;

    clock_gate u_field_gate (
      .clk         (clk),
      .enable      (allocate_select[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (fill_take[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clock)
    );

    logic [REM_BITS-1:0] remainder;
    logic [SET_BITS-1:0] set;
    logic [WAY_BITS-1:0] way;
    logic                pair;
    logic [POS_BITS-1:0] data;

    always_ff @(posedge field_clock) begin
      remainder <= update_remainder;
      set <= update_set;
      way <= update_way;
      pair <= update_way[0] ^ update_set[0];
    end

    assign entry_pair[e] = pair;

    always_ff @(posedge data_clock) begin
      data <= fill_data;
    end

    assign entry_remainder[e] = remainder;
    assign entry_set[e] = set;
    assign entry_way[e] = way;
    assign entry_data[e] = data;

    assign entry_set_flat[e*SET_BITS +: SET_BITS] = entry_set[e];
    assign entry_way_flat[e*WAY_BITS +: WAY_BITS] = entry_way[e];
  end

  // Busy ways of the queried set
  always_comb begin
    query_busy_ways = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (busy[e] && entry_set[e] == query_set) begin
        query_busy_ways[entry_way[e]] = 1'b1;
      end
    end
  end

  // Pending-way match of a hit: at most one busy entry holds a set and way,
  // so the match is encoded as an OR rather than by priority.
  logic [MISS_ENTRIES-1:0] match_select;

  always_comb begin
    match_entry = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      match_select[e] = busy[e] && entry_set[e] == update_set && entry_way[e] == update_way;
      match_entry = match_entry | (match_select[e] ? ENTRY_BITS'(e) : '0);
    end
  end

  assign match_found = |match_select;
  assign match_filled = |(match_select & filled);

  assign entry_filled = filled;
  assign entry_held = busy & filled & ~stored;
  assign any_busy = |busy;

  // Fill data for the data store
  always_comb begin
    data_out = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      data_out = data_out | (entry_data[e] & {POS_BITS{data_select[e]}});
    end
  end

  // Fill record and broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_entry <= '0;
      evt_fill_drop <= 1'b0;
    end else begin
      bcast_valid <= |fill_take;
      bcast_entry <= fill_entry;
      evt_fill_drop <= fill_valid & ~|fill_take;
    end
  end

  // Request order
  logic [ENTRY_BITS-1:0] order [MISS_ENTRIES];
  logic [SELECT_BITS-1:0] order_head;
  logic [SELECT_BITS-1:0] order_tail;
  logic [SELECT_BITS:0]   order_count;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [REM_BITS-1:0]   next_remainder;
  logic [SET_BITS-1:0]   next_set;

  function automatic logic [SELECT_BITS-1:0] order_next(input logic [SELECT_BITS-1:0] position);
    if (position == SELECT_BITS'(MISS_ENTRIES - 1)) begin
      order_next = '0;
    end else begin
      order_next = position + 1'b1;
    end
  endfunction

  assign next_entry = order[order_head];
  assign next_remainder = entry_remainder[next_entry[SELECT_BITS-1:0]];
  assign next_set = entry_set[next_entry[SELECT_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (allocate) begin
      order[order_tail] <= allocate_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (allocate) begin
        order_tail <= order_next(order_tail);
      end
      if (push) begin
        order_head <= order_next(order_head);
      end
      order_count <= order_count + (SELECT_BITS+1)'(allocate) - (SELECT_BITS+1)'(push);
    end
  end

  // Request credits

  // The arbiter holds as many requests of this slice as we hold credits, and
  // both sides start full after reset. A credit that arrives on this edge may
  // be spent on it.
  localparam int REQUEST_CREDITS = 3;
  localparam int CREDIT_BITS = $clog2(REQUEST_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credit;

  assign push = (order_count != '0) && (credit != '0 || miss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(REQUEST_CREDITS);
    end else begin
      credit <= credit + CREDIT_BITS'(miss_ready) - CREDIT_BITS'(push);
    end
  end

  // Miss request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      miss_entry <= next_entry;
      miss_index <= {next_remainder, index_low(next_remainder, {next_set, slice_id})};
    end
  end

endmodule
