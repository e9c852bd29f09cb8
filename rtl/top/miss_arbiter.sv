// Miss arbiter: round robin over the slices' miss requests onto the shader request port
//
// One request per clock moves into the spine register and from there into the
// south output register, which holds it until shreq_ready. A granted slice gets
// a one-clock miss_ready. Its slice registers that pulse before it can present
// the next request, so the slice sits out the two following arbitrations.
module miss_arbiter
  import vrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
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
  localparam int HOLD_OFF = 2;

  logic reset;

  assign reset = !reset_n;

  // Round robin

  // The mask marks the slices after the last winner, so the grant needs no rotation
  logic [SLICES-1:0][HOLD_OFF-1:0] hold_off;
  logic [SLICES-1:0]               eligible;
  logic [SLICES-1:0]               priority_mask;
  logic [SLICES-1:0]               candidates;
  logic [SLICES-1:0]               grant;
  logic [SLICES-1:0]               mask_next;
  logic                            any_request;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++)
      eligible[slice] = miss_valid[slice] && hold_off[slice] == '0;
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
  logic [REQUEST_BITS-1:0]  winner_request;

  assign spine_move = spine_valid && (!shreq_valid || shreq_ready);
  assign spine_load = any_request && (!spine_valid || spine_move);
  always_comb begin
    winner_request = '0;
    for (int slice = 0; slice < SLICES; slice++)
      if (grant[slice])
        winner_request = winner_request | {SLICE_BITS'(slice), miss_entry[slice*ENTRY_BITS +: ENTRY_BITS],
                                           miss_index[slice*INDEX_BITS +: INDEX_BITS]};
  end

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (spine_load || reset),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (spine_move || reset),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge spine_clk) begin
    spine_request <= winner_request;
  end

  always_ff @(posedge south_clk) begin
    {shreq_tag, shreq_index} <= spine_request;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      spine_valid <= 1'b0;
      shreq_valid <= 1'b0;
      priority_mask <= '0;
      miss_ready  <= '0;
      hold_off    <= '0;
    end else begin
      spine_valid <= spine_load || (spine_valid && !spine_move);
      shreq_valid <= spine_move || (shreq_valid && !shreq_ready);
      if (spine_load)
        priority_mask <= mask_next;
      for (int slice = 0; slice < SLICES; slice++) begin
        logic granted;
        granted = spine_load && grant[slice];
        miss_ready[slice] <= granted;
        hold_off[slice] <= granted ? '1 : {hold_off[slice][HOLD_OFF-2:0], 1'b0};
      end
    end
  end

endmodule
