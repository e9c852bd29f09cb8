// One cache slice: 8 ways by 64 sets, with its miss table and data store
module vrc_slice
  import vrc_pkg::*;
#(
  parameter int MISS_ENTRIES = 40
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [SLICE_BITS-1:0]         slice_id,

  // test
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SLICE_CHAINS-1:0]       scan_in,
  output logic [SLICE_CHAINS-1:0]       scan_out,

  // lookup bus
  input  logic [LANES-1:0]              lookup_valid,
  input  logic [SEQ_BITS-1:0]           lookup_seq,
  input  logic [LANES*REM_BITS-1:0]     lookup_rem,
  input  logic [LANES*SET_BITS-1:0]     lookup_set,
  output logic                          lookup_pop,

  // queue state and control
  input  logic [SEQ_BITS-1:0]           head_seq,
  input  logic                          retire_pulse,
  input  logic                          inval_start,
  output logic                          slice_ready,
  output logic                          slice_idle,

  // lookup results and fill broadcast
  output logic                          result_valid,
  output logic [SLOT_BITS-1:0]          result_slot,
  output logic [1:0]                    result_lane,
  output logic [WAY_BITS-1:0]           result_way,
  output logic                          result_ready,
  output logic [ENTRY_BITS-1:0]         result_entry,
  output logic                          bcast_valid,
  output logic [ENTRY_BITS-1:0]         bcast_entry,

  // miss requests, pushed on credits
  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [INDEX_BITS-1:0]         miss_index,
  output logic [ENTRY_BITS-1:0]         miss_entry,

  // fills
  input  logic                          fill_valid,
  input  logic [ENTRY_BITS-1:0]         fill_entry,
  input  logic [POS_BITS-1:0]           fill_data,

  // retire reads
  input  logic                          read_valid,
  input  logic [SET_BITS-1:0]           read_set,
  input  logic [WAY_BITS-1:0]           read_way,
  input  logic [READ_TAG_BITS-1:0]      read_tag,
  output logic                          read_data_valid,
  output logic [POS_BITS-1:0]           read_data,
  output logic [READ_TAG_BITS-1:0]      read_data_tag,

  // counter events
  output logic                          evt_hit,
  output logic                          evt_miss,
  output logic                          evt_stall,
  output logic                          evt_fill_drop
);

  // Local reset register. The top sends our copy one stage ahead of its own
  // units' copies, so this register puts the slice's reset on exactly the edges
  // of the top's. Neither side then sees a pulse or a push that the other sent
  // before the reset, which keeps the request and lookup credits in step.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // Input registers
  logic [LANES-1:0]          lookup_valid_q;
  logic [SEQ_BITS-1:0]       lookup_seq_q;
  logic [LANES*REM_BITS-1:0] lookup_rem_q;
  logic [LANES*SET_BITS-1:0] lookup_set_q;
  logic [SEQ_BITS-1:0]       head_seq_q;
  logic                      retire_pulse_q;
  logic                      inval_start_q;
  logic                      miss_ready_q;
  logic                      fill_valid_q;
  logic [ENTRY_BITS-1:0]     fill_entry_q;
  logic [POS_BITS-1:0]       fill_data_q;
  logic                      read_valid_q;
  logic [SET_BITS-1:0]       read_set_q;
  logic [WAY_BITS-1:0]       read_way_q;
  logic [READ_TAG_BITS-1:0]  read_tag_q;
  logic                      scan_mode_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lookup_valid_q <= '0;
      retire_pulse_q <= 1'b0;
      inval_start_q <= 1'b0;
      miss_ready_q <= 1'b0;
      fill_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      head_seq_q <= '0;
    end else begin
      lookup_valid_q <= lookup_valid;
      retire_pulse_q <= retire_pulse;
      inval_start_q <= inval_start;
      miss_ready_q <= miss_ready;
      fill_valid_q <= fill_valid;
      read_valid_q <= read_valid;
      head_seq_q <= head_seq;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_seq_q <= lookup_seq;
    lookup_rem_q <= lookup_rem;
    lookup_set_q <= lookup_set;
    fill_entry_q <= fill_entry;
    fill_data_q <= fill_data;
    read_set_q <= read_set;
    read_way_q <= read_way;
    read_tag_q <= read_tag;
    scan_mode_q <= scan_mode;
  end

  // Request FIFO
  logic                request_valid;
  logic [SEQ_BITS-1:0] request_seq;
  logic [1:0]          request_lane;
  logic [REM_BITS-1:0] request_remainder;
  logic [SET_BITS-1:0] request_set;
  logic                request_rewind;
  logic                request_issue;
  logic                request_commit;
  logic                fifo_empty;

  request_fifo u_request_fifo (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .write_valid     (lookup_valid_q),
    .write_seq       (lookup_seq_q),
    .write_remainder (lookup_rem_q),
    .write_set       (lookup_set_q),
    .rewind          (request_rewind),
    .issue           (request_issue),
    .commit          (request_commit),
    .head_valid      (request_valid),
    .head_seq        (request_seq),
    .head_lane       (request_lane),
    .head_remainder  (request_remainder),
    .head_set        (request_set),
    .empty           (fifo_empty)
  );

  // Age scrub and clear sweeps
  logic                scrub_valid;
  logic                scrub_urgent;
  logic [SET_BITS-1:0] scrub_set;
  logic                scrub_grant;
  logic                clear_valid;
  logic [SET_BITS-1:0] clear_set;
  logic                clear_grant;

  age_scrub u_age_scrub (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode_q),
    .retire_pulse (retire_pulse_q),
    .inval_start  (inval_start_q),
    .scrub_valid  (scrub_valid),
    .scrub_urgent (scrub_urgent),
    .scrub_set    (scrub_set),
    .scrub_grant  (scrub_grant),
    .clear_valid  (clear_valid),
    .clear_set    (clear_set),
    .clear_grant  (clear_grant),
    .slice_ready  (slice_ready)
  );

  // Lookup pipeline
  logic [SET_BITS-1:0]     query_set;
  logic [WAYS-1:0]         query_busy_ways;
  logic                    free_one;
  logic                    free_two;
  logic                    allocate;
  logic [SET_BITS-1:0]     update_set;
  logic [WAY_BITS-1:0]     update_way;
  logic [REM_BITS-1:0]     update_remainder;
  logic [ENTRY_BITS-1:0]   allocate_entry;
  logic                    match_found;
  logic [ENTRY_BITS-1:0]   match_entry;
  logic                    match_filled;
  logic [MISS_ENTRIES-1:0] entry_filled;
  logic                    lookups_in_flight;

  lookup_pipeline #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_lookup_pipeline (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .head_seq          (head_seq_q),
    .request_valid     (request_valid),
    .request_seq       (request_seq),
    .request_lane      (request_lane),
    .request_remainder (request_remainder),
    .request_set       (request_set),
    .request_rewind    (request_rewind),
    .request_issue     (request_issue),
    .request_commit    (request_commit),
    .scrub_valid       (scrub_valid),
    .scrub_urgent      (scrub_urgent),
    .scrub_set         (scrub_set),
    .scrub_grant       (scrub_grant),
    .clear_valid       (clear_valid),
    .clear_set         (clear_set),
    .clear_grant       (clear_grant),
    .query_set         (query_set),
    .query_busy_ways   (query_busy_ways),
    .free_one          (free_one),
    .free_two          (free_two),
    .allocate          (allocate),
    .update_set        (update_set),
    .update_way        (update_way),
    .update_remainder  (update_remainder),
    .allocate_entry    (allocate_entry),
    .match_found       (match_found),
    .match_entry       (match_entry),
    .match_filled      (match_filled),
    .entry_filled      (entry_filled),
    .result_valid      (result_valid),
    .result_slot       (result_slot),
    .result_lane       (result_lane),
    .result_way        (result_way),
    .result_ready      (result_ready),
    .result_entry      (result_entry),
    .lookup_pop        (lookup_pop),
    .evt_hit           (evt_hit),
    .evt_miss          (evt_miss),
    .evt_stall         (evt_stall),
    .lookups_in_flight (lookups_in_flight)
  );

  // Miss table
  logic [MISS_ENTRIES-1:0]          entry_held;
  logic [MISS_ENTRIES-1:0]          entry_pair;
  logic [MISS_ENTRIES*SET_BITS-1:0] entry_set;
  logic [MISS_ENTRIES*WAY_BITS-1:0] entry_way;
  logic [MISS_ENTRIES-1:0]          data_select;
  logic [POS_BITS-1:0]              entry_data;
  logic [MISS_ENTRIES-1:0]          written;
  logic [MISS_ENTRIES-1:0]          arrival_select;
  logic                             arrival_written;
  logic                             entries_busy;

  miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_table (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .slice_id         (slice_id),
    .query_set        (query_set),
    .query_busy_ways  (query_busy_ways),
    .free_one         (free_one),
    .free_two         (free_two),
    .allocate         (allocate),
    .update_set       (update_set),
    .update_way       (update_way),
    .update_remainder (update_remainder),
    .allocate_entry   (allocate_entry),
    .match_found      (match_found),
    .match_entry      (match_entry),
    .match_filled     (match_filled),
    .entry_filled     (entry_filled),
    .fill_valid       (fill_valid_q),
    .fill_entry       (fill_entry_q),
    .fill_data        (fill_data_q),
    .bcast_valid      (bcast_valid),
    .bcast_entry      (bcast_entry),
    .evt_fill_drop    (evt_fill_drop),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready_q),
    .miss_index       (miss_index),
    .miss_entry       (miss_entry),
    .entry_held       (entry_held),
    .entry_pair       (entry_pair),
    .entry_set_flat   (entry_set),
    .entry_way_flat   (entry_way),
    .data_select      (data_select),
    .data_out         (entry_data),
    .written          (written),
    .arrival_select   (arrival_select),
    .arrival_written  (arrival_written),
    .any_busy         (entries_busy)
  );

  // Data store
  data_store #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_data_store (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .read_valid      (read_valid_q),
    .read_set        (read_set_q),
    .read_way        (read_way_q),
    .read_tag        (read_tag_q),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .read_data_tag   (read_data_tag),
    .entry_held      (entry_held),
    .entry_pair      (entry_pair),
    .entry_set_flat  (entry_set),
    .entry_way_flat  (entry_way),
    .data_select     (data_select),
    .entry_data      (entry_data),
    .written         (written),
    .arrival_select  (arrival_select),
    .arrival_data    (fill_data_q),
    .arrival_written (arrival_written)
  );

  // Idle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_idle <= 1'b0;
    end else begin
      slice_idle <= ~|lookup_valid_q & fifo_empty & ~lookups_in_flight & ~entries_busy & ~fill_valid_q;
    end
  end

  // Chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
