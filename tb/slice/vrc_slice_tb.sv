`timescale 1ns/1ps

// Self-checking testbench of one cache slice at its partition boundary
module vrc_slice_tb;

  // Partition figures
  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int ENTRIES = 40;
  localparam int LANES = 3;
  localparam int FIFO_CREDITS = 8;
  localparam int REQUEST_CREDITS = 3;
  localparam int RESULT_EDGES = 4;
  localparam int BCAST_EDGES = 1;
  localparam int READ_EDGES = 2;

  // A sweep visit is issued on the edge after the sweep starts and writes its tag
  // word two edges later, like a lookup, and slice_ready follows one edge after
  // the last write. Counted from the first edge that samples the reset or
  // scan_mode released, or from the edge that captures inval_start.
  localparam int READY_AFTER_RELEASE = 67;
  localparam int READY_AFTER_INVAL = 68;

  // An entry whose fill is older than this, with no read in between, has been
  // written into the data store and is free
  localparam int SETTLE_EDGES = 8;

  // Bench limits
  localparam int WATCHDOG_EDGES = 3000;
  localparam int RUN_EDGES_MAX = 200000;

  // Ports

  logic         core_clk;
  logic         core_rst_n;
  logic [2:0]   slice_id;
  logic         scan_en;
  logic         scan_mode;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic [2:0]   lookup_valid;
  logic [7:0]   lookup_seq;
  logic [68:0]  lookup_rem;
  logic [17:0]  lookup_set;
  logic         lookup_pop;
  logic [7:0]   head_seq;
  logic         retire_pulse;
  logic         inval_start;
  logic         slice_ready;
  logic         slice_idle;
  logic         result_valid;
  logic [4:0]   result_slot;
  logic [1:0]   result_lane;
  logic [2:0]   result_way;
  logic         result_ready;
  logic [5:0]   result_entry;
  logic         bcast_valid;
  logic [5:0]   bcast_entry;
  logic         miss_valid;
  logic         miss_ready;
  logic [31:0]  miss_index;
  logic [5:0]   miss_entry;
  logic         fill_valid;
  logic [5:0]   fill_entry;
  logic [127:0] fill_data;
  logic         read_valid;
  logic [5:0]   read_set;
  logic [2:0]   read_way;
  logic [4:0]   read_tag;
  logic         read_data_valid;
  logic [127:0] read_data;
  logic [4:0]   read_data_tag;
  logic         evt_hit;
  logic         evt_miss;
  logic         evt_stall;
  logic         evt_fill_drop;

  vrc_slice dut (.*);

  // Clock

  real core_period_ns = 0.937;
  int  core_low_ps;
  int  core_high_ps;

  initial begin
    core_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_high_ps = int'(core_period_ns * 1000.0) / 2;
    core_low_ps = int'(core_period_ns * 1000.0) - core_high_ps;
    forever begin
      #(real'(core_low_ps) / 1000.0) core_clk = 1'b1;
      #(real'(core_high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  int edges = 0;
  bit reset_now = 1'b0;
  bit reset_before = 1'b0;

  always @(posedge core_clk) begin
    edges <= edges + 1;
    reset_before <= reset_now;
    reset_now <= ~core_rst_n;
  end

  // Run state

  string test_name = "reset";
  bit    failed = 1'b0;
  bit    checking = 1'b0;
  int    now = 0;
  int    progress_edge = 0;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s: %s (edge %0d, %0t)", test_name, message, now, $time);
    failed = 1'b1;
    $finish;
  endtask

  // Reference model

  typedef struct {
    bit        valid;
    bit [22:0] remainder;
    bit [7:0]  age;
  } tag_t;

  typedef enum int {FREE, WAITING, FILLED} state_t;

  typedef struct {
    state_t     state;
    bit         sent;
    int         set;
    int         way;
    bit [31:0]  index;
    int         fill_edge;
    int         allocations;
    bit         shown;
  } entry_t;

  tag_t       tags [SETS][WAYS];
  entry_t     entries [ENTRIES];
  bit         stored [SETS][WAYS];
  bit [127:0] store [SETS][WAYS];
  bit [7:0]   head = 8'd0;

  // Loop bounds held in variables, so that the model loops are not unrolled
  int entry_count = ENTRIES;
  int way_count = WAYS;
  int set_count = SETS;
  int         last_read_edge = -100;

  typedef struct {
    int         seq;
    int         lane;
    bit [22:0]  remainder;
    int         set;
    int         capture;
    bit         resolved;
    bit         hit;
    int         way;
    int         pending;
    int         pending_allocation;
    bit [ENTRIES-1:0] choices;
    int         entry;
    bit         timed;
    int         issue;
    int         due;
    bit         way_stall;
  } lookup_t;

  lookup_t lookups[$];
  int      last_issue = -100;

  typedef struct {
    int        entry;
    bit [31:0] index;
    int        ready_edge;
  } push_t;

  push_t push_queue[$];
  int    pushes = 0;
  int    pulses_counted = 0;
  bit    pulse_captured = 1'b0;

  typedef struct {
    int         due;
    bit         valid;
    int         entry;
    int         set;
    int         way;
    bit [127:0] data;
  } expect_t;

  expect_t bcast_expect[$];
  expect_t read_expect[$];

  int lanes_sent = 0;
  int pops_seen = 0;
  bit pop_before = 1'b0;
  int fill_captured_edge = -100;
  int last_result_edge = -100;
  int results_seen = 0;
  int bcasts_seen = 0;
  int drops_seen = 0;
  int reads_seen = 0;
  int way_stall_start = -1;
  int way_stall_quiet_until = -1;
  int stall_pulses = 0;
  int ready_low_from = -1;
  int ready_rise = -1;
  bit scan_held = 1'b0;
  int skip_edge = -1;

  function automatic bit [8:0] index_low(bit [22:0] remainder, int set);
    bit [31:0] upper;
    upper = {remainder, 9'd0};
    return {set[5:0], slice_id} ^ upper[17:9] ^ upper[26:18] ^ {4'd0, upper[31:27]};
  endfunction

  function automatic bit [31:0] full_index(bit [22:0] remainder, int set);
    return {remainder, index_low(remainder, set)};
  endfunction

  int fill_count = 0;

  function automatic bit [127:0] position(bit [31:0] index, int number);
    return {index ^ 32'h3F80_0000, ~index, index * 32'd3 + 32'(number), 32'(number) ^ 32'hA5A5_0000};
  endfunction

  function automatic bit age_old(bit [7:0] age, bit [7:0] head_value);
    bit [7:0] distance;
    distance = head_value - age;
    return distance >= 8'd1 && distance <= 8'd224;
  endfunction

  function automatic int entry_for(int set, int way);
    for (int e = 0; e < entry_count; e++)
      if (entries[e].state != FREE && entries[e].set == set && entries[e].way == way)
        return e;
    return -1;
  endfunction

  function automatic void model_clear_tags();
    for (int s = 0; s < set_count; s++)
      for (int w = 0; w < way_count; w++)
        tags[s][w] = '{valid: 1'b0, remainder: '0, age: '0};
  endfunction

  // Resolve lookups in order as far as the model state allows. A miss whose
  // entry is not yet known blocks the younger ones until its result is seen.
  task automatic resolve();
    for (int n = 0; n < lookups.size(); n++) begin
      lookup_t item;
      bit only_maybe;
      item = lookups[n];
      only_maybe = 1'b0;
      if (item.resolved) begin
        if (item.hit || item.entry >= 0)
          continue;
        return;
      end

      // The slice compares in the cycle after the issue edge
      if (item.timed && now < item.issue)
        return;

      // Hit
      item.hit = 1'b0;
      for (int w = 0; w < way_count; w++)
        if (tags[item.set][w].valid && tags[item.set][w].remainder == item.remainder) begin
          item.hit = 1'b1;
          item.way = w;
        end

      if (item.hit) begin
        int e;
        e = entry_for(item.set, item.way);
        item.pending = (e >= 0 && entries[e].state == WAITING) ? e : -1;
        item.pending_allocation = (e >= 0) ? entries[e].allocations : 0;
        item.entry = -1;
        tags[item.set][item.way].age = 8'(item.seq);
      end else begin
        bit [WAYS-1:0] busy;
        bit [ENTRIES-1:0] free_entries;
        bit [ENTRIES-1:0] maybe_entries;
        int victim;
        int lowest;

        busy = '0;
        free_entries = '0;
        maybe_entries = '0;
        for (int e = 0; e < entry_count; e++) begin
          if (entries[e].state != FREE && entries[e].set == item.set)
            busy[entries[e].way] = 1'b1;
          free_entries[e] = entries[e].state == FREE;
          maybe_entries[e] = entries[e].state == FILLED;
        end

        victim = -1;
        for (int w = way_count - 1; w >= 0; w--)
          if (!tags[item.set][w].valid && !busy[w])
            victim = w;
        if (victim < 0)
          for (int w = way_count - 1; w >= 0; w--)
            if (age_old(tags[item.set][w].age, head) && !busy[w])
              victim = w;

        if (victim < 0 || (free_entries == '0 && maybe_entries == '0)) begin
          if (victim < 0 && !item.way_stall) begin
            item.way_stall = 1'b1;
            way_stall_start = now;
            stall_pulses = 0;
          end
          lookups[n] = item;
          untime(n);
          return;
        end

        if (item.way_stall) begin
          item.way_stall = 1'b0;
          way_stall_quiet_until = now + SETTLE_EDGES;
          if (now - way_stall_start > 10 && stall_pulses == 0)
            fail("a lookup waited for a way without evt_stall");
          way_stall_start = -1;
        end

        lowest = ENTRIES;
        for (int e = entry_count - 1; e >= 0; e--)
          if (free_entries[e])
            lowest = e;
        item.choices = '0;
        for (int e = 0; e < entry_count; e++)
          if (e == lowest || (maybe_entries[e] && e < lowest))
            item.choices[e] = 1'b1;

        item.way = victim;
        item.pending = -1;
        tags[item.set][victim] = '{valid: 1'b1, remainder: item.remainder, age: 8'(item.seq)};
        stored[item.set][victim] = 1'b0;
        item.entry = -1;
        only_maybe = free_entries == '0;
        if ($countones(item.choices) == 1 && free_entries != '0) begin
          item.entry = lowest;
          claim(lowest, item.set, victim, full_index(item.remainder, item.set));
        end
      end

      item.resolved = 1'b1;
      lookups[n] = item;
      if (!item.hit && item.entry < 0) begin
        if (only_maybe)
          untime(n);
        return;
      end
    end
  endtask

  // A stall delays this lookup and every younger one by an unknown time
  function automatic void untime(int first);
    for (int n = first; n < lookups.size(); n++)
      lookups[n].timed = 1'b0;
  endfunction

  function automatic void claim(int e, int set, int way, bit [31:0] index);
    entries[e].state = WAITING;
    entries[e].sent = 1'b0;
    entries[e].set = set;
    entries[e].way = way;
    entries[e].index = index;
    entries[e].allocations++;
    entries[e].shown = 1'b0;
  endfunction

  function automatic void model_reset();
    for (int e = 0; e < entry_count; e++)
      entries[e].state = FREE;
    model_clear_tags();
    lookups.delete();
    push_queue.delete();
    bcast_expect.delete();
    read_expect.delete();
    pushes = 0;
    pulses_counted = 0;
    pulse_captured = 1'b0;
    lanes_sent = 0;
    pops_seen = 0;
    pop_before = 1'b0;
    last_issue = -100;
    way_stall_start = -1;
  endfunction

  // Stimulus queues, each driven at most once per clock

  typedef struct {
    int         due;
    bit [2:0]   valid;
    bit [22:0]  remainder [LANES];
    int         set [LANES];
  } beat_t;

  typedef struct {
    int         due;
    int         entry;
    bit [127:0] data;
  } fill_t;

  typedef struct {
    int due;
    int set;
    int way;
  } read_t;

  beat_t beats[$];
  fill_t fills[$];
  read_t reads[$];
  int    pulse_due[$];
  int    sequence_number = 0;
  int    read_number = 0;
  bit    auto_fill = 1'b1;
  int    shader_delay = 4;
  bit    credit_hold = 1'b0;
  int    credit_delay = 0;
  int    credits_owed = 0;
  bit    scan_blocks_writes = 1'b0;

  // Scrub visits owed under traffic take tag cycles that the model does not
  // place, so result edges are then left unchecked
  bit    scrub_traffic = 1'b0;

  // Output checks, after edge now

  // The reset clears every output except the payload of a miss request
  task automatic check_reset_values();
    if (result_valid || result_slot != '0 || result_lane != '0 || result_way != '0
        || result_ready || result_entry != '0)
      fail("result outputs not cleared in reset");
    if (bcast_valid || bcast_entry != '0 || miss_valid || lookup_pop)
      fail("broadcast, request or credit outputs not cleared in reset");
    if (read_data_valid || read_data != '0 || read_data_tag != '0)
      fail("read outputs not cleared in reset");
    if (evt_hit || evt_miss || evt_stall || evt_fill_drop)
      fail("counter events not cleared in reset");
    if (slice_ready || slice_idle)
      fail("slice_ready or slice_idle high in reset");
  endtask

  task automatic check_results();
    if (result_valid) begin
      lookup_t item;
      if (lookups.size() == 0)
        fail("result with no lookup outstanding");
      resolve();
      item = lookups.pop_front();
      if (!item.resolved)
        fail($sformatf("result for seq %0d lane %0d, which should be waiting", item.seq, item.lane));
      if (item.timed && item.due != now)
        fail($sformatf("result for seq %0d lane %0d on edge %0d, expected %0d", item.seq, item.lane, now, item.due));
      if (result_slot != 5'(item.seq) || result_lane != 2'(item.lane))
        fail($sformatf("result slot %0d lane %0d, expected %0d lane %0d", result_slot, result_lane, item.seq % 32, item.lane));
      if (result_way != 3'(item.way))
        fail($sformatf("seq %0d lane %0d: way %0d, expected %0d", item.seq, item.lane, result_way, item.way));
      if (evt_hit != item.hit || evt_miss != !item.hit)
        fail($sformatf("seq %0d lane %0d: hit event %0d miss event %0d", item.seq, item.lane, evt_hit, evt_miss));
      if (!pop_before)
        fail("result without its lookup_pop on the edge before");
      if (item.hit) begin
        bit ready;
        int e;
        e = item.pending;
        ready = 1'b1;
        if (e >= 0 && entries[e].allocations == item.pending_allocation)
          ready = entries[e].state != WAITING && entries[e].fill_edge + BCAST_EDGES < now;
        if (result_ready != ready)
          fail($sformatf("seq %0d lane %0d: ready %0d on a hit, expected %0d", item.seq, item.lane, result_ready, ready));
        if (!ready && result_entry != 6'(e))
          fail($sformatf("seq %0d lane %0d: waits on entry %0d, expected %0d", item.seq, item.lane, result_entry, e));
      end else begin
        if (result_ready)
          fail($sformatf("seq %0d lane %0d: a miss reported ready", item.seq, item.lane));
        if (item.entry >= 0) begin
          if (result_entry != 6'(item.entry))
            fail($sformatf("seq %0d lane %0d: miss entry %0d, expected %0d", item.seq, item.lane, result_entry, item.entry));
        end else begin
          if (result_entry >= 6'(ENTRIES) || !item.choices[result_entry])
            fail($sformatf("seq %0d lane %0d: miss took entry %0d, allowed %b", item.seq, item.lane, result_entry, item.choices));
          if (entries[result_entry].state == WAITING)
            fail($sformatf("entry %0d allocated while busy", result_entry));
          claim(int'(result_entry), item.set, item.way, full_index(item.remainder, item.set));
        end
        entries[result_entry].shown = 1'b1;
        push_queue.push_back('{entry: int'(result_entry), index: full_index(item.remainder, item.set), ready_edge: now});
      end
      progress_edge = now;
      last_result_edge = now;
      results_seen++;
      resolve();
    end else begin
      if (evt_hit || evt_miss)
        fail("hit or miss event without a result");
      if (pop_before)
        fail("lookup_pop without a result on the next edge");
      for (int n = 0; n < lookups.size(); n++)
        if (lookups[n].resolved && lookups[n].timed && lookups[n].due <= now)
          fail($sformatf("no result for seq %0d lane %0d on edge %0d", lookups[n].seq, lookups[n].lane, lookups[n].due));
    end

    if (lookup_pop) begin
      pops_seen++;
      if (pops_seen > lanes_sent)
        fail("more lookup_pop pulses than lookups");
    end
    pop_before = lookup_pop;
  endtask

  task automatic check_requests();
    bit due;
    due = push_queue.size() > 0 && push_queue[0].ready_edge <= now
          && REQUEST_CREDITS + pulses_counted - pushes >= 1;
    if (miss_valid != due)
      fail($sformatf("miss_valid %0d, expected %0d (%0d credits)", miss_valid, due, REQUEST_CREDITS + pulses_counted - pushes));
    if (miss_valid) begin
      push_t request;
      request = push_queue.pop_front();
      if (miss_entry != 6'(request.entry) || miss_index != request.index)
        fail($sformatf("request for entry %0d index %h, expected entry %0d index %h",
                       miss_entry, miss_index, request.entry, request.index));
      entries[request.entry].sent = 1'b1;
      pushes++;
      progress_edge = now;
      if (auto_fill) begin
        fill_count++;
        fills.push_back('{due: now + 1 + shader_delay, entry: request.entry,
                          data: position(request.index, fill_count)});
      end
      if (credit_hold)
        credits_owed++;
      else
        pulse_due.push_back(now + 2 + credit_delay);
    end
    pulses_counted += int'(pulse_captured);
  endtask

  task automatic check_fills_and_reads();
    bit bcast_due;
    bit drop_due;
    bit read_due;
    expect_t item;

    bcast_due = 1'b0;
    drop_due = 1'b0;
    if (bcast_expect.size() > 0 && bcast_expect[0].due == now) begin
      item = bcast_expect.pop_front();
      bcast_due = item.valid;
      drop_due = !item.valid;
      if (bcast_due && bcast_entry != 6'(item.entry))
        fail($sformatf("broadcast of entry %0d, expected %0d", bcast_entry, item.entry));
    end
    bcasts_seen += int'(bcast_due);
    drops_seen += int'(drop_due);
    if (bcast_valid != bcast_due)
      fail($sformatf("bcast_valid %0d, expected %0d", bcast_valid, bcast_due));
    if (evt_fill_drop != drop_due)
      fail($sformatf("evt_fill_drop %0d, expected %0d", evt_fill_drop, drop_due));

    read_due = read_expect.size() > 0 && read_expect[0].due == now;
    if (read_data_valid != read_due)
      fail($sformatf("read_data_valid %0d, expected %0d", read_data_valid, read_due));
    if (read_due) begin
      item = read_expect.pop_front();
      reads_seen += int'(item.valid);
      if (read_data_tag != 5'(item.entry))
        fail($sformatf("read tag %0d, expected %0d", read_data_tag, item.entry));
      if (item.valid && read_data != item.data)
        fail($sformatf("read of set %0d way %0d gave %h, expected %h", item.set, item.way, read_data, item.data));
      progress_edge = now;
    end
  endtask

  task automatic check_status();
    bit busy;
    bit unsure;

    if (ready_low_from >= 0 && now >= ready_low_from) begin
      bit expected;
      expected = !scan_held && ready_rise >= 0 && now >= ready_rise;
      if (slice_ready != expected)
        fail($sformatf("slice_ready %0d, expected %0d (rise on edge %0d)", slice_ready, expected, ready_rise));
    end

    // Idle
    busy = fill_captured_edge == now - 1 || last_result_edge == now;
    unsure = 1'b0;
    for (int n = 0; n < lookups.size(); n++)
      if (lookups[n].capture <= now - 1)
        busy = 1'b1;
    for (int e = 0; e < entry_count; e++) begin
      busy |= entries[e].state == WAITING && entries[e].shown;
      unsure |= entries[e].state == FILLED;
    end
    if (busy && slice_idle)
      fail("slice_idle with work in flight");
    if (!busy && !unsure && !slice_idle && beats.size() == 0)
      fail("slice_idle low with nothing in flight");

    // Stall events
    if (evt_stall) begin
      stall_pulses++;
      if (way_stall_start < 0 && now > way_stall_quiet_until)
        fail("evt_stall with no lookup waiting for a way");
    end
  endtask

  // Entries whose fill has surely been written are free
  task automatic settle_entries();
    bit changed;
    changed = 1'b0;
    for (int e = 0; e < entry_count; e++)
      if (entries[e].state == FILLED && now >= entries[e].fill_edge + SETTLE_EDGES
          && now >= last_read_edge + SETTLE_EDGES) begin
        entries[e].state = FREE;
        changed = 1'b1;
      end
    if (changed)
      resolve();
  endtask

  // Drivers, for capture on edge now + 1

  task automatic drive();
    lookup_valid = '0;
    fill_valid = 1'b0;
    read_valid = 1'b0;
    miss_ready = 1'b0;
    retire_pulse = 1'b0;
    pulse_captured = 1'b0;

    // Credit returns
    if (pulse_due.size() > 0 && pulse_due[0] <= now + 1) begin
      void'(pulse_due.pop_front());
      miss_ready = 1'b1;
      pulse_captured = 1'b1;
    end

    // Fills
    if (fills.size() > 0 && fills[0].due <= now + 1) begin
      fill_t fill;
      int e;
      fill = fills.pop_front();
      fill_valid = 1'b1;
      fill_entry = 6'(fill.entry);
      fill_data = fill.data;
      fill_captured_edge = now + 1;
      e = fill.entry;
      if (e < ENTRIES && entries[e].state == WAITING && entries[e].sent) begin
        bcast_expect.push_back('{due: now + 1 + BCAST_EDGES, valid: 1'b1, entry: e, set: 0, way: 0, data: '0});
        entries[e].state = FILLED;
        entries[e].fill_edge = now + 1;
        if (!scan_blocks_writes) begin
          store[entries[e].set][entries[e].way] = fill.data;
          stored[entries[e].set][entries[e].way] = 1'b1;
        end
      end else begin
        bcast_expect.push_back('{due: now + 1 + BCAST_EDGES, valid: 1'b0, entry: e, set: 0, way: 0, data: '0});
      end
      resolve();
    end

    // Retire reads
    if (reads.size() > 0 && reads[0].due <= now + 1) begin
      read_t read;
      read = reads.pop_front();
      read_valid = 1'b1;
      read_set = 6'(read.set);
      read_way = 3'(read.way);
      read_tag = 5'(read_number);
      read_expect.push_back('{due: now + 1 + READ_EDGES, valid: stored[read.set][read.way],
                               entry: read_number % 32, set: read.set, way: read.way,
                               data: store[read.set][read.way]});
      read_number++;
      last_read_edge = now + 1;
    end

    // Lookup beats, within the top's credit count
    if (beats.size() > 0 && beats[0].due <= now + 1
        && FIFO_CREDITS - (lanes_sent - pops_seen) >= $countones(beats[0].valid)) begin
      beat_t beat;
      beat = beats.pop_front();
      lookup_valid = beat.valid;
      lookup_seq = 8'(sequence_number);
      for (int k = 0; k < LANES; k++) begin
        lookup_rem[23*k +: 23] = beat.remainder[k];
        lookup_set[6*k +: 6] = 6'(beat.set[k]);
        if (beat.valid[k]) begin
          lookup_t item;
          bit timed;
          int issue;

          // One lookup leaves the request FIFO per clock
          timed = !scrub_traffic;
          for (int n = 0; n < lookups.size(); n++)
            timed &= lookups[n].timed;
          issue = now + 2;
          if (issue < last_issue + 1)
            issue = last_issue + 1;
          if (timed)
            last_issue = issue;
          item = '{seq: sequence_number, lane: k, remainder: beat.remainder[k], set: beat.set[k],
                   capture: now + 1, resolved: 1'b0, hit: 1'b0, way: 0, pending: -1,
                   pending_allocation: 0, choices: '0, entry: -1, timed: timed, issue: issue,
                   due: issue + RESULT_EDGES - 1, way_stall: 1'b0};
          lookups.push_back(item);
          lanes_sent++;
        end
      end
      sequence_number = (sequence_number + 1) % 256;
      resolve();
    end
  endtask

  // One process checks and drives every cycle, and the test steps wait for it
  event stepped;

  bit trace = 1'b0;

  always @(negedge core_clk) begin
    now = edges;
    if (trace)
      $display("%0d: rst %0d%0d lv %b rv %0d way %0d rdy %0d ent %0d pop %0d mv %0d me %0d bc %0d/%0d drop %0d rd %0d idle %0d srdy %0d stall %0d lookups %0d",
               now, reset_before, reset_now, lookup_valid, result_valid, result_way, result_ready, result_entry, lookup_pop,
               miss_valid, miss_entry, bcast_valid, bcast_entry, evt_fill_drop, read_data_valid, slice_idle, slice_ready,
               evt_stall, lookups.size());
    if (checking && now != skip_edge) begin
      if (reset_before) begin
        check_reset_values();
      end else begin
        resolve();
        check_results();
        check_requests();
        check_fills_and_reads();
        check_status();
        settle_entries();
      end
    end
    if (reset_before || reset_now)
      pulse_captured = 1'b0;
    drive();
    -> stepped;
  end

  task automatic step();
    @(stepped);
  endtask

  task automatic wait_edges(int count);
    repeat (count) step();
  endtask

  // Watchdog
  initial begin
    forever begin
      @(posedge core_clk);
      if (edges - progress_edge > WATCHDOG_EDGES)
        fail("watchdog: nothing moved at the outputs");
      if (edges > RUN_EDGES_MAX)
        fail("watchdog: the run is too long");
    end
  end

  // Test steps

  task automatic wait_quiet();
    int start;
    start = now;
    while (beats.size() > 0 || lookups.size() > 0 || fills.size() > 0 || reads.size() > 0
           || read_expect.size() > 0 || bcast_expect.size() > 0 || pulse_due.size() > 0
           || (push_queue.size() > 0 && !credit_hold)) begin
      step();
      if (now - start > WATCHDOG_EDGES)
        fail("the slice did not settle");
    end
    wait_edges(SETTLE_EDGES + 2);
  endtask

  task automatic wait_ready();
    while (!(ready_rise >= 0 && now >= ready_rise && !scan_held))
      step();
    progress_edge = now;
    step();
  endtask

  task automatic reset_slice(int cycles);
    core_rst_n = 1'b0;
    skip_edge = now + 1;
    beats.delete();
    fills.delete();
    reads.delete();
    pulse_due.delete();
    credits_owed = 0;
    model_reset();
    wait_edges(cycles);
    core_rst_n = 1'b1;
    ready_low_from = now + 1;
    ready_rise = now + 1 + READY_AFTER_RELEASE;
    step();
    model_reset();
    progress_edge = now;
  endtask

  task automatic invalidate();
    inval_start = 1'b1;
    ready_low_from = now + 2;
    ready_rise = now + 1 + READY_AFTER_INVAL;
    model_clear_tags();
    step();
    inval_start = 1'b0;
  endtask

  task automatic enter_test_mode();
    scan_mode = 1'b1;
    scan_held = 1'b1;
    ready_low_from = now + 2;
  endtask

  // The slice sweeps its tags again once scan_mode falls
  task automatic leave_test_mode();
    scan_mode = 1'b0;
    scan_held = 1'b0;
    ready_rise = now + 1 + READY_AFTER_RELEASE;
    model_clear_tags();
  endtask

  task automatic set_head(int value);
    head_seq = 8'(value);
    head = 8'(value);
    step();
    step();
    resolve();
  endtask

  // One beat of up to three lookups, each given as {set, remainder}
  task automatic beat(bit [2:0] valid, int set0, bit [22:0] rem0, int set1 = 0, bit [22:0] rem1 = 0,
                      int set2 = 0, bit [22:0] rem2 = 0, int delay = 0);
    beat_t item;
    item.due = now + 1 + delay;
    item.valid = valid;
    item.set[0] = set0;
    item.set[1] = set1;
    item.set[2] = set2;
    item.remainder[0] = rem0;
    item.remainder[1] = rem1;
    item.remainder[2] = rem2;
    beats.push_back(item);
  endtask

  task automatic lookup(int set, bit [22:0] remainder);
    beat(3'b001, set, remainder);
  endtask

  task automatic send_fill(int e, int delay = 0);
    fill_count++;
    fills.push_back('{due: now + 1 + delay, entry: e,
                      data: position(e < ENTRIES ? entries[e].index : 32'(e), fill_count)});
  endtask

  task automatic read_back(int set, int way, int delay = 0);
    reads.push_back('{due: now + 1 + delay, set: set, way: way});
  endtask

  task automatic release_credits();
    credit_hold = 1'b0;
    repeat (credits_owed)
      pulse_due.push_back(now + 1);
    credits_owed = 0;
  endtask

  task automatic fill_waiting();
    for (int e = 0; e < entry_count; e++)
      if (entries[e].state == WAITING && entries[e].sent)
        send_fill(e);
  endtask

  task automatic read_all_stored();
    for (int s = 0; s < set_count; s++)
      for (int w = 0; w < way_count; w++)
        if (stored[s][w] && entry_for(s, w) < 0)
          read_back(s, w);
    wait_quiet();
  endtask

  // Every tag invalid and every way old
  task automatic clean_start();
    invalidate();
    wait_ready();
    set_head(sequence_number);
  endtask

  function automatic bit [22:0] pattern(int number);
    return 23'(number * 32'h0002_9E37) ^ 23'h55_5555;
  endfunction

  // Resets, sweeps and test mode

  // Sets of the test-mode fills, whose word addresses differ in every bit
  localparam int SCAN_SETS [2] = '{9, 54};
  localparam int SCAN_WAYS = 5;

  task automatic test_reset();
    bit [127:0] kept [2][SCAN_WAYS];

    // Traffic, then a reset with every entry busy and requests held back
    auto_fill = 1'b0;
    credit_hold = 1'b1;
    for (int k = 0; k < entry_count; k += 2)
      beat(3'b011, k, pattern(k), k + 1, pattern(k + 1));
    wait_edges(60);
    fill_waiting();
    wait_edges(6);
    beat(3'b111, 50, pattern(100), 51, pattern(101), 52, pattern(102));
    wait_edges(3);
    reset_slice(2);
    wait_ready();

    credit_hold = 1'b0;
    auto_fill = 1'b1;
    set_head(sequence_number);
    for (int k = 0; k < 6; k++)
      lookup(k, pattern(k));
    wait_quiet();
    read_all_stored();

    // Reset in the middle of the sweep, then sweeps restarted at every step of the drain
    invalidate();
    wait_edges(30);
    reset_slice(3);
    wait_ready();
    for (int offset = 60; offset < 70; offset++) begin
      invalidate();
      wait_edges(offset);
      invalidate();
      wait_ready();
    end
    lookup(7, pattern(7));
    wait_quiet();

    // Test mode while the slice is ready and in the middle of a sweep
    enter_test_mode();
    wait_edges(12);
    leave_test_mode();
    wait_edges(20);
    enter_test_mode();
    wait_edges(5);
    leave_test_mode();
    wait_ready();

    // Fills written while scan_mode is high must not reach the data store. Ways 0
    // to 4 of sets 9 and 54 lie in both pairs.
    set_head(sequence_number);
    for (int k = 0; k < 2; k++) begin
      beat(3'b111, SCAN_SETS[k], pattern(200 + 10 * k), SCAN_SETS[k], pattern(201 + 10 * k),
           SCAN_SETS[k], pattern(202 + 10 * k));
      beat(3'b011, SCAN_SETS[k], pattern(203 + 10 * k), SCAN_SETS[k], pattern(204 + 10 * k));
    end
    wait_quiet();
    for (int k = 0; k < 2; k++)
      for (int w = 0; w < SCAN_WAYS; w++)
        kept[k][w] = store[SCAN_SETS[k]][w];
    invalidate();
    wait_ready();
    auto_fill = 1'b0;
    set_head(sequence_number);
    for (int k = 0; k < 2; k++) begin
      beat(3'b111, SCAN_SETS[k], pattern(220 + 10 * k), SCAN_SETS[k], pattern(221 + 10 * k),
           SCAN_SETS[k], pattern(222 + 10 * k));
      beat(3'b011, SCAN_SETS[k], pattern(223 + 10 * k), SCAN_SETS[k], pattern(224 + 10 * k));
    end
    wait_quiet();
    enter_test_mode();
    wait_edges(3);
    scan_blocks_writes = 1'b1;
    fill_waiting();
    wait_edges(40);
    scan_blocks_writes = 1'b0;
    leave_test_mode();
    wait_ready();
    for (int k = 0; k < 2; k++)
      for (int w = 0; w < SCAN_WAYS; w++) begin
        store[SCAN_SETS[k]][w] = kept[k][w];
        stored[SCAN_SETS[k]][w] = 1'b1;
        read_back(SCAN_SETS[k], w);
      end
    wait_quiet();
    auto_fill = 1'b1;
  endtask

  // Miss entries

  // Occupy entries 0 to count-1 with misses that wait for their fills. Entry k
  // goes to set base + (k + shift) / 8, so a shift of 4 moves entry 31 from way
  // 7 of set 3 to way 3 of set 4, into the other pair.
  task automatic occupy(int count, int base, int shift, int salt);
    for (int k = 0; k < count; k++)
      lookup(base + (k + shift) / 8, pattern(1000 * salt + k));
    wait_quiet();
  endtask

  task automatic test_entries();
    int pairs [40][2];
    int number;
    int next_set;

    auto_fill = 1'b0;

    // Hits on every waiting way, then with every other entry filled, then all
    for (int shift = 0; shift < 8; shift += 4) begin
      clean_start();
      occupy(ENTRIES, 0, shift, 1 + shift);
      for (int round = 0; round < 3; round++) begin
        for (int k = 0; k < entry_count; k += 3)
          beat(k + 2 < ENTRIES ? 3'b111 : (k + 1 < ENTRIES ? 3'b011 : 3'b001),
               (k + shift) / 8, pattern(1000 * (1 + shift) + k),
               (k + 1 + shift) / 8, pattern(1000 * (1 + shift) + k + 1),
               (k + 2 + shift) / 8, pattern(1000 * (1 + shift) + k + 2));
        wait_quiet();
        for (int e = 0; e < entry_count; e++)
          if (entries[e].state == WAITING && (round == 1 || e % 2 == 0))
            send_fill(e);
        wait_quiet();
      end
      read_all_stored();
    end

    // Exactly two entries free, at every position, then one and none
    clean_start();
    occupy(ENTRIES, 0, 0, 20);
    for (int k = 0; k < 20; k++) begin
      pairs[k][0] = k;
      pairs[k][1] = k + 20;
      pairs[20 + k][0] = 2 * k;
      pairs[20 + k][1] = 2 * k + 1;
    end
    number = 0;
    next_set = 8;
    for (int p = 0; p < 40; p++) begin
      send_fill(pairs[p][0]);
      send_fill(pairs[p][1]);
      wait_quiet();
      beat(3'b111, next_set, pattern(5000 + number), next_set + 1, pattern(5001 + number),
           0, pattern(20000));
      number += 2;
      next_set = next_set + 2 >= SETS - 1 ? 8 : next_set + 2;
      wait_quiet();
    end
    for (int k = 0; k < entry_count; k += 7) begin
      send_fill(k);
      wait_quiet();
      beat(3'b011, next_set, pattern(5000 + number), next_set + 1, pattern(5001 + number));
      number += 2;
      wait_edges(30);
      send_fill((k + 13) % ENTRIES);
      next_set = next_set + 2 >= SETS - 1 ? 8 : next_set + 2;
      wait_quiet();
    end
    fill_waiting();
    wait_quiet();

    // A miss around the edge that frees entry 31, with its way in either pair
    for (int shift = 0; shift < 8; shift += 4)
      for (int offset = -3; offset <= 4; offset++) begin
        clean_start();
        occupy(32, 0, shift, 30 + offset + shift);
        send_fill(31, 4);
        beat(3'b011, 20, pattern(7000 + offset), 21, pattern(7100 + offset), 0, 0, 4 + offset);
        wait_quiet();
        fill_waiting();
        wait_quiet();
        read_all_stored();
      end

    // Fills that name no waiting entry
    clean_start();
    lookup(3, pattern(9000));
    wait_quiet();
    send_fill(ENTRIES);
    send_fill(63);
    send_fill(1);
    send_fill(0);
    send_fill(0);
    wait_quiet();
    read_back(3, 0);
    wait_quiet();

    test_fill_writes();
    auto_fill = 1'b1;
  endtask

  // Fill writes, on arrival and from the entry

  // A fill is written into its pair on arrival unless a read from the macros of
  // that pair, or a write from an entry, takes the pair in the cycle that records
  // it. A read captured with the fill does so. Ours go to set 32, where no entry
  // is busy, in the fill's pair to hold it back or in the other pair.
  localparam int BLOCK_SET = 32;
  localparam int HELD_SET = 10;

  function automatic int pair_of(int set, int way);
    return (set ^ way) & 1;
  endfunction

  // The way of BLOCK_SET that lies in the given pair
  function automatic int block_way(int pair);
    return pair ^ (BLOCK_SET & 1);
  endfunction

  task automatic fill_beside_read(int e, bit blocked, int delay);
    int pair;
    pair = pair_of(entries[e].set, entries[e].way);
    send_fill(e, delay);
    read_back(BLOCK_SET, block_way(blocked ? pair : 1 - pair), delay);
  endtask

  // With no other entry busy, an entry written on arrival is freed on the edge
  // after its fill is captured, and slice_idle rises one edge later. A fill held
  // back by a read is written from its entry on the third edge, which frees the
  // entry, so slice_idle then rises on the fourth.
  task automatic lone_fill(int e, bit blocked);
    int capture;
    int idle_edge;
    for (int k = 0; k < entry_count; k++)
      if (k != e && entries[k].state != FREE)
        fail($sformatf("entry %0d busy beside the lone fill of entry %0d", k, e));
    capture = now + 3;
    idle_edge = capture + 2 + 2 * int'(blocked);
    fill_beside_read(e, blocked, 2);
    while (now < idle_edge + 2) begin
      step();
      if (now >= capture && slice_idle != (now >= idle_edge))
        fail($sformatf("slice_idle %0d after the fill of entry %0d captured on edge %0d (held back %0d), expected idle from edge %0d",
                       slice_idle, e, capture, blocked, idle_edge));
    end
  endtask

  // A miss into way 0 of the held set in the given pair, and its fill four edges
  // on, held back by reads of that pair on the next given number of edges
  task automatic hold_fill(int pair, int held, bit [22:0] remainder);
    int set;
    set = HELD_SET + pair;
    clean_start();
    lookup(set, remainder);
    wait_quiet();
    if (pair_of(set, 0) != pair)
      fail($sformatf("way 0 of set %0d is not in pair %0d", set, pair));
    send_fill(entry_for(set, 0), 4);
    for (int k = 0; k < held; k++)
      read_back(BLOCK_SET, block_way(pair), 4 + k);
  endtask

  task automatic test_fill_writes();
    int number;
    int set;

    // Stored ways for the reads beside the fills
    clean_start();
    auto_fill = 1'b1;
    for (int w = 0; w < way_count; w++)
      lookup(BLOCK_SET, pattern(6000 + w));
    wait_quiet();
    auto_fill = 1'b0;

    // Every entry filled in order, each fill on arrival or held back by a read in
    // its pair, over sets 0 to 6 and 57 to 63. An odd base set moves every entry
    // into the other pair, and a shift of seven moves entries 1 to 39 into a way of
    // the other parity, so each of them is held in either pair at an even and at an
    // odd set. Held fills are written from their entries while the younger entries
    // still wait, and every way is read back from the macros once its entry is free.
    number = 0;
    for (int blocked = 1; blocked >= 0; blocked--)
      for (int high = 0; high < 2; high++)
        for (int parity = 0; parity < 2; parity++)
          for (int shift = 0; shift <= 7 * blocked; shift += 7) begin
            clean_start();
            occupy(ENTRIES, high == 1 ? 58 - parity : parity, shift, 50 + number);
            for (int e = 0; e < entry_count; e++)
              fill_beside_read(e, 1'(blocked), 4 * e);
            wait_quiet();
            read_all_stored();
            number++;
          end

    // One entry alone, in every way of a low and a high set, its fill on arrival
    // and held back
    number = 0;
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < way_count; w++)
        for (int blocked = 0; blocked < 2; blocked++) begin
          set = s == 0 ? 9 : 61;
          clean_start();
          auto_fill = 1'b1;
          for (int k = 0; k < w; k++)
            lookup(set, pattern(6100 + 20 * number + k));
          wait_quiet();
          auto_fill = 1'b0;
          lookup(set, pattern(6100 + 20 * number + 19));
          wait_quiet();
          lone_fill(entry_for(set, w), blocked);
          wait_quiet();
          read_back(set, w);
          wait_quiet();
          number++;
        end

    // A fill held back by reads of its own pair on one to four edges in a row, in
    // either pair, and a hit on its way at every edge from before the fill to after
    // its write. The held entry stays busy with its fill until the reads stop, so a
    // hit that matches it then is ready. Each read must return the old data, and the
    // fill must read back.
    number = 0;
    for (int pair = 0; pair < 2; pair++)
      for (int held = 1; held <= 4; held++)
        for (int offset = -3; offset <= held + 4; offset++) begin
          hold_fill(pair, held, pattern(6500 + number));
          beat(3'b001, HELD_SET + pair, pattern(6500 + number), 0, 0, 0, 0, 4 + offset);
          wait_quiet();
          read_back(HELD_SET + pair, 0);
          wait_quiet();
          number++;
        end

    // A fill held back as above, then either its own way read while the entry holds
    // it, which the entry serves and writes through, or three reads of the other
    // pair, beside which the entry is written
    number = 0;
    for (int pair = 0; pair < 2; pair++)
      for (int held = 1; held <= 3; held++)
        for (int other = 0; other < 2; other++) begin
          hold_fill(pair, held, pattern(6700 + number));
          if (other == 1) begin
            for (int k = 0; k < 3; k++)
              read_back(BLOCK_SET, block_way(1 - pair), 4 + held + k);
          end else begin
            read_back(HELD_SET + pair, 0, 4 + held);
          end
          wait_quiet();
          read_back(HELD_SET + pair, 0);
          wait_quiet();
          number++;
        end

    // A miss around the edge on which entry 31 is written from the entry, with its
    // way in either pair. A miss may take the entry on the next edge, so the entry
    // must not be written again on that edge.
    for (int shift = 0; shift < 8; shift += 4)
      for (int offset = -3; offset <= 6; offset++) begin
        clean_start();
        occupy(32, 0, shift, 70 + offset + shift);
        fill_beside_read(31, 1'b1, 4);
        beat(3'b011, 20, pattern(7200 + offset), 21, pattern(7300 + offset), 0, 0, 4 + offset);
        wait_quiet();
        fill_waiting();
        wait_quiet();
        read_all_stored();
      end
  endtask

  // Lookups, forwarding, stalls, broadcasts and reads

  task automatic test_lookups();
    int set_a;
    int number;

    // Every way of two sets, with remainders that differ in every bit
    set_head(sequence_number);
    for (int w = 0; w < way_count; w++) begin
      lookup(40, pattern(w));
      lookup(41, ~pattern(w));
    end
    wait_quiet();

    // Hits at distances one and two in the same set, from every way to every other
    for (int s = 40; s <= 41; s++)
      for (int a = 0; a < way_count; a++)
        for (int b = 0; b < way_count; b++)
          if (a != b) begin
            bit [22:0] rem_a;
            bit [22:0] rem_b;
            rem_a = s == 40 ? pattern(a) : ~pattern(a);
            rem_b = s == 40 ? pattern(b) : ~pattern(b);
            beat(3'b111, s, rem_a, s, rem_b, 81 - s, s == 40 ? ~pattern(a) : pattern(a));
            beat(3'b111, s, rem_b, 50, pattern(300 + a), s, rem_a);
          end
    wait_quiet();
    read_all_stored();

    // One index three times in a beat, and in neighbouring beats
    set_head(sequence_number);
    beat(3'b111, 42, pattern(400), 42, pattern(400), 42, pattern(400));
    beat(3'b101, 42, pattern(401), 0, 0, 42, pattern(401));
    beat(3'b111, 42, pattern(401), 43, pattern(402), 42, pattern(400));
    wait_quiet();

    // Victim order: invalid ways first, then old ways, never a busy one
    auto_fill = 1'b0;
    set_head(sequence_number);
    for (int w = 0; w < 4; w++)
      lookup(44, pattern(500 + w));
    wait_quiet();
    fill_waiting();
    wait_quiet();
    set_head(sequence_number);
    beat(3'b111, 44, pattern(510), 44, pattern(511), 44, pattern(512));
    beat(3'b111, 44, pattern(513), 44, pattern(514), 44, pattern(515));
    wait_quiet();
    send_fill(entry_for(44, 5));
    wait_quiet();
    fill_waiting();
    wait_quiet();

    // A set with every way live stalls a miss until the head moves on
    set_head(sequence_number);
    for (int w = 0; w < way_count; w++)
      lookup(45, pattern(600 + w));
    wait_quiet();
    fill_waiting();
    wait_quiet();
    lookup(45, pattern(610));
    lookup(46, pattern(611));
    wait_edges(40);
    if (stall_pulses < 10)
      fail("a miss into a live set did not stall");
    set_head(sequence_number);
    wait_quiet();
    fill_waiting();
    wait_quiet();
    auto_fill = 1'b1;

    // Hits on a waiting way with the fill in each cycle around them
    auto_fill = 1'b0;
    set_head(sequence_number);
    set_a = 47;
    number = 0;
    for (int offset = -3; offset <= 7; offset++) begin
      int e;
      lookup(set_a, pattern(700 + number));
      wait_quiet();
      e = -1;
      for (int w = 0; w < way_count; w++)
        if (tags[set_a][w].valid && tags[set_a][w].remainder == pattern(700 + number))
          e = entry_for(set_a, w);
      send_fill(e, 4 + offset);
      beat(3'b111, set_a, pattern(700 + number), 50, pattern(300), set_a, pattern(700 + number), 4);
      wait_quiet();
      number++;
      set_a = set_a == 55 ? 47 : set_a + 1;
    end
    auto_fill = 1'b1;

    // Requests held for want of credits, and credits returned late
    set_head(sequence_number);
    credit_hold = 1'b1;
    beat(3'b111, 56, pattern(800), 57, pattern(801), 58, pattern(802));
    beat(3'b111, 56, pattern(803), 57, pattern(804), 58, pattern(805));
    wait_edges(30);
    release_credits();
    credit_delay = 3;
    beat(3'b111, 59, pattern(806), 60, pattern(807), 61, pattern(808));
    beat(3'b111, 59, pattern(809), 60, pattern(810), 61, pattern(811));
    wait_quiet();
    credit_delay = 0;

    // Reads every clock in both pairs, while fills arrive
    shader_delay = 0;
    for (int k = 0; k < way_count; k++)
      beat(3'b001, 62, pattern(900 + k));
    for (int k = 0; k < 40; k++) begin
      step();
      for (int w = 0; w < way_count; w++)
        if (stored[62][(k + w) % WAYS] && reads.size() == 0) begin
          int e;
          e = entry_for(62, (k + w) % WAYS);
          if (e < 0 || (entries[e].state == FILLED && entries[e].fill_edge <= now - 1))
            read_back(62, (k + w) % WAYS);
        end
      for (int w = 0; w < way_count; w++)
        if (stored[40][(k + 3 * w) % WAYS] && reads.size() < 2)
          read_back(40, (k + 3 * w) % WAYS, 1);
    end
    wait_quiet();
    read_all_stored();
    shader_delay = 4;

    // Scrub visits in idle tag cycles leave old ways replaceable
    for (int k = 0; k < 40; k++) begin
      retire_pulse = 1'b1;
      step();
    end
    set_head(sequence_number);
    for (int k = 0; k < 6; k++)
      beat(3'b111, 40, pattern(1200 + k), 41, pattern(1300 + k), 45, pattern(1400 + k));
    wait_quiet();
    read_all_stored();

    // Every lane mask into an idle slice, where the request FIFO passes the first valid lane straight through
    for (int mask = 1; mask < 8; mask++) begin
      set_head(sequence_number);
      beat(3'(mask), 30, pattern(420 + 3 * mask), 31, pattern(421 + 3 * mask), 32, pattern(422 + 3 * mask));
      wait_quiet();
    end

    // A miss into an old way keeps no bit of the tag it replaces, in every way
    for (int w = 0; w < way_count; w++) begin
      set_head(sequence_number);
      for (int k = 0; k < way_count; k++)
        lookup(20 + w, k == w ? 23'h7F_FFFF : pattern(1500 + 8 * w + k));
      wait_quiet();
      set_head(sequence_number);
      for (int k = 0; k < w; k++)
        lookup(20 + w, pattern(1500 + 8 * w + k));
      lookup(20 + w, 23'h00_0000);
      wait_quiet();
      lookup(20 + w, 23'h00_0000);
      wait_quiet();
    end
  endtask

  // Steady hits at a slice's share of the top's workload

  // Each lane of a beat carries an index of this slice with probability 1/8, every
  // lookup is read back as its triangle retires, and the head trails the sequence
  // number as the queue's would. This run gives the activity for power.
  localparam int WORKLOAD_SETS = 48;
  localparam int WORKLOAD_EDGES = 4000;
  localparam int HEAD_LAG = 12;

  task automatic test_workload();
    int ways [WORKLOAD_SETS][2];

    // First pass loads two ways of each set
    set_head(sequence_number);
    for (int s = 0; s < WORKLOAD_SETS; s++)
      beat(3'b011, s, pattern(3000 + 2 * s), s, pattern(3001 + 2 * s));
    wait_quiet();
    for (int s = 0; s < WORKLOAD_SETS; s++)
      for (int k = 0; k < 2; k++)
        for (int w = 0; w < way_count; w++)
          if (tags[s][w].valid && tags[s][w].remainder == pattern(3000 + 2 * s + k))
            ways[s][k] = w;

    // Later passes hit on every lookup
    scrub_traffic = 1'b1;
    for (int n = 0; n < WORKLOAD_EDGES; n++) begin
      bit [2:0] valid;
      int set [LANES];
      int pick [LANES];
      for (int k = 0; k < LANES; k++) begin
        valid[k] = $urandom_range(7) == 0;
        set[k] = $urandom_range(WORKLOAD_SETS - 1);
        pick[k] = $urandom_range(1);
        if (valid[k])
          read_back(set[k], ways[set[k]][pick[k]], 8);
      end
      beat(valid, set[0], pattern(3000 + 2 * set[0] + pick[0]), set[1], pattern(3000 + 2 * set[1] + pick[1]),
           set[2], pattern(3000 + 2 * set[2] + pick[2]));
      head_seq = 8'(sequence_number - HEAD_LAG);
      head = head_seq;
      retire_pulse = 1'b1;
      step();
    end
    wait_quiet();
    scrub_traffic = 1'b0;
  endtask

  // Run

  initial begin
    int slice_number;

    core_rst_n = 1'b0;
    slice_id = 3'd5;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    lookup_valid = '0;
    lookup_seq = '0;
    lookup_rem = '0;
    lookup_set = '0;
    head_seq = '0;
    retire_pulse = 1'b0;
    inval_start = 1'b0;
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_entry = '0;
    fill_data = '0;
    read_valid = 1'b0;
    read_set = '0;
    read_way = '0;
    read_tag = '0;
    for (int s = 0; s < set_count; s++)
      for (int w = 0; w < way_count; w++)
        stored[s][w] = 1'b0;
    for (int e = 0; e < entry_count; e++)
      entries[e] = '{state: FREE, sent: 1'b0, set: 0, way: 0, index: '0, fill_edge: -100, allocations: 0, shown: 1'b0};
    model_reset();

    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("slice=%d", slice_number))
      slice_id = 3'(slice_number);

    // Reset at the minimum length from whatever state the flops start in
    step();
    checking = 1'b1;
    reset_slice(2);
    wait_ready();

    case (test_name)
      "workload": test_workload();
      "reset": test_reset();
      "entries": test_entries();
      "lookups": test_lookups();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    wait_quiet();
    if (!failed) begin
      $display("edges %0d, results %0d, requests %0d, broadcasts %0d, dropped fills %0d, reads checked %0d",
               now, results_seen, pushes, bcasts_seen, drops_seen, reads_seen);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
