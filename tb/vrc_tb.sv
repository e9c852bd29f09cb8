`timescale 1ns/1ps

// Self-checking testbench of vrc_top at its ports
module vrc_tb;

  import vrc_tb_pkg::*;
  import vrc_expect_pkg::*;

  // Interface figures
  localparam int CORE_RESET_CYCLES = 2;
  localparam int HRESET_CYCLES = 4;
  localparam int RESET_ACTS_EDGES = 5;
  localparam int INIT_MIN_CYCLES = 64;
  localparam int INIT_MAX_CYCLES = 100;
  localparam int MISS_ENTRIES_MIN = 16;
  localparam int MISS_ENTRIES_MAX = 40;
  localparam int SLICES = 8;
  localparam int SLICE_WAYS = 8;
  localparam int BLOCK_TRIANGLES = 34;
  localparam int QUEUE_TRIANGLES = 32;
  localparam int LOOKUP_BOUND = 10;
  localparam int RETIRE_BOUND = 9;
  localparam int CORE_WAIT_MIN = 3;
  localparam int CORE_WAIT_MAX = 10;
  localparam int SCAN_CHAINS = 38;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Bench limits
  localparam int WATCHDOG_EDGES = 6000;
  localparam longint RUN_EDGES_MAX = 400000;
  localparam real MODEL_RATE_SHARE = 0.95;
  localparam int WINDOW_REQUESTS = 1000;
  localparam int SINGLE_TRIANGLES = 390;
  localparam int ENTRY_REUSE_MIN = 8;
  localparam int ENTRY_CYCLE_FULL = 9;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_CORE_STATUS = 12'h00C;
  localparam logic [11:0] REG_TRIANGLES_IN = 12'h010;
  localparam logic [11:0] REG_TRIANGLES_OUT = 12'h014;
  localparam logic [11:0] REG_HITS = 12'h018;
  localparam logic [11:0] REG_MISSES = 12'h01C;
  localparam logic [11:0] REG_STALL_CYCLES = 12'h020;
  localparam logic [11:0] REG_FILLS_DROPPED = 12'h024;
  localparam logic [11:0] REG_DRAWS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h5652_4301;

  // Ports

  logic          core_clk;
  logic          core_rst_n;
  logic          idx_valid;
  logic          idx_ready;
  logic [95:0]   idx_data;
  logic [7:0]    idx_batch;
  logic          idx_draw_start;
  logic          prim_valid;
  logic          prim_ready;
  logic [383:0]  prim_data;
  logic [7:0]    prim_batch;
  logic          shreq_valid;
  logic          shreq_ready;
  logic [31:0]   shreq_index;
  logic [8:0]    shreq_tag;
  logic          fill_valid;
  logic          fill_ready;
  logic [8:0]    fill_tag;
  logic [127:0]  fill_data;
  logic          hclk;
  logic          hresetn;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en;
  logic          scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  vrc_top dut (.*);

  // The only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // Clocks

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

  // hclk starts at an odd phase so that the clocks never share an edge early on
  initial begin
    hclk = 1'b0;
    #0.313;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  longint core_edge = 0;

  always @(posedge core_clk) core_edge <= core_edge + 1;

  // Run state

  string  test_name = "workload";
  bit     trace = 1'b0;
  bit     failed = 1'b0;
  bit     checking = 1'b0;
  longint progress_edge = 0;

  task automatic fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s: %s (core edge %0d, %0t)", test_name, message, core_edge, $time);
    failed = 1'b1;
    $finish;
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Traffic settings

  int shader_min;
  int shader_max;
  int shader_order;
  bit shader_hold;
  int shreq_stall_percent;
  int shreq_stall_longest;
  int prim_stall_percent;
  int prim_stall_longest;
  bit prim_hold;
  bit shreq_hold;
  int idx_gap_percent;

  task automatic traffic_defaults();
    shader_min = 8;
    shader_max = 8;
    shader_order = 0;
    shader_hold = 1'b0;
    shreq_stall_percent = 0;
    shreq_stall_longest = 1;
    prim_stall_percent = 0;
    prim_stall_longest = 1;
    prim_hold = 1'b0;
    shreq_hold = 1'b0;
    idx_gap_percent = 0;
  endtask

  task automatic set_shader(int shortest, int longest, int order = 0);
    shader_min = shortest;
    shader_max = longest;
    shader_order = order;
  endtask

  // Scoreboard

  typedef struct {
    triangle_t triangle;
    longint    accept_edge;
    longint    complete_edge;
    longint    head_edge;
    longint    shown_edge;
    longint    request_edge;
  } flight_t;

  flight_t flights[$];
  int      live_refs[index_t];
  int      fetch_tag[index_t];
  index_t  tag_index[int];
  bit      loaded[index_t];
  bit      requested[index_t];
  int      draw_older = -1;
  longint  draw_gate_edge = 0;
  bit      once_mode = 1'b0;
  longint  request_log[$];
  int      request_entry_log[$];
  longint  reuse_log[$];
  longint  fill_seen_edge[int];
  longint  leave_log[$];
  realtime leave_time_log[$];
  int      sequence_count = 0;

  int      miss_entries = MISS_ENTRIES_MAX;
  bit      retire_bound_on = 1'b0;
  bit      lookup_bound_on = 1'b0;
  int      worst_retire = 0;
  int      worst_lookup = 0;

  int unsigned count_in = 0;
  int unsigned count_out = 0;
  int unsigned count_misses = 0;
  int unsigned count_dropped = 0;
  int unsigned count_draws = 0;
  bit          count_enabled = 1'b1;

  task automatic zero_counts();
    count_in = 0;
    count_out = 0;
    count_misses = 0;
    count_dropped = 0;
    count_draws = 0;
  endtask

  // Shader model

  typedef struct {
    logic [8:0]   tag;
    index_t       index;
    longint       due;
    bit           bogus;
    bit           keep;
    logic [127:0] data;
  } fill_t;

  fill_t shader_queue[$];
  fill_t bogus_queue[$];
  fill_t fill_now;
  bit    fill_busy = 1'b0;

  // Reset tracking at the core ports

  bit     port_closed = 1'b1;
  int     fall_edges = 1000;
  longint init_start_edge = 0;
  longint open_edge = 0;
  bit     core_rst_seen = 1'b0;

  function automatic int same_slice_most(triangle_t triangle);
    int most = 1;
    for (int lane = 0; lane < 3; lane++) begin
      int same = 0;
      for (int other = 0; other < 3; other++)
        same += int'(slice_of(triangle.indices[lane]) == slice_of(triangle.indices[other]));
      if (same > most)
        most = same;
    end
    return most;
  endfunction

  task automatic flush_core();
    flights.delete();
    live_refs.delete();
    fetch_tag.delete();
    tag_index.delete();
    loaded.delete();
    draw_older = -1;
    draw_gate_edge = 0;
    shader_queue.delete();
    sequence_count = 0;
    zero_counts();
    count_enabled = 1'b1;
    port_closed = 1'b1;
    if (fill_busy && !fill_now.keep) begin
      fill_busy = 1'b0;
      fill_valid <= 1'b0;
    end
  endtask

  // Core ports: reset closure, transfers and stability

  logic         shreq_waiting = 1'b0;
  logic [31:0]  shreq_held_index;
  logic [8:0]   shreq_held_tag;
  bit           shreq_shown = 1'b0;
  longint       shreq_rise_edge = 0;
  logic         prim_waiting = 1'b0;
  logic [383:0] prim_held_data;
  logic [7:0]   prim_held_batch;

  task automatic watch_reset();
    if (!core_rst_n) begin
      if (core_rst_seen)
        fall_edges = 0;
      core_rst_seen = 1'b0;
      init_start_edge = core_edge + 1;
    end else begin
      core_rst_seen = 1'b1;
    end
    if (scan_mode)
      init_start_edge = core_edge + 1;
    if (fall_edges < 1000)
      fall_edges++;
    if (fall_edges == RESET_ACTS_EDGES + 1) begin
      if (trace)
        $display("%0d: core reset has acted", core_edge);
      flush_core();
    end

    if (port_closed && fall_edges > RESET_ACTS_EDGES) begin
      if (prim_valid || shreq_valid)
        fail($sformatf("%s high %0d edges after core_rst_n fell", prim_valid ? "prim_valid" : "shreq_valid",
                       fall_edges));
      if (idx_ready || fill_ready) begin
        if (!core_rst_n || scan_mode)
          fail("a core port opened during reset or with scan_mode high");
        else if (core_edge - init_start_edge < INIT_MIN_CYCLES - 1)
          fail($sformatf("a core port opened %0d cycles after reset, before the tag initialisation",
                         core_edge - init_start_edge));
        else if (!(idx_ready && fill_ready))
          fail("idx_ready and fill_ready did not rise together");
        else begin
          port_closed = 1'b0;
          open_edge = core_edge;
          if (trace)
            $display("%0d: core ports open", core_edge);
        end
      end else if (core_rst_n && !scan_mode && core_edge - init_start_edge > INIT_MAX_CYCLES + 2) begin
        fail("idx_ready and fill_ready still low 100 cycles after reset");
      end
    end else if (!fill_ready && fall_edges > RESET_ACTS_EDGES) begin
      fail("fill_ready low while the core is out of reset and initialised");
    end
  endtask

  longint bogus_taken_edge = 0;

  task automatic watch_fill();
    if (!(fill_valid && fill_ready))
      return;
    progress_edge = core_edge;
    if (fill_now.bogus) begin
      bogus_taken_edge = core_edge;
      if (count_enabled)
        count_dropped++;
      return;
    end
    if (trace)
      $display("%0d: fill tag 0x%03h", core_edge, fill_now.tag);
    tag_index.delete(int'(fill_now.tag));
    fetch_tag.delete(fill_now.index);
    fill_seen_edge[int'(fill_now.tag)] = core_edge;
    foreach (flights[number])
      for (int lane = 0; lane < 3; lane++)
        if (flights[number].triangle.indices[lane] == fill_now.index
            && flights[number].complete_edge < core_edge + 4)
          flights[number].complete_edge = core_edge + 4;
  endtask

  task automatic watch_request();
    int slice;
    int entry;
    int latency;
    fill_t answer;

    if (shreq_waiting && fall_edges > RESET_ACTS_EDGES + 1) begin
      if (shreq_valid !== 1'b1 || shreq_index !== shreq_held_index || shreq_tag !== shreq_held_tag)
        fail("shader request changed or fell before shreq_ready");
    end
    if (shreq_valid && !shreq_shown) begin
      shreq_shown = 1'b1;
      shreq_rise_edge = core_edge - 1;
    end
    shreq_waiting = shreq_valid && !shreq_ready;
    shreq_held_index = shreq_index;
    shreq_held_tag = shreq_tag;
    if (!(shreq_valid && shreq_ready))
      return;

    progress_edge = core_edge;
    shreq_shown = 1'b0;
    if (trace)
      $display("%0d: request 0x%08h tag 0x%03h", core_edge, shreq_index, shreq_tag);
    slice = int'(shreq_tag[8:6]);
    entry = int'(shreq_tag[5:0]);
    if ($isunknown({shreq_index, shreq_tag}))
      fail("shader request with unknown bits");
    if (slice != slice_of(shreq_index))
      fail($sformatf("request tag 0x%03h names slice %0d for index 0x%08h of slice %0d",
                     shreq_tag, slice, shreq_index, slice_of(shreq_index)));
    if (entry >= miss_entries)
      fail($sformatf("request tag 0x%03h names no miss entry", shreq_tag));
    if (tag_index.exists(int'(shreq_tag)))
      fail($sformatf("request tag 0x%03h reused while outstanding", shreq_tag));
    if (!live_refs.exists(shreq_index))
      fail($sformatf("request for index 0x%08h that no queued triangle needs", shreq_index));
    if (fetch_tag.exists(shreq_index))
      fail($sformatf("second request for index 0x%08h while it is fetched", shreq_index));
    if (once_mode && requested.exists(shreq_index))
      fail($sformatf("index 0x%08h requested twice where nothing can evict it", shreq_index));

    tag_index[int'(shreq_tag)] = shreq_index;
    fetch_tag[shreq_index] = int'(shreq_tag);
    loaded[shreq_index] = 1'b1;
    requested[shreq_index] = 1'b1;
    reuse_log.push_back(fill_seen_edge.exists(int'(shreq_tag)) ? core_edge - fill_seen_edge[int'(shreq_tag)] : -1);
    request_log.push_back(core_edge);
    request_entry_log.push_back(entry);
    if (count_enabled)
      count_misses++;
    for (int number = flights.size() - 1; number >= 0; number--) begin
      bit found = 1'b0;
      for (int lane = 0; lane < 3; lane++)
        found |= flights[number].triangle.indices[lane] == shreq_index;
      if (found) begin
        if (flights[number].request_edge < 0)
          flights[number].request_edge = shreq_rise_edge;
        break;
      end
    end

    latency = $urandom_range(shader_max, shader_min);
    answer.tag = shreq_tag;
    answer.index = shreq_index;
    answer.due = core_edge + latency;
    answer.bogus = 1'b0;
    answer.keep = 1'b0;
    answer.data = position(shreq_index);
    shader_queue.push_back(answer);
  endtask

  // Once the triangles ahead of a draw start have left, the tags are swept and no beat is taken for
  // the sweep's 64 clocks
  task automatic draw_drained();
    if (tag_index.num() > 0)
      fail("requests outstanding when a draw start went ahead");
    loaded.delete();
    draw_older = -1;
    draw_gate_edge = core_edge + INIT_MIN_CYCLES;
  endtask

  task automatic watch_primitive();
    flight_t flight;
    logic [383:0] expected;

    if (prim_waiting && fall_edges > RESET_ACTS_EDGES + 1) begin
      if (prim_valid !== 1'b1 || prim_data !== prim_held_data || prim_batch !== prim_held_batch)
        fail("primitive changed or fell before prim_ready");
    end
    prim_waiting = prim_valid && !prim_ready;
    prim_held_data = prim_data;
    prim_held_batch = prim_batch;
    if (!prim_valid)
      return;
    if (flights.size() == 0) begin
      if (fall_edges > RESET_ACTS_EDGES)
        fail("primitive offered with no triangle outstanding");
      return;
    end
    if (flights[0].shown_edge < 0)
      flights[0].shown_edge = core_edge - 1;
    if (!prim_ready)
      return;

    progress_edge = core_edge;
    flight = flights.pop_front();
    if (trace)
      $display("%0d: primitive of 0x%08h 0x%08h 0x%08h", core_edge, flight.triangle.indices[0],
               flight.triangle.indices[1], flight.triangle.indices[2]);
    expected = primitive_of(flight.triangle);
    for (int lane = 0; lane < 3; lane++) begin
      index_t index = flight.triangle.indices[lane];
      if (prim_data[128*lane +: 128] !== expected[128*lane +: 128])
        fail($sformatf("vertex %0d of triangle (0x%08h 0x%08h 0x%08h) is %032h, expected %032h", lane,
                       flight.triangle.indices[0], flight.triangle.indices[1], flight.triangle.indices[2],
                       prim_data[128*lane +: 128], expected[128*lane +: 128]));
      if (!loaded.exists(index))
        fail($sformatf("index 0x%08h left without a request since the tags were cleared", index));
      live_refs[index]--;
      if (live_refs[index] == 0)
        live_refs.delete(index);
    end
    if (prim_batch !== flight.triangle.batch)
      fail($sformatf("batch %0d where %0d was sent", prim_batch, flight.triangle.batch));

    if (retire_bound_on) begin
      longint start = flight.complete_edge > flight.head_edge ? flight.complete_edge : flight.head_edge;
      int latency = int'(flight.shown_edge - start);
      if (latency > worst_retire)
        worst_retire = latency;
      if (latency > RETIRE_BOUND)
        fail($sformatf("primitive shown %0d cycles after its triangle was a complete head", latency));
    end
    if (lookup_bound_on && flight.request_edge >= 0) begin
      int latency = int'(flight.request_edge - flight.accept_edge);
      if (latency > worst_lookup)
        worst_lookup = latency;
      if (latency > LOOKUP_BOUND)
        fail($sformatf("first request rose %0d cycles after its index transfer", latency));
    end

    if (flights.size() > 0)
      flights[0].head_edge = core_edge;
    if (draw_older > 0) begin
      draw_older--;
      if (draw_older == 0)
        draw_drained();
    end
    if (count_enabled)
      count_out++;
    leave_log.push_back(core_edge);
    leave_time_log.push_back($realtime);
  endtask

  task automatic watch_index();
    flight_t flight;
    if (!(idx_valid && idx_ready))
      return;
    progress_edge = core_edge;
    if (trace)
      $display("%0d: beat 0x%024h draw %0d", core_edge, idx_data, idx_draw_start);
    for (int lane = 0; lane < 3; lane++)
      flight.triangle.indices[lane] = idx_data[32*lane +: 32];
    flight.triangle.batch = idx_batch;
    flight.triangle.draw_start = idx_draw_start;
    flight.accept_edge = core_edge;
    flight.complete_edge = core_edge + 6 + same_slice_most(flight.triangle);
    flight.head_edge = flights.size() == 0 ? core_edge : -1;
    flight.shown_edge = -1;
    flight.request_edge = -1;
    if (draw_older >= 0 || core_edge < draw_gate_edge)
      fail("beat taken while a draw start was held");
    if (idx_draw_start) begin
      if (count_enabled)
        count_draws++;
      draw_older = flights.size();
      if (draw_older == 0)
        draw_drained();
    end
    flights.push_back(flight);
    for (int lane = 0; lane < 3; lane++)
      live_refs[flight.triangle.indices[lane]]++;
    sequence_count++;
    if (count_enabled)
      count_in++;
    if (flights.size() > BLOCK_TRIANGLES)
      fail($sformatf("%0d triangles inside the block", flights.size()));
  endtask

  task automatic drive_shader();
    int pick;
    if (fill_valid && fill_ready)
      fill_busy = 1'b0;
    if (fill_busy)
      return;
    pick = -1;
    if (bogus_queue.size() > 0 && (!port_closed || bogus_queue[0].keep)) begin
      fill_now = bogus_queue.pop_front();
      pick = 0;
    end else if (!shader_hold) begin
      for (int number = 0; number < shader_queue.size(); number++) begin
        if (shader_queue[number].due > core_edge + 1)
          continue;
        if (pick < 0 || shader_order == 2 || (shader_order == 1 && chance(40)))
          pick = number;
        if (shader_order == 0)
          break;
      end
      if (pick >= 0) begin
        fill_now = shader_queue[pick];
        shader_queue.delete(pick);
      end
    end
    if (pick >= 0) begin
      fill_busy = 1'b1;
      fill_valid <= 1'b1;
      fill_tag <= fill_now.tag;
      fill_data <= fill_now.data;
    end else begin
      fill_valid <= 1'b0;
      fill_tag <= 9'($urandom);
      fill_data <= {4{$urandom}};
    end
  endtask

  int prim_stall_left = 0;
  int shreq_stall_left = 0;

  task automatic drive_ready();
    if (prim_hold) begin
      prim_ready <= 1'b0;
    end else if (prim_stall_left > 0) begin
      prim_stall_left--;
      prim_ready <= 1'b0;
    end else if (chance(prim_stall_percent)) begin
      prim_stall_left = $urandom_range(prim_stall_longest, 1) - 1;
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= 1'b1;
    end
    if (shreq_hold) begin
      shreq_ready <= 1'b0;
    end else if (shreq_stall_left > 0) begin
      shreq_stall_left--;
      shreq_ready <= 1'b0;
    end else if (chance(shreq_stall_percent)) begin
      shreq_stall_left = $urandom_range(shreq_stall_longest, 1) - 1;
      shreq_ready <= 1'b0;
    end else begin
      shreq_ready <= 1'b1;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      watch_reset();
      if (fall_edges > RESET_ACTS_EDGES && $isunknown({idx_ready, prim_valid, shreq_valid, fill_ready}))
        fail("a valid or ready output is unknown");
      watch_fill();
      watch_request();
      watch_primitive();
      watch_index();
      if (core_edge - progress_edge > WATCHDOG_EDGES)
        fail("watchdog: nothing moved at the ports");
      if (core_edge > RUN_EDGES_MAX)
        fail("watchdog: the run is too long");
    end
    drive_shader();
    drive_ready();
  end

  // AHB monitor

  bit ahb_checking = 1'b0;
  bit ahb_data_phase = 1'b0;
  bit ahb_error_first = 1'b0;
  int ahb_reset_edges = 0;

  always @(posedge hclk) begin
    if (ahb_checking) begin
      if (!hresetn) begin
        // The synchronous reset has acted from the second low edge on
        if (ahb_reset_edges > 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("AHB slave gives hreadyout %b and hresp %b on the %0dth edge of hresetn low",
                         ahb_hreadyout, ahb_hresp, ahb_reset_edges + 1));
        ahb_reset_edges++;
        ahb_data_phase = 1'b0;
        ahb_error_first = 1'b0;
      end else begin
        ahb_reset_edges = 0;
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("ahb_hreadyout or ahb_hresp unknown");
        if (!ahb_data_phase) begin
          if (!ahb_hreadyout || ahb_hresp)
            fail("AHB slave answered with no transfer in its data phase");
        end else if (ahb_hresp && !ahb_hreadyout) begin
          ahb_error_first = 1'b1;
        end else if (ahb_hresp != ahb_error_first) begin
          fail("AHB ERROR response not two cycles long");
        end
        if (ahb_hreadyout) begin
          ahb_data_phase = ahb_hsel && ahb_htrans[1];
          ahb_error_first = 1'b0;
        end
      end
    end
  end

  // AHB master: single transfers, or two with overlapped phases

  typedef struct {
    bit          aborted;
    bit          error;
    logic [31:0] data;
    int          waits;
  } ahb_result_t;

  // The master drives on falling edges of hclk, so that no drive meets a sampling edge
  task automatic ahb_address(bit write, logic [11:0] address, logic [2:0] size, logic [1:0] kind);
    ahb_hsel = 1'b1;
    ahb_htrans = kind;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
  endtask

  // Called on a falling edge: the address phase is on the next rising edge with ahb_hready high
  task automatic ahb_now(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                         output ahb_result_t result, input logic [2:0] size = 3'd2,
                         input logic [1:0] kind = 2'b10);
    result.aborted = 1'b0;
    result.error = 1'b0;
    result.data = 'x;
    result.waits = 0;
    ahb_address(write, address, size, kind);
    do begin
      @(posedge hclk);
      if (!hresetn) begin
        @(negedge hclk);
        ahb_idle();
        result.aborted = 1'b1;
        return;
      end
    end while (!ahb_hready);
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = write_data;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        result.aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout)
        break;
      result.waits++;
    end
    result.error = ahb_hresp;
    result.data = ahb_hrdata;
    progress_edge = core_edge;
    @(negedge hclk);
    ahb_hwdata = $urandom;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output ahb_result_t result, input logic [2:0] size = 3'd2,
                              input logic [1:0] kind = 2'b10);
    @(negedge hclk);
    ahb_now(write, address, write_data, result, size, kind);
  endtask

  function automatic bit core_register(logic [11:0] address);
    return address >= REG_CONTROL && address <= REG_DRAWS;
  endfunction

  task automatic check_waits(logic [11:0] address, ahb_result_t result);
    if (!core_register(address) && result.waits != 0)
      fail($sformatf("register 0x%03h took %0d wait states", address, result.waits));
    if (core_register(address) && (result.waits < CORE_WAIT_MIN || result.waits > CORE_WAIT_MAX))
      fail($sformatf("core register 0x%03h took %0d wait states", address, result.waits));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b0, address, 32'h0, result);
    if (result.aborted || result.error)
      fail($sformatf("read of register 0x%03h ended with ERROR", address));
    check_waits(address, result);
    data = result.data;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_result_t result;
    ahb_transfer(1'b1, address, data, result);
    if (result.aborted || result.error)
      fail($sformatf("write of register 0x%03h ended with ERROR", address));
    check_waits(address, result);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data & mask, expected & mask));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] address, logic [2:0] size = 3'd2);
    ahb_result_t result;
    ahb_transfer(write, address, $urandom, result, size);
    if (!result.error)
      fail($sformatf("%s of 0x%03h size %0d ended with OKAY", write ? "write" : "read", address, size));
    if (result.waits != 1)
      fail($sformatf("ERROR for 0x%03h came after %0d wait states", address, result.waits));
  endtask

  task automatic count_clear();
    reg_write(REG_CONTROL, {30'b0, 1'b1, count_enabled});
    zero_counts();
  endtask

  // Index driver and waits

  // Drives in the low phase of core_clk, so that no drive meets a sampling edge
  task automatic send(triangle_t triangle);
    if (core_clk)
      @(negedge core_clk);
    idx_valid = 1'b1;
    idx_data = triangle.indices;
    idx_batch = triangle.batch;
    idx_draw_start = triangle.draw_start;
    do
      @(posedge core_clk);
    while (idx_ready !== 1'b1);
    @(negedge core_clk);
    idx_valid = 1'b0;
    idx_data = {3{$urandom}};
    idx_batch = 8'($urandom);
    idx_draw_start = 1'($urandom);
    while (chance(idx_gap_percent))
      @(negedge core_clk);
  endtask

  task automatic send3(index_t first, index_t second, index_t third, bit draw_start = 1'b0);
    send(make_triangle(first, second, third, $urandom, draw_start));
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
    progress_edge = core_edge;
  endtask

  task automatic drain();
    while (flights.size() > 0 || tag_index.num() > 0 || fill_busy || bogus_queue.size() > 0)
      @(posedge core_clk);
    wait_edges(4);
  endtask

  // Test code looks at the monitor's state on the falling edge, after the rising edge's updates
  task automatic wait_ready();
    while (fall_edges <= RESET_ACTS_EDGES + 1)
      @(negedge core_clk);
    do
      @(negedge core_clk);
    while (port_closed);
    progress_edge = core_edge;
  endtask

  // Core registers answer only once CORE_READY has crossed to hclk
  task automatic wait_core_ready();
    logic [31:0] status;
    wait_ready();
    do
      reg_read(REG_STATUS, status);
    while (!status[0]);
  endtask

  // Starts the segment logs and the once-only request check
  task automatic segment(bit once);
    request_log.delete();
    request_entry_log.delete();
    reuse_log.delete();
    fill_seen_edge.delete();
    leave_log.delete();
    leave_time_log.delete();
    requested.delete();
    once_mode = once;
  endtask

  function automatic real log_rate(longint log[$], int first, int last);
    if (last >= log.size() || first >= last)
      return 0.0;
    return real'(last - first) / real'(log[last] - log[first]);
  endfunction

  task automatic check_counters();
    drain();
    wait_edges(8);
    reg_expect(REG_TRIANGLES_IN, count_in);
    reg_expect(REG_TRIANGLES_OUT, count_out);
    reg_expect(REG_MISSES, count_misses);
    reg_expect(REG_HITS, 3 * count_in - count_misses);
    reg_expect(REG_FILLS_DROPPED, count_dropped);
    reg_expect(REG_DRAWS, count_draws);
    reg_expect(REG_CONTROL, {31'b0, count_enabled});
    reg_expect(REG_CORE_STATUS, 32'h0000_0001, 32'h0000_3F01);
  endtask

  // Resets

  task automatic core_reset_at(int cycles);
    core_rst_n = 1'b0;
    #(real'(cycles) * core_period_ns);
    core_rst_n = 1'b1;
  endtask

  // Asserted between two core edges, as a pin asynchronous to core_clk
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(posedge core_clk);
    #(real'($urandom_range(core_low_ps + core_high_ps - 20, 20)) / 1000.0);
    core_reset_at(cycles);
  endtask

  task automatic ahb_reset(int cycles = HRESET_CYCLES);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Index sources

  index_t recent[$];
  index_t next_cold = 32'h0100_0000;
  int     next_remainder = 32'h40_0000;

  function automatic index_t fresh_index();
    next_cold += index_t'($urandom_range(5, 1));
    return next_cold;
  endfunction

  function automatic index_t cold_in(int slice, int set_number);
    next_remainder++;
    return index_for(slice, set_number, next_remainder);
  endfunction

  // Crowded indices pile sixteen onto four sets, so that ways are evicted
  function automatic index_t pick_index(int cold_percent, int crowd_percent);
    index_t index;
    int draw = $urandom_range(99);
    if (draw < crowd_percent)
      index = index_for($urandom_range(3), 7, 32'h9000 + $urandom_range(15));
    else if (draw < crowd_percent + cold_percent || recent.size() == 0)
      index = fresh_index();
    else
      index = recent[$urandom_range(recent.size() - 1)];
    recent.push_back(index);
    if (recent.size() > 600)
      void'(recent.pop_front());
    return index;
  endfunction

  function automatic triangle_t random_triangle(int cold_percent, int crowd_percent, int repeat_percent,
                                                int draw_percent);
    index_t indices [3];
    for (int lane = 0; lane < 3; lane++)
      indices[lane] = pick_index(cold_percent, crowd_percent);
    if (chance(repeat_percent))
      indices[$urandom_range(2)] = indices[$urandom_range(2)];
    return make_triangle(indices[0], indices[1], indices[2], $urandom, chance(draw_percent));
  endfunction

  // Background traffic for resets in mid-traffic
  bit background_on = 1'b0;
  bit background_running = 1'b0;

  task automatic background_start();
    background_on = 1'b1;
    background_running = 1'b1;
    fork
      begin
        while (background_on)
          send(random_triangle(20, 10, 10, 0));
        background_running = 1'b0;
      end
    join_none
  endtask

  task automatic background_stop();
    background_on = 1'b0;
    while (background_running)
      @(posedge core_clk);
  endtask

  task automatic random_settings();
    set_shader($urandom_range(4, 1), $urandom_range(80, 8), $urandom_range(2));
    shreq_stall_percent = $urandom_range(20);
    shreq_stall_longest = $urandom_range(40, 1);
    prim_stall_percent = $urandom_range(20);
    prim_stall_longest = $urandom_range(120, 1);
    idx_gap_percent = $urandom_range(30);
  endtask

  // Test: sustained workload at full hit rate

  task automatic test_workload();
    int count = mesh_triangles(64, 16);
    logic [31:0] sum = 0;
    logic [31:0] stalls;
    int first = 100;
    int last = count - 100;
    real rate;

    set_shader(16, 16);
    for (int number = 0; number < count; number++) begin
      triangle_t triangle = mesh_triangle(64, 0, number);
      sum = checksum_step(sum, triangle);
      send(triangle);
    end
    if (sum != WORKLOAD_CHECKSUM)
      fail("workload stream differs from the model's");
    drain();

    segment(1'b1);
    for (int number = 0; number < count; number++)
      send(mesh_triangle(64, 0, number));
    drain();
    if (request_log.size() != 0)
      fail($sformatf("%0d requests in the hit pass", request_log.size()));
    // The sign-off goals hold both rates to their limits, so the bench reports them and fails
    // only on a functional fault or a latency bound
    rate = log_rate(leave_log, first, last);
    $display("FIGURE hit_triangles_per_clock %0.4f", rate);
    $display("FIGURE hit_window_start_ns %0.1f", leave_time_log[first]);
    $display("FIGURE hit_window_end_ns %0.1f", leave_time_log[last]);
    reg_read(REG_STALL_CYCLES, stalls);
    if (stalls != 0)
      fail($sformatf("%0d stall cycles in the workload", stalls));
  endtask

  // Test: conflict-free lookup and retire latency

  task automatic test_latency();
    index_t hot [8][3];
    triangle_t triangle;

    set_shader(6, 6);
    for (int slice = 0; slice < 8; slice++)
      for (int number = 0; number < 3; number++)
        hot[slice][number] = index_for(slice, 8 + number, 32'h7000 + slice);
    for (int slice = 0; slice < 8; slice++)
      send3(hot[slice][0], hot[slice][1], hot[slice][2]);
    drain();

    retire_bound_on = 1'b1;
    lookup_bound_on = 1'b1;
    for (int number = 0; number < 40; number++) begin
      int slice = number % 8;
      case (number % 5)
        0: triangle = make_triangle(cold_in(slice, 20), hot[(slice + 3) % 8][0], hot[(slice + 5) % 8][1]);
        1: triangle = make_triangle(cold_in(slice, 21), cold_in((slice + 2) % 8, 22), hot[(slice + 4) % 8][2]);
        2: triangle = make_triangle(cold_in(slice, 23), cold_in((slice + 3) % 8, 24), cold_in((slice + 6) % 8, 25));
        3: triangle = make_triangle(hot[slice][0], hot[slice][1], hot[slice][2]);
        default: triangle = make_triangle(hot[slice][1], hot[(slice + 1) % 8][2], hot[slice][0]);
      endcase
      triangle.batch = 8'(number);
      send(triangle);
      while (flights.size() > 0)
        @(posedge core_clk);
      wait_edges(3);
    end

    for (int burst = 0; burst < 4; burst++) begin
      for (int number = 0; number < 8; number++) begin
        int slice = 3 * number;
        send3(hot[slice % 8][burst % 3], hot[(slice + 1) % 8][(burst + 1) % 3], hot[(slice + 2) % 8][(burst + 2) % 3]);
      end
      drain();
    end

    $display("FIGURE lookup_latency_cycles %0d", worst_lookup);
    $display("FIGURE retire_latency_cycles %0d", worst_retire);
    retire_bound_on = 1'b0;
    lookup_bound_on = 1'b0;
  endtask

  // With the shader held, misses into one slice stop once its miss table is full. The count
  // is the table depth, which the specification lets lie between 16 and 40.
  task automatic fill_miss_table(int slice);
    int first = request_log.size();
    int seen;
    background_on = 1'b1;
    background_running = 1'b1;
    fork
      begin
        for (int number = 0; number < 20 && background_on; number++)
          send3(cold_in(slice, 3 * number), cold_in(slice, 3 * number + 1), cold_in(slice, 3 * number + 2));
        background_running = 1'b0;
      end
    join_none
    do begin
      seen = request_log.size();
      wait_edges(100);
    end while (request_log.size() != seen);
    background_on = 1'b0;
    miss_entries = request_log.size() - first;
    $display("miss table depth: %0d entries", miss_entries);
    if (miss_entries < MISS_ENTRIES_MIN || miss_entries > MISS_ENTRIES_MAX)
      fail($sformatf("%0d requests of one slice outstanding", miss_entries));
    foreach (tag_index[tag])
      if (tag % 64 >= miss_entries)
        fail($sformatf("tag 0x%03h beyond a table of %0d entries", tag, miss_entries));
  endtask

  // Test: miss streams, over all slices and into one, and a draw start at a late sequence number

  // A mesh as the model ran it: misses per clock against the model's, every index once, no stall
  task automatic miss_segment(string name, int width, int count, int first, int last, real expected_rate,
                              int expected_requests, logic [31:0] checksum, index_t base, bit draw);
    logic [31:0] sum = 0;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    real rate;

    reg_read(REG_STALL_CYCLES, stalls_before);
    segment(1'b1);
    for (int number = 0; number < count; number++) begin
      triangle_t triangle = mesh_triangle(width, base, number);
      triangle.draw_start = draw && number == 0;
      sum = checksum_step(sum, triangle);
      send(triangle);
    end
    drain();
    reg_read(REG_STALL_CYCLES, stalls_after);
    if (sum != checksum)
      fail($sformatf("%s stream differs from the model's", name));
    if (request_log.size() != expected_requests)
      fail($sformatf("%s sent %0d requests, the model %0d", name, request_log.size(), expected_requests));
    if (stalls_after != stalls_before)
      fail($sformatf("%s stalled for %0d cycles", name, stalls_after - stalls_before));
    rate = log_rate(request_log, first, last);
    $display("%s: %0.4f misses per clock, the model %0.4f", name, rate, expected_rate);
    if (rate < MODEL_RATE_SHARE * expected_rate)
      fail($sformatf("%s miss rate %0.4f below %0.2f of the model's", name, rate, MODEL_RATE_SHARE));
  endtask

  // Misses per clock over whole waves in steady state, as a share of the rule's rate. A wave
  // is the misses that the rule allows in one round trip, so the window starts at the third
  // wave and takes as many whole waves as make at least WINDOW_REQUESTS requests.
  function automatic void wave_window(input int round_trip, input int table_depth, output int first, output int last);
    int wave;
    int waves;
    wave = round_trip < table_depth ? round_trip : table_depth;
    waves = (WINDOW_REQUESTS + wave - 1) / wave;
    first = 2 * wave;
    last = first + waves * wave;
  endfunction

  task automatic wave_fraction(input int round_trip, input int table_depth, output real fraction);
    int first;
    int last;
    real rule;
    wave_window(round_trip, table_depth, first, last);
    fraction = 0.0;
    if (last >= request_log.size()) begin
      fail($sformatf("%0d requests, too few for a window up to request %0d", request_log.size(), last));
      return;
    end
    rule = real'(table_depth) / real'(round_trip);
    if (rule > 1.0)
      rule = 1.0;
    fraction = log_rate(request_log, first, last) / rule;
  endtask

  // A fill written on arrival frees its entry three edges after it crosses the port, a
  // lookup can allocate the entry on the next edge, and the request leaves four edges
  // later, so no entry comes back in fewer than eight edges. In a full table the entry is
  // allocated one edge later. A fill held in its entry frees it two edges later than
  // one written on arrival, so each window's shortest cycle must be eight or nine edges.
  task automatic check_entry_cycles(int round_trip);
    int first;
    int last;
    longint shortest;
    longint longest;
    longint total;
    int count;
    foreach (reuse_log[n])
      if (reuse_log[n] >= 0 && reuse_log[n] < ENTRY_REUSE_MIN)
        fail($sformatf("request %0d sent %0d edges after its entry's last fill", n, reuse_log[n]));
    wave_window(round_trip, miss_entries, first, last);
    shortest = -1;
    longest = 0;
    total = 0;
    count = 0;
    for (int n = first; n <= last && n < reuse_log.size(); n++)
      if (reuse_log[n] >= 0) begin
        if (shortest < 0 || reuse_log[n] < shortest)
          shortest = reuse_log[n];
        if (reuse_log[n] > longest)
          longest = reuse_log[n];
        total += reuse_log[n];
        count++;
      end
    if (count == 0) begin
      fail($sformatf("no entry used twice in the window at a round trip of %0d", round_trip));
      return;
    end
    $display("fill to the entry's next request at a round trip of %0d: %0d to %0d edges, mean %0.2f over %0d",
             round_trip, shortest, longest, real'(total) / count, count);
    if (shortest > ENTRY_CYCLE_FULL)
      fail($sformatf("shortest entry cycle %0d edges at a round trip of %0d, expected %0d or %0d",
                     shortest, round_trip, ENTRY_REUSE_MIN, ENTRY_CYCLE_FULL));
  endtask

  // One slice takes every miss; a checksum of 0 skips the comparison with the model's stream
  task automatic single_slice_fraction(input int round_trip, input index_t base, input logic [31:0] checksum,
                                       output real fraction);
    logic [31:0] sum = 0;
    set_shader(round_trip, round_trip);
    segment(1'b1);
    for (int number = 0; number < SINGLE_TRIANGLES; number++) begin
      triangle_t triangle = cold_triangle(base, number, 0);
      sum = checksum_step(sum, triangle);
      triangle.draw_start = number == 0;
      send(triangle);
    end
    drain();
    if (checksum != 0 && sum != checksum)
      fail("single-slice miss stream differs from the model's");
    wave_fraction(round_trip, miss_entries, fraction);
    $display("single-slice misses at a round trip of %0d: %0.4f of the rule", round_trip, fraction);
    check_entry_cycles(round_trip);
  endtask

  // A busy miss entry keeps its way from being claimed in its own set only. With the shader
  // held, one miss in each of sets 0 upwards takes way 0 of its set and fills the table, and a
  // miss in set 63 waits for the first entry that the shader frees, oldest or newest first.
  // Way 0 of set 63 must be its victim, whatever the other entries hold. Seven more indices
  // then take ways 1 to 7, the next miss evicts way 0, and only the probe is requested again.
  task automatic busy_way_case(int slice, int order);
    index_t probe;
    index_t fillers [SLICE_WAYS - 1];
    index_t lookups[$];
    int first;

    probe = cold_in(slice, 63);
    for (int number = 0; number < miss_entries; number++)
      lookups.push_back(cold_in(slice, number));
    lookups.push_back(probe);
    while (lookups.size() % 3 != 0)
      lookups.push_back(probe);

    shader_hold = 1'b1;
    first = request_log.size();
    for (int number = 0; number < lookups.size(); number += 3)
      send(make_triangle(lookups[number], lookups[number + 1], lookups[number + 2], $urandom, number == 0));
    while (request_log.size() < first + miss_entries)
      @(negedge core_clk);
    wait_edges(20);
    if (request_log.size() != first + miss_entries)
      fail($sformatf("%0d requests from slice %0d with a table of %0d entries", request_log.size() - first,
                     slice, miss_entries));
    shader_order = order;
    shader_hold = 1'b0;
    drain();
    shader_order = 0;

    for (int way = 0; way < SLICE_WAYS - 1; way++)
      fillers[way] = cold_in(slice, 63);
    send3(fillers[0], fillers[1], fillers[2]);
    send3(fillers[3], fillers[4], fillers[5]);
    send3(fillers[6], fillers[6], fillers[6]);
    drain();
    begin
      index_t evicting = cold_in(slice, 63);
      send3(evicting, evicting, evicting);
    end
    drain();

    segment(1'b0);
    send3(fillers[0], probe, probe);
    drain();
    if (requested.exists(fillers[0]) || !requested.exists(probe))
      fail($sformatf("slice %0d set 63: the miss freed from %s entry first did not take way 0", slice,
                     order == 0 ? "the oldest" : "the newest"));
  endtask

  // A retire read served by a miss entry leaves the macros of its pair idle, so the entry's
  // fill is written through by that read and the entry is free again even while macro reads
  // keep the pair busy. Hits in pair 0 of the slice are read on every clock from before the
  // first fill of a full table until after the next misses are allocated. Every fill meets
  // the busy pair and waits in its entry until its own read, and once those triangles have
  // left, the next misses must take entries 0 upwards without waiting.
  bit sender_busy;

  task automatic write_through_case(int slice);
    index_t hits [3];
    index_t others [3];
    index_t loads[$];
    index_t waiting[$];
    index_t later[$];
    triangle_t stream[$];
    int first;

    for (int lane = 0; lane < 3; lane++) begin
      hits[lane] = cold_in(slice, 2 + 2 * lane);
      others[lane] = cold_in((slice + 1 + lane) % SLICES, 2);
    end
    for (int set_number = 1; set_number < 64; set_number += 2)
      loads.push_back(cold_in(slice, set_number));

    // Way 1 of the odd sets and way 0 of the even ones lie in pair 0, and way 0 of set 1 in pair 1
    for (int set_number = 1; set_number < 64; set_number += 2)
      waiting.push_back(cold_in(slice, set_number));
    for (int set_number = 8; waiting.size() < miss_entries; set_number += 2)
      waiting.push_back(cold_in(slice, set_number));
    for (int set_number = 24; set_number < 64; set_number += 2)
      later.push_back(cold_in(slice, set_number));
    for (int set_number = 1; later.size() < miss_entries; set_number += 2)
      later.push_back(cold_in(slice, set_number));
    while (waiting.size() > miss_entries)
      void'(waiting.pop_back());
    while (later.size() > miss_entries)
      void'(later.pop_back());

    loads.push_back(hits[0]);
    loads.push_back(hits[1]);
    loads.push_back(hits[2]);
    loads.push_back(others[0]);
    loads.push_back(others[1]);
    loads.push_back(others[2]);
    while (loads.size() % 3 != 0)
      loads.push_back(hits[0]);
    for (int number = 0; number < loads.size(); number += 3)
      send(make_triangle(loads[number], loads[number + 1], loads[number + 2], $urandom, number == 0));
    drain();

    // Only triangles in the queue are looked up, so the hits ahead leave room for the misses
    for (int number = 0; number < QUEUE_TRIANGLES - (waiting.size() + 2) / 3; number++)
      stream.push_back(make_triangle(hits[0], hits[1], hits[2], $urandom));
    for (int number = 0; number < waiting.size(); number += 3)
      stream.push_back(make_triangle(waiting[number], number + 1 < waiting.size() ? waiting[number + 1] : others[0],
                                     number + 2 < waiting.size() ? waiting[number + 2] : others[1], $urandom));

    // A read in pair 1 lets the last entry read write its fill through, and the hits after it
    // keep pair 0 busy until the later misses are in
    stream.push_back(make_triangle(loads[0], hits[0], hits[1], $urandom));
    for (int number = 0; number < BLOCK_TRIANGLES; number++)
      stream.push_back(make_triangle(hits[0], hits[1], hits[2], $urandom));
    for (int number = 0; number < later.size(); number += 3)
      stream.push_back(make_triangle(later[number], number + 1 < later.size() ? later[number + 1] : others[0],
                                     number + 2 < later.size() ? later[number + 2] : others[1], $urandom));

    segment(1'b0);
    prim_hold = 1'b1;
    shader_hold = 1'b1;
    sender_busy = 1'b1;
    fork
      begin
        foreach (stream[number])
          send(stream[number]);
        sender_busy = 1'b0;
      end
    join_none
    while (request_log.size() < waiting.size())
      @(negedge core_clk);
    wait_edges(10);

    // The reads start ahead of the first fill
    prim_hold = 1'b0;
    wait_edges(4);
    @(negedge core_clk);
    shader_hold = 1'b0;
    while (shader_queue.size() > 0 || fill_busy)
      @(negedge core_clk);
    shader_hold = 1'b1;

    first = waiting.size();
    if (request_log.size() != first)
      fail($sformatf("slice %0d: %0d requests where the full table made %0d", slice, request_log.size(), first));

    // The block holds 34 triangles at most, so the later misses enter after the last triangle
    // that waited has left
    while (request_log.size() < first + later.size())
      @(negedge core_clk);
    for (int number = 0; number < later.size(); number++)
      if (request_entry_log[first + number] != number)
        fail($sformatf("slice %0d: miss %0d after the entries' own reads took entry %0d, not %0d", slice, number,
                       request_entry_log[first + number], number));
    shader_hold = 1'b0;
    while (sender_busy)
      @(negedge core_clk);
    drain();
  endtask

  // The table depth from slice 5, with the shader held, and the bench drained after it
  task automatic measure_miss_table();
    shader_hold = 1'b1;
    fill_miss_table(5);
    shader_hold = 1'b0;
    while (background_running)
      @(negedge core_clk);
    drain();
  endtask

  task automatic test_misses();
    logic [31:0] sum = 0;
    real spread;
    real single;
    real shorter;

    measure_miss_table();

    set_shader(32, 32);
    segment(1'b1);
    for (int number = 0; number < 600; number++) begin
      triangle_t triangle = cold_triangle(32'h0020_0000, number);
      sum = checksum_step(sum, triangle);
      send(triangle);
    end
    drain();
    if (sum != MISS_SPREAD_CHECKSUM)
      fail("spread miss stream differs from the model's");
    wave_fraction(32, SLICES * miss_entries, spread);
    $display("spread misses at a round trip of 32: %0.4f of the rule", spread);

    // One slice, with a round trip long enough for the table depth to set the rate
    single_slice_fraction(256, 32'h0030_0000, MISS_SINGLE_CHECKSUM, single);
    $display("FIGURE miss_rate_fraction %0.4f", spread < single ? spread : single);

    // Shorter round trips, where the entries' own cycles beyond the round trip weigh more
    single_slice_fraction(100, 32'h0031_0000, 0, shorter);
    $display("FIGURE single_slice_miss_fraction_r100 %0.4f", shorter);
    single_slice_fraction(48, 32'h0032_0000, 0, shorter);
    $display("FIGURE single_slice_miss_fraction_r48 %0.4f", shorter);

    // The draw-start triangle takes sequence number 230. The filler may repeat its triangles.
    set_shader(8, 8);
    segment(1'b0);
    while (sequence_count % 256 != 230)
      send(cold_triangle(32'h0030_0000, sequence_count % 100, 0));
    drain();
    miss_segment("late draw start", 40, DRAW_LATE_TRIANGLES, DRAW_LATE_WINDOW_FIRST, DRAW_LATE_WINDOW_LAST,
                 DRAW_LATE_MISS_RATE, DRAW_LATE_REQUESTS, DRAW_LATE_CHECKSUM, 32'h0040_0000, 1'b1);

    // The victim rule against busy entries of other sets, in every slice
    set_shader(8, 8);
    for (int slice = 0; slice < SLICES; slice++) begin
      busy_way_case(slice, 0);
      busy_way_case(slice, 2);
    end

    // Fill write-through by an entry's own read, in every slice
    for (int slice = 0; slice < SLICES; slice++)
      write_through_case(slice);
  endtask

  // Measurement: misses per clock of the streams that the specification's Throughput
  // section quotes, over its wave window of W = min(R, MISS_ENTRIES) requests, and as a
  // share of its rule, min(1, MISS_ENTRIES / R), for every stream. Not a run of tb/runs:
  // it fails only on the bench's own checks, or when a stream gives too few requests.

  bit     rate_watch = 1'b0;
  longint rate_held_log[longint];
  bit     rate_ready_low_log[longint];

  always @(posedge core_clk)
    if (rate_watch) begin
      rate_held_log[core_edge] = flights.size();
      rate_ready_low_log[core_edge] = idx_valid && !idx_ready;
    end

  // Stream kinds: 0 every index new, the slices in rotation; 1 every index new, each in a
  // random slice and set; 2 one new index a triangle in rotation, the other two hit;
  // 3 one new index a triangle, all in slice 0, the other two hit; 4 every index new in
  // slice 0, set n mod 64 for the n-th; 5 every index new in slice 0, random sets
  task automatic rate_stream(int kind, int round_trip, index_t base, output real per_clock,
                             output real of_rule);
    int new_per_triangle = kind == 2 || kind == 3 ? 1 : 3;
    int depth = miss_entries;
    int first;
    int last;
    int triangles;
    int held_low;
    int held_high;
    int stalled;
    index_t hot [48];
    wave_window(round_trip, depth, first, last);
    triangles = (last + 2 * depth + new_per_triangle) / new_per_triangle;
    for (int number = 0; number < 48; number++)
      hot[number] = 32'h0070_0000 + index_t'(number);
    set_shader(8, 8);
    segment(1'b0);
    if (new_per_triangle == 1) begin
      for (int number = 0; number < 16; number++)
        send(make_triangle(hot[3 * number], hot[3 * number + 1], hot[3 * number + 2], number, number == 0));
      drain();
    end
    set_shader(round_trip, round_trip);
    segment(new_per_triangle == 3);
    rate_held_log.delete();
    rate_ready_low_log.delete();
    rate_watch = 1'b1;
    for (int number = 0; number < triangles; number++) begin
      triangle_t triangle;
      index_t fresh = base + index_t'(number);
      case (kind)
        0: triangle = cold_triangle(base, number);
        1: triangle = make_triangle(index_for($urandom_range(7), $urandom_range(63), int'(base) + 3 * number),
                                    index_for($urandom_range(7), $urandom_range(63), int'(base) + 3 * number + 1),
                                    index_for($urandom_range(7), $urandom_range(63), int'(base) + 3 * number + 2),
                                    number);
        2: triangle = make_triangle(fresh, hot[(2 * number) % 48], hot[(2 * number + 1) % 48], number);
        3: triangle = make_triangle(index_for(0, number % 64, int'(base) + number), hot[(2 * number) % 48],
                                    hot[(2 * number + 1) % 48], number);
        4: triangle = cold_triangle(base, number, 0);
        default: triangle = make_triangle(index_for(0, $urandom_range(63), int'(base) + 3 * number),
                                          index_for(0, $urandom_range(63), int'(base) + 3 * number + 1),
                                          index_for(0, $urandom_range(63), int'(base) + 3 * number + 2), number);
      endcase
      triangle.draw_start = number == 0 && new_per_triangle == 3;
      send(triangle);
    end
    drain();
    rate_watch = 1'b0;
    wave_fraction(round_trip, depth, of_rule);
    per_clock = log_rate(request_log, first, last);
    held_low = -1;
    held_high = 0;
    stalled = 0;
    for (longint cycle = request_log[first]; cycle <= request_log[last]; cycle++) begin
      int held;
      if (!rate_held_log.exists(cycle)) begin
        fail($sformatf("no record of the block's triangles on core edge %0d", cycle));
        return;
      end
      held = int'(rate_held_log[cycle]);
      if (held_low < 0 || held < held_low)
        held_low = held;
      if (held > held_high)
        held_high = held;
      stalled += int'(rate_ready_low_log[cycle]);
    end
    $display("rates: stream %0d, round trip %0d: %0.4f misses per clock, %0.4f of the rule; requests %0d to %0d; %0d to %0d triangles held; idx_ready low in %0d of %0d cycles",
             kind, round_trip, per_clock, of_rule, first, last, held_low, held_high, stalled,
             request_log[last] - request_log[first]);
  endtask

  task automatic test_rates();
    real per_clock;
    real of_rule;
    real low;
    real high;
    int round_trips [6] = '{32, 64, 72, 80, 100, 256};
    int single_trips [6] = '{256, 100, 48, 1, 4, 12};
    index_t base = 32'h0100_0000;

    measure_miss_table();

    foreach (round_trips[n]) begin
      rate_stream(0, round_trips[n], base, per_clock, of_rule);
      base += 32'h0001_0000;
    end
    low = 2.0;
    high = 0.0;
    for (int draw = 0; draw < 8; draw++) begin
      rate_stream(1, 32, base, per_clock, of_rule);
      base += 32'h0001_0000;
      low = per_clock < low ? per_clock : low;
      high = per_clock > high ? per_clock : high;
    end
    $display("rates: stream 1, round trip 32, eight draws: %0.4f to %0.4f misses per clock", low, high);
    rate_stream(2, 32, base, per_clock, of_rule);
    base += 32'h0001_0000;
    rate_stream(3, 256, base, per_clock, of_rule);
    base += 32'h0001_0000;
    foreach (single_trips[n]) begin
      rate_stream(4, single_trips[n], base, per_clock, of_rule);
      base += 32'h0001_0000;
      rate_stream(5, single_trips[n], base, per_clock, of_rule);
      base += 32'h0001_0000;
    end
  endtask

  // Test: the 512-wide grid and a cold start past 256 triangles

  task automatic test_grid();
    set_shader(EXPECT_SHADER_LATENCY, EXPECT_SHADER_LATENCY);
    miss_segment("cold start", 40, COLD_START_TRIANGLES, COLD_START_WINDOW_FIRST, COLD_START_WINDOW_LAST,
                 COLD_START_MISS_RATE, COLD_START_REQUESTS, COLD_START_CHECKSUM, 32'h0001_0000, 1'b0);
    miss_segment("512-wide grid", 512, GRID_TRIANGLES, GRID_WINDOW_FIRST, GRID_WINDOW_LAST,
                 GRID_MISS_RATE, GRID_REQUESTS, GRID_CHECKSUM, 32'h0010_0000, 1'b1);
  endtask

  // Test: forwarding, repeated indices, hit under miss and the released stall

  // Lookups of slice 0 at a distance: kind 0 miss then miss, 1 miss then hit, 2 hit then miss, 3 hit then hit
  task automatic same_set_case(int kind, int distance);
    index_t resident [SLICE_WAYS];
    index_t lookups[$];
    index_t first;
    index_t second;
    int set_number = 9 + kind;

    for (int way = 0; way < SLICE_WAYS; way++)
      resident[way] = index_for(0, set_number, 32'h3000 + 16 * distance + way);
    if (kind >= 2) begin
      for (int way = 0; way < SLICE_WAYS; way++)
        send3(resident[way], cold_in(1 + way % 7, 40), cold_in(1 + (way + 3) % 7, 41), way == 0);
      drain();
    end else begin
      send3(cold_in(1, 42), cold_in(2, 42), cold_in(3, 42), 1'b1);
    end

    prim_hold = 1'b1;
    for (int number = 0; number < 10; number++)
      send3(cold_in(1 + number % 7, 43), cold_in(1 + (number + 2) % 7, 44), cold_in(1 + (number + 4) % 7, 45));
    first = kind < 2 ? index_for(0, set_number, 32'h3100 + distance) : resident[0];
    case (kind)
      0: second = index_for(0, set_number, 32'h3200 + distance);
      1: second = first;
      2: second = index_for(0, set_number, 32'h3300 + distance);
      default: second = resident[1];
    endcase
    lookups.push_back(cold_in(0, 50));
    lookups.push_back(first);
    for (int number = 1; number < distance; number++)
      lookups.push_back(cold_in(0, 50 + number));
    lookups.push_back(second);
    while (lookups.size() % 3 != 0)
      lookups.push_back(cold_in(0, 60));
    for (int number = 0; number < lookups.size(); number += 3)
      send3(lookups[number], lookups[number + 1], lookups[number + 2]);
    while (tag_index.num() > 0 || shader_queue.size() > 0)
      @(posedge core_clk);
    wait_edges(12);
    prim_hold = 1'b0;
    drain();
  endtask

  task automatic test_hazards();
    index_t pool [12];
    index_t hot[$];
    index_t first;
    index_t second;
    longint leave_start;

    // Same set at distances 1 to 4
    segment(1'b1);
    for (int kind = 0; kind < 4; kind++)
      for (int distance = 1; distance <= 4; distance++) begin
        set_shader($urandom_range(3, 1), $urandom_range(40, 4), $urandom_range(2));
        same_set_case(kind, distance);
      end

    // Repeated indices in one triangle and in neighbours
    segment(1'b1);
    for (int number = 0; number < 12; number++)
      pool[number] = index_for(number % 2, 5 + number % 3, 32'h3400 + number);
    set_shader(1, 20, 1);
    prim_stall_percent = 10;
    prim_stall_longest = 8;
    first = cold_in(4, 30);
    second = cold_in(5, 30);
    send3(first, first, first, 1'b1);
    first = cold_in(4, 31);
    send3(first, second, first);
    first = cold_in(6, 31);
    send3(first, first, second);
    first = cold_in(6, 32);
    send3(second, first, first);
    for (int number = 0; number < 200; number++) begin
      index_t lanes [3];
      for (int lane = 0; lane < 3; lane++)
        lanes[lane] = pool[$urandom_range(11)];
      if (chance(30))
        lanes[$urandom_range(2)] = lanes[$urandom_range(2)];
      send3(lanes[0], lanes[1], lanes[2]);
    end
    drain();
    prim_stall_percent = 0;

    // Hit under miss, and a miss under miss whose lookup must not wait
    segment(1'b1);
    for (int number = 0; number < 21; number++)
      hot.push_back(index_for(1 + number % 7, 30 + number / 7, 32'h3500 + number));
    for (int number = 0; number < 21; number += 3)
      send3(hot[number], hot[number + 1], hot[number + 2], number == 0);
    drain();
    set_shader(120, 120);
    lookup_bound_on = 1'b1;
    send3(cold_in(0, 33), hot[0], hot[1]);
    for (int number = 1; number <= 20; number++) begin
      if (number == 10)
        send3(hot[2], cold_in(0, 34), hot[3]);
      else
        send3(hot[(3 * number) % 21], hot[(3 * number + 1) % 21], hot[(3 * number + 2) % 21]);
    end
    leave_start = leave_log.size();
    drain();
    lookup_bound_on = 1'b0;
    if (leave_log[leave_start + 9] - leave_log[leave_start] > 9 + 4)
      fail("hits behind a miss were not ready when the miss was filled");

    // A fill that lands on the edge of a hit's miss-table match: a hit on the pending way is
    // looked up on every clock while the fill comes back
    for (int variant = 0; variant < 3; variant++) begin
      index_t pending = cold_in(2 + variant, 12);
      index_t others[$];
      foreach (hot[number])
        if (slice_of(hot[number]) != slice_of(pending))
          others.push_back(hot[number]);
      set_shader(12 + 5 * variant, 12 + 5 * variant);
      for (int number = 0; number < 40; number++)
        send3(pending, others[(2 * number) % others.size()], others[(2 * number + 1) % others.size()]);
      drain();
    end

    // A stall released by the head's departure onto the head's own ways
    for (int variant = 0; variant < 6; variant++) begin
      index_t held [SLICE_WAYS];
      segment(1'b1);
      for (int way = 0; way < SLICE_WAYS; way++) begin
        held[way] = index_for(3, 9, 32'h3600 + 16 * variant + way);
        send3(held[way], hot[way], hot[way + 7], way == 0);
      end
      drain();
      set_shader(1 + variant, 1 + variant);
      if (variant % 2 == 1)
        send3(hot[4], hot[5], hot[6]);
      send3(held[0], held[1], held[2]);
      send3(held[3], held[4], held[5]);
      send3(held[6], held[7], hot[8]);
      send3(index_for(3, 9, 32'h3700 + variant), hot[9], hot[10]);
      if (variant >= 3) begin
        prim_hold = 1'b1;
        wait_edges(variant);
        prim_hold = 1'b0;
      end
      drain();
    end
  endtask

  // Test: long back-pressure with evictions, shader stalls, fills out of order, draw starts

  task automatic test_backpressure();
    for (int phase = 0; phase < 3; phase++) begin
      case (phase)
        0: begin
          set_shader(1, 60, 1);
          prim_stall_percent = 5;
          prim_stall_longest = 200;
        end
        1: begin
          set_shader(1, 40, 2);
          shreq_stall_percent = 10;
          shreq_stall_longest = 50;
          prim_stall_percent = 10;
          prim_stall_longest = 10;
        end
        default: random_settings();
      endcase
      for (int number = 0; number < 400; number++)
        send(random_triangle(25, 40, 10, phase == 2 ? 2 : 0));
    end
  endtask

  // Test: each reset alone and both together, at minimum length, in mid-traffic and across a
  // register transfer

  task automatic first_cycle_accesses();
    fill_t bogus;
    logic [31:0] status;
    realtime opened;

    // A beat from the background traffic and a fill wait through the reset
    core_reset();
    while (fall_edges <= RESET_ACTS_EDGES + 1)
      @(negedge core_clk);
    bogus.tag = {3'($urandom), 6'($urandom_range(MISS_ENTRIES_MIN - 1))};
    bogus.bogus = 1'b1;
    bogus.keep = 1'b1;
    bogus.data = '0;
    bogus_queue.push_back(bogus);
    repeat (6) @(posedge hclk);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0, 32'h1);
    reg_expect_error(1'b0, REG_TRIANGLES_IN);
    wait_ready();
    opened = $realtime;
    if (flights.size() == 0 || flights[0].accept_edge != open_edge || bogus_taken_edge != open_edge)
      fail("the beat or fill offered through the reset was not taken on the first edge");
    do
      reg_read(REG_STATUS, status);
    while (!status[0]);
    if ($realtime - opened > 8.0 * HCLK_PERIOD_NS)
      fail("CORE_READY rose long after the core ports opened");
    reg_expect(REG_CONTROL, 32'h1);
  endtask

  task automatic first_cycle_write_after_ahb_reset(logic [31:0] value);
    ahb_result_t result;
    ahb_reset();
    ahb_now(1'b1, REG_CONTROL, value, result);
    if (result.aborted || result.error)
      fail("write in the first cycle after hresetn was not taken");
    reg_expect(REG_CONTROL, value);
  endtask

  task automatic setup_counts();
    send3(fresh_index(), fresh_index(), fresh_index());
    send3(fresh_index(), fresh_index(), fresh_index());
    drain();
  endtask

  // Started beside ahb_transfer: hresetn is first sampled low offset + 1 edges after the address phase
  task automatic ahb_reset_after(int offset);
    @(negedge hclk);
    repeat (offset + 1) @(negedge hclk);
    hresetn = 1'b0;
    repeat (HRESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // hresetn asserted at an offset in hclk edges from the address phase of a CONTROL write
  task automatic sweep_ahb_reset_write(int offset);
    ahb_result_t result;
    logic [31:0] control;
    logic [31:0] triangles;
    if (trace)
      $display("%0d: AHB reset during a write, offset %0d", core_edge, offset);
    setup_counts();
    fork
      ahb_transfer(1'b1, REG_CONTROL, 32'h2, result);
      ahb_reset_after(offset);
    join
    reg_read(REG_CONTROL, control);
    reg_read(REG_TRIANGLES_IN, triangles);
    if (control == 0 && triangles == 0) begin
      zero_counts();
    end else if (!(result.aborted && control == 1 && triangles == count_in)) begin
      fail($sformatf("AHB reset at offset %0d left CONTROL 0x%0h and TRIANGLES_IN %0d", offset, control, triangles));
    end
    reg_write(REG_CONTROL, 32'h1);
  endtask

  task automatic sweep_ahb_reset_read(int offset);
    ahb_result_t result;
    if (trace)
      $display("%0d: AHB reset during a read, offset %0d", core_edge, offset);
    setup_counts();
    fork
      ahb_transfer(1'b0, REG_TRIANGLES_IN, 32'h0, result);
      ahb_reset_after(offset);
    join
    if (!result.aborted && (result.error || result.data != count_in))
      fail($sformatf("read cut by an AHB reset at offset %0d returned %0d", offset, result.data));
    reg_expect(REG_TRIANGLES_IN, count_in);
  endtask

  // A core reset at an offset in core edges, or both resets at an offset in hclk edges
  task automatic sweep_core_reset(int offset, bit write, bit both);
    ahb_result_t result;
    int count_before;
    if (trace)
      $display("%0d: %s during a %s, offset %0d", core_edge, both ? "both resets" : "core reset",
               write ? "write" : "read", offset);
    setup_counts();
    count_before = count_in;
    fork
      ahb_transfer(write, write ? REG_CONTROL : REG_TRIANGLES_IN, 32'h0, result);
      begin
        @(negedge hclk);
        @(posedge hclk);
        if (both) begin
          repeat (offset + 1) @(negedge hclk);
          fork
            begin
              #0.05;
              core_reset_at(CORE_RESET_CYCLES);
            end
            begin
              hresetn = 1'b0;
              repeat (HRESET_CYCLES) @(negedge hclk);
              hresetn = 1'b1;
            end
          join
        end else begin
          repeat (offset) @(posedge core_clk);
          #0.1;
          core_reset_at(CORE_RESET_CYCLES);
        end
      end
    join
    if (!write && !result.aborted && !result.error && result.data != count_before)
      fail($sformatf("read cut by a core reset at offset %0d returned %0d with OKAY", offset, result.data));
    wait_core_ready();
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_TRIANGLES_IN, 32'h0);
  endtask

  task automatic test_resets();
    for (int number = 0; number < 60; number++)
      send(random_triangle(30, 10, 10, 0));
    check_counters();

    // Core reset alone in mid-traffic
    random_settings();
    idx_gap_percent = 0;
    background_start();
    wait_edges(300);
    first_cycle_accesses();
    wait_edges(200);
    background_stop();
    check_counters();

    // AHB reset alone in mid-traffic
    background_start();
    wait_edges(150);
    ahb_reset();
    reg_expect(REG_ID, ID_VALUE);
    wait_edges(150);
    background_stop();
    check_counters();
    traffic_defaults();
    first_cycle_write_after_ahb_reset(32'h0);
    reg_write(REG_CONTROL, 32'h1);

    // Both together in mid-traffic
    background_start();
    wait_edges(200);
    fork
      core_reset();
      ahb_reset();
    join
    wait_ready();
    wait_edges(100);
    background_stop();
    check_counters();

    // Each cycle of a register transfer
    for (int offset = -1; offset <= CORE_WAIT_MAX + 2; offset++)
      sweep_ahb_reset_write(offset);
    for (int offset = -1; offset <= CORE_WAIT_MAX + 2; offset++)
      sweep_ahb_reset_read(offset);
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset <= 3 * CORE_WAIT_MAX + 6; offset++)
        sweep_core_reset(offset, write, 1'b0);
    for (int offset = 0; offset <= CORE_WAIT_MAX + 2; offset++)
      sweep_core_reset(offset, 1'b1, 1'b1);
  endtask

  // Test: register map, errors, counters and dropped fills

  task automatic test_registers();
    ahb_result_t first;
    logic [11:0] illegal [6] = '{12'h02C, 12'h030, 12'h100, 12'hFFC, 12'h002, 12'h009};

    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1);
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_CORE_STATUS, 32'h1);
    for (logic [11:0] address = REG_TRIANGLES_IN; address <= REG_DRAWS; address += 4)
      reg_expect(address, 32'h0);

    for (int number = 0; number < 30; number++)
      send(random_triangle(50, 0, 10, 0));
    check_counters();

    // Read-only registers ignore writes
    for (logic [11:0] address = REG_ID; address <= REG_DRAWS; address += 4)
      if (address != REG_CONTROL)
        reg_write(address, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1);
    reg_write(REG_CONTROL, 32'hFFFF_FFFD);
    reg_expect(REG_CONTROL, 32'h1);
    check_counters();

    // Illegal sizes and addresses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        reg_expect_error(1'b0, REG_CONTROL, 3'(size));
        reg_expect_error(1'b1, REG_CONTROL, 3'(size));
        reg_expect_error(1'b0, REG_ID, 3'(size));
      end
    foreach (illegal[number]) begin
      reg_expect_error(1'b0, illegal[number]);
      reg_expect_error(1'b1, illegal[number]);
    end
    reg_expect(REG_CONTROL, 32'h1);

    // SEQ is taken like NONSEQ, BUSY and IDLE complete at once with OKAY
    ahb_transfer(1'b0, REG_ID, 32'h0, first, 3'd2, 2'b11);
    if (first.error || first.data != ID_VALUE)
      fail("SEQ read of ID");
    ahb_transfer(1'b1, REG_CONTROL, 32'h0, first, 3'd2, 2'b01);
    ahb_transfer(1'b1, REG_CONTROL, 32'h0, first, 3'd2, 2'b00);
    reg_expect(REG_CONTROL, 32'h1);

    // Overlapped phases: a write and the read behind it
    @(negedge hclk);
    ahb_address(1'b1, REG_CONTROL, 3'd2, 2'b10);
    do @(posedge hclk); while (!ahb_hready);
    @(negedge hclk);
    ahb_address(1'b0, REG_CONTROL, 3'd2, 2'b10);
    ahb_hwdata = 32'h0;
    do @(posedge hclk); while (!ahb_hready);
    if (ahb_hresp)
      fail("CONTROL write with a read behind it ended with ERROR");
    @(negedge hclk);
    ahb_idle();
    do @(posedge hclk); while (!ahb_hready);
    if (ahb_hresp || ahb_hrdata != 32'h0)
      fail("read right behind a CONTROL write did not see it");
    count_enabled = 1'b0;

    // COUNT_EN low stops every counter
    for (int number = 0; number < 10; number++)
      send(random_triangle(50, 0, 10, 0));
    check_counters();
    count_enabled = 1'b1;
    reg_write(REG_CONTROL, 32'h1);
    for (int number = 0; number < 10; number++)
      send(random_triangle(50, 0, 10, 0));
    check_counters();
    count_clear();
    reg_expect(REG_CONTROL, 32'h1);
    check_counters();

    // Occupancy with the east port held
    prim_hold = 1'b1;
    for (int number = 0; number < 5; number++)
      send(random_triangle(0, 0, 0, 0));
    wait_edges(40);
    reg_expect(REG_CORE_STATUS, 32'h0000_0500, 32'h0000_3F01);
    prim_hold = 1'b0;
    check_counters();

    // Fills that name no waiting entry: free, beyond the table, and a repeat of an answered tag
    for (int slice = 0; slice < 8; slice++)
      for (int entry = 0; entry < 64; entry += 21) begin
        fill_t bogus;
        bogus.tag = {3'(slice), 6'(entry)};
        bogus.bogus = 1'b1;
        bogus.keep = 1'b0;
        bogus.data = {4{$urandom}};
        bogus_queue.push_back(bogus);
      end
    drain();
    send3(fresh_index(), fresh_index(), fresh_index());
    drain();
    begin
      fill_t repeat_fill;
      repeat_fill = fill_now;
      repeat_fill.bogus = 1'b1;
      bogus_queue.push_back(repeat_fill);
    end
    check_counters();

    // Core-register accesses during a core reset end with ERROR
    fork
      core_reset(400);
      begin
        repeat (10) @(posedge hclk);
        reg_expect(REG_STATUS, 32'h0, 32'h1);
        for (logic [11:0] address = REG_CONTROL; address <= REG_DRAWS; address += 4) begin
          reg_expect_error(1'b0, address);
          reg_expect_error(1'b1, address);
        end
        reg_expect(REG_ID, ID_VALUE);
      end
    join
    wait_core_ready();
    reg_expect(REG_CONTROL, 32'h1);
    check_counters();

    // A write in the first cycle after the AHB reset is taken
    first_cycle_write_after_ahb_reset(32'h0);
    count_enabled = 1'b0;
    first_cycle_write_after_ahb_reset(32'h1);
    count_enabled = 1'b1;
    reg_expect(REG_ID, ID_VALUE);
  endtask

  // Test: a core reset with a full miss table, and a reset released in test mode

  task automatic test_miss_reset();
    index_t resident[$];

    shader_hold = 1'b1;
    fill_miss_table(2);
    core_reset();
    shader_hold = 1'b0;
    wait_ready();
    while (background_running)
      @(negedge core_clk);
    lookup_bound_on = 1'b1;
    send3(cold_in(2, 40), cold_in(3, 40), cold_in(4, 40));
    drain();
    lookup_bound_on = 1'b0;
    for (int number = 0; number < 40; number++)
      send3(cold_in(2, number), cold_in(2, number + 20), fresh_index());
    check_counters();

    // A core reset while every slice offers a request; none may leave after it
    shreq_hold = 1'b1;
    send3(cold_in(0, 45), cold_in(1, 45), cold_in(3, 45));
    send3(cold_in(4, 45), cold_in(5, 45), cold_in(6, 45));
    send3(cold_in(7, 45), cold_in(2, 45), cold_in(0, 46));
    wait_edges(30);
    core_reset();
    shreq_hold = 1'b0;
    wait_ready();
    wait_edges(30);
    check_counters();

    // Release in test mode; the tags must be cleared again once scan_mode falls
    for (int number = 0; number < 30; number++) begin
      resident.push_back(fresh_index());
      if (resident.size() % 3 == 0)
        send3(resident[number - 2], resident[number - 1], resident[number]);
    end
    drain();
    #0.1;
    core_rst_n = 1'b0;
    #(5.0 * core_period_ns);
    scan_mode = 1'b1;
    #(5.0 * core_period_ns);
    core_rst_n = 1'b1;
    wait_edges(300);
    #0.1;
    scan_mode = 1'b0;
    wait_ready();
    segment(1'b1);
    for (int number = 0; number < 30; number += 3)
      send3(resident[number], resident[number + 1], resident[number + 2]);
    drain();
    if (request_log.size() != 30)
      fail($sformatf("%0d of 30 cached indices requested after a reset in test mode", request_log.size()));
  endtask

  // Test: a stalled lookup must not keep the age scrub out for good. The steps are the
  // model's: in each round the scrub first catches up, then falls eight visits behind while
  // slice 0 looks up on every clock, and last is starved while the queue's youngest
  // triangle stalls. The length of the busy stretch differs between rounds, because the
  // sets that come closest to aliasing depend on where the scrub stands.

  index_t scrub_others [60];
  index_t scrub_busy [SLICE_WAYS];
  bit     scrub_filled;

  task automatic send_busy(int number);
    send3(scrub_busy[number % SLICE_WAYS], scrub_others[(2 * number) % 60], scrub_others[(2 * number + 1) % 60]);
  endtask

  task automatic scrub_fill(int fillers, int stall_set);
    index_t held [SLICE_WAYS];
    for (int way = 0; way < SLICE_WAYS; way++)
      held[way] = index_for(0, stall_set, 32'h100 + way);
    for (int number = 0; number < fillers; number++)
      send_busy(number);
    send3(held[0], held[1], held[2]);
    send3(held[3], held[4], held[5]);
    send3(held[6], held[7], scrub_busy[0]);
    send3(index_for(0, stall_set, 32'h400), scrub_busy[1], scrub_busy[2]);
    scrub_filled = 1'b1;
  endtask

  task automatic test_scrub();
    logic [31:0] stalls;
    int fillers;

    for (int number = 0; number < 60; number++)
      scrub_others[number] = index_for(1 + number % 7, (number / 7) % 64, 32'h200 + number);
    for (int way = 0; way < SLICE_WAYS; way++)
      scrub_busy[way] = index_for(0, 63, 32'h100 + way);

    set_shader(8, 8);
    for (int number = 0; number < 510; number += 3)
      send3(index_for(0, number % 64, 32'h100 + number / 64), index_for(0, (number + 1) % 64, 32'h100 + (number + 1) / 64),
            index_for(0, (number + 2) % 64, 32'h100 + (number + 2) / 64));
    send3(index_for(0, 62, 32'h107), index_for(0, 63, 32'h107), scrub_others[0]);
    for (int number = 0; number < 60; number += 3)
      send3(scrub_others[number], scrub_others[number + 1], scrub_others[number + 2]);

    for (int round = 0; round < 3; round++) begin
      for (int number = 0; number < 150; number++)
        send3(scrub_others[(3 * number) % 60], scrub_others[(3 * number + 1) % 60], scrub_others[(3 * number + 2) % 60]);
      for (int number = 0; number < 96 + 8 * round; number++)
        send_busy(number);

      @(negedge core_clk);
      prim_hold = 1'b1;
      wait_edges(2);
      @(negedge core_clk);
      fillers = 32 - flights.size() - 4;
      scrub_filled = 1'b0;
      fork
        scrub_fill(fillers, 5 + round);
      join_none
      for (int wait_count = 0; wait_count < 300 && !scrub_filled; wait_count++)
        @(negedge core_clk);
      wait_edges(40);
      prim_hold = 1'b0;
      while (!scrub_filled)
        @(negedge core_clk);

      for (int set_number = 0; set_number < 64; set_number++)
        send3(index_for(0, set_number, 32'h500 + 64 * round + set_number), scrub_others[(2 * set_number) % 60],
              scrub_others[(2 * set_number + 1) % 60]);
      drain();
    end
    reg_read(REG_STALL_CYCLES, stalls);
    if (stalls == 0)
      fail("the youngest triangle never stalled, so the case was not set up");
  endtask

  // Test: random traffic with every feature

  task automatic test_random();
    for (int phase = 0; phase < 12; phase++) begin
      random_settings();
      if (chance(15)) begin
        fill_t bogus;
        bogus.tag = {3'($urandom), 6'($urandom_range(63, miss_entries))};
        bogus.bogus = 1'b1;
        bogus.keep = 1'b0;
        bogus.data = {4{$urandom}};
        bogus_queue.push_back(bogus);
      end
      if (phase == 5) begin
        background_start();
        wait_edges($urandom_range(300, 50));
        if (chance(50))
          core_reset();
        else
          ahb_reset();
        background_stop();
        wait_core_ready();
      end
      for (int number = 0; number < 250; number++)
        send(random_triangle($urandom_range(40), $urandom_range(30), $urandom_range(20), 1));
      if (phase % 4 == 3)
        check_counters();
    end
  endtask

  // Run

  initial begin
    int unsigned seed;

    core_rst_n = 1'b0;
    hresetn = 1'b0;
    idx_valid = 1'b0;
    idx_data = '0;
    idx_batch = '0;
    idx_draw_start = 1'b0;
    prim_ready = 1'b0;
    shreq_ready = 1'b0;
    fill_valid = 1'b0;
    fill_tag = '0;
    fill_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    traffic_defaults();

    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Both resets at minimum length from whatever state the flops start in
    fork
      core_reset_at(CORE_RESET_CYCLES);
      begin
        repeat (HRESET_CYCLES) @(negedge hclk);
        hresetn = 1'b1;
      end
    join
    checking = 1'b1;
    fall_edges = 0;
    ahb_checking = 1'b1;
    wait_core_ready();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "misses": test_misses();
      "grid": test_grid();
      "hazards": test_hazards();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "registers": test_registers();
      "missreset": test_miss_reset();
      "scrub": test_scrub();
      "random": test_random();
      "rates": test_rates();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    traffic_defaults();
    background_stop();
    check_counters();
    if (!failed) begin
      $display("core edges: %0d", core_edge);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
