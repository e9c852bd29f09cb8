// Miss arbiter: round robin over the slices' miss requests onto the shader request port
//
// Each slice pushes its requests on credits into its own small buffer here, and
// gets a one-clock miss_ready back for every request that leaves that buffer.
// A request pushed into an empty buffer can leave on the edge it arrives. One
// request per clock moves into the spine register and from there into the
// south output register, which holds it until shreq_ready. A skid register
// behind the output register takes the one request that the spine may send
// while the shader stalls, so that shreq_ready only steers the output
// register's data and never reaches a clock gate's enable.
module miss_arbiter
  import vrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          port_reset_n,
  input  logic                          scan_en,

  // slice requests
  input  logic [SLICES-1:0]             miss_valid,
  input  logic [SLICES*INDEX_BITS-1:0]  miss_index,
  input  logic [SLICES*ENTRY_BITS-1:0]  miss_entry,
  output logic [SLICES-1:0]             miss_ready,

  // shader requests
  output logic                          shreq_valid,
  input  logic                          shreq_ready,
  output logic [INDEX_BITS-1:0]         shreq_index,
  output logic [TAG_BITS-1:0]           shreq_tag
);

  localparam int REQUEST_BITS = INDEX_BITS + TAG_BITS;
  localparam int SLICE_REQUEST_BITS = INDEX_BITS + ENTRY_BITS;

  // The buffer depth equals the slice's credits and covers the credit loop. A
  // push registered by the slice on edge t can leave here on t+1, the credit
  // pulse is registered on t+1, the slice's input register takes it on t+2 and
  // the slice may push with it on t+3. Three credits therefore let one slice
  // push on every clock, and the buffer never holds more than three.
  localparam int DEPTH = 3;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic reset;

  assign reset = !reset_n;

  // Slice buffers

  // Entries shift towards position 0, so the head is always the same register
  logic [SLICES-1:0][DEPTH-1:0][SLICE_REQUEST_BITS-1:0] buffer;
  logic [SLICES-1:0][COUNT_BITS-1:0]                    count;
  logic [SLICES-1:0]                                    stored;
  logic [SLICES-1:0][SLICE_REQUEST_BITS-1:0]            incoming;
  logic [SLICES-1:0][SLICE_REQUEST_BITS-1:0]            candidate;
  logic [SLICES-1:0]                                    eligible;
  logic [SLICES-1:0]                                    pop;
  logic [SLICES-1:0]                                    keep;
  logic [SLICES-1:0][COUNT_BITS-1:0]                    write_position;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      incoming[slice] = {miss_entry[slice*ENTRY_BITS +: ENTRY_BITS], miss_index[slice*INDEX_BITS +: INDEX_BITS]};
      stored[slice] = count[slice] != '0;
      eligible[slice] = stored[slice] || miss_valid[slice];
      candidate[slice] = stored[slice] ? buffer[slice][0] : incoming[slice];
      // A push into an empty buffer that leaves at once is not kept
      keep[slice] = miss_valid[slice] && !(pop[slice] && !stored[slice]);
      write_position[slice] = count[slice] - COUNT_BITS'(pop[slice]);
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    for (genvar position = 0; position < DEPTH; position++) begin : g_position
      logic                          write;
      logic                          entry_clk;
      logic [SLICE_REQUEST_BITS-1:0] request;

      assign write = keep[slice] && write_position[slice] == COUNT_BITS'(position);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write || pop[slice] || reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (position == DEPTH - 1) begin : g_last
        always_ff @(posedge entry_clk) begin
          request <= incoming[slice];
        end
      end else begin : g_inner
        always_ff @(posedge entry_clk) begin
          request <= write ? incoming[slice] : buffer[slice][position + 1];
        end
      end

      assign buffer[slice][position] = request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count      <= '0;
      miss_ready <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++)
        count[slice] <= count[slice] - COUNT_BITS'(pop[slice]) + COUNT_BITS'(miss_valid[slice]);
      miss_ready <= pop;
    end
  end

  // Round robin

  // The mask marks the slices after the last winner, so the grant needs no rotation
  logic [SLICES-1:0] priority_mask;
  logic [SLICES-1:0] candidates;
  logic [SLICES-1:0] grant;
  logic [SLICES-1:0] mask_next;
  logic              any_request;

  always_comb begin
    any_request = |eligible;
    candidates = (|(eligible & priority_mask)) ? eligible & priority_mask : eligible;
    grant = candidates & (~candidates + 1'b1);
    for (int slice = 0; slice < SLICES; slice++) begin
      mask_next[slice] = 1'b0;
      for (int lower = 0; lower < slice; lower++)
        mask_next[slice] = mask_next[slice] | grant[lower];
    end
  end

  // Spine and south registers

  logic                     spine_valid;
  logic [REQUEST_BITS-1:0]  spine_request;
  logic                     spine_move;
  logic                     spine_load;
  logic                     spine_clk;
  logic                     south_clk;
  logic                     south_free;
  logic                     skid_valid;
  logic [REQUEST_BITS-1:0]  skid_request;
  logic                     skid_clk;
  logic [REQUEST_BITS-1:0]  winner_request;

  // The spine moves on registered state only. shreq_ready arrives late in the
  // cycle, and as a gate enable it had to be met by clocking the gates later,
  // which put their registers outside the port registers' window.
  assign south_free = !shreq_valid || shreq_ready;
  assign spine_move = spine_valid && !skid_valid;
  assign spine_load = any_request && (!spine_valid || spine_move);
  assign pop = spine_load ? grant : '0;

  always_comb begin
    winner_request = '0;
    for (int slice = 0; slice < SLICES; slice++)
      if (grant[slice])
        winner_request = winner_request | {SLICE_BITS'(slice), candidate[slice]};
  end

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (spine_load || reset),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (skid_valid || spine_move || reset),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  // A request that leaves the spine while the output register is held waits here
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (spine_move || reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_request <= winner_request;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= spine_request;
  end

  always_ff @(posedge south_clk) begin
    if (south_free)
      {shreq_tag, shreq_index} <= skid_valid ? skid_request : spine_request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid   <= 1'b0;
      skid_valid    <= 1'b0;
      priority_mask <= '0;
    end else begin
      spine_valid <= spine_load || (spine_valid && !spine_move);
      skid_valid  <= !south_free && (skid_valid || spine_move);
      if (spine_load)
        priority_mask <= mask_next;
    end
  end

  // shreq_valid takes the port copy of the reset, which falls an edge before
  // our own and lasts through it, so the shader never takes a request on an
  // edge that resets this unit
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      shreq_valid <= 1'b0;
    else
      shreq_valid <= !south_free || skid_valid || spine_move;
  end

endmodule
