// Output assembly: lane collection, primitive buffer and the east output register
//
// Read data returns on the lane of its vertex, or on the spare lane when the
// scheduler marked it so, and each lane register writes its vertex into the
// buffer slot named by the read tag. Buffer slots are used in load order, so
// the oldest slot moves to the output register as soon as its three vertices
// are in and the output register is free or being taken.
module output_assembly
  import vrc_pkg::*;
#(
  parameter int BUFFER_SLOTS = 10,
  localparam int BUFFER_BITS = $clog2(BUFFER_SLOTS)
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          port_reset_n,
  input  logic                          scan_en,

  // read data from the slices
  input  logic [SLICES-1:0]             read_data_valid,
  input  logic [SLICES*POS_BITS-1:0]    read_data,
  input  logic [SLICES*READ_TAG_BITS-1:0] read_data_tag,
  input  logic [SLICES-1:0]             read_spare,

  // buffer slot loads from the scheduler
  input  logic                          load_valid,
  input  logic [BUFFER_BITS-1:0]        load_slot,
  input  logic [BATCH_BITS-1:0]         load_batch,
  output logic                          buffer_freed,

  // primitives
  output logic                          prim_valid,
  input  logic                          prim_ready,
  output logic [LANES*POS_BITS-1:0]     prim_data,
  output logic [BATCH_BITS-1:0]         prim_batch,
  output logic                          leave
);

  localparam int DATA_LANES = LANES + 1;
  localparam int SPARE_LANE = LANES;
  localparam int COLUMNS = SLICES / 2;
  // Read request register to read data: slice input register and two more edges
  localparam int RETURN_STAGES = 3;

  logic reset;

  assign reset = !reset_n;

  // Spare marks travel beside the reads

  logic [RETURN_STAGES-1:0][SLICES-1:0] spare_stage;

  always_ff @(posedge clk) begin
    if (reset)
      spare_stage <= '0;
    else
      spare_stage <= {spare_stage[RETURN_STAGES-2:0], read_spare};
  end

  // Lane collection

  logic [DATA_LANES-1:0][SLICES-1:0]      lane_select;
  logic [DATA_LANES-1:0]                  lane_valid;
  logic [DATA_LANES-1:0][BUFFER_BITS-1:0] lane_slot;
  logic [DATA_LANES-1:0][1:0]             lane_vertex;
  logic [DATA_LANES-1:0][POS_BITS-1:0]    lane_data;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [1:0] vertex;
      logic       spare;
      vertex = 2'(read_data_tag[slice*READ_TAG_BITS +: READ_TAG_BITS] % LANES);
      spare = spare_stage[RETURN_STAGES-1][slice];
      for (int lane = 0; lane < LANES; lane++)
        lane_select[lane][slice] = read_data_valid[slice] && !spare && vertex == 2'(lane);
      lane_select[SPARE_LANE][slice] = read_data_valid[slice] && spare;
    end
  end

  for (genvar lane = 0; lane < DATA_LANES; lane++) begin : g_lane
    logic lane_clk;
    logic [POS_BITS-1:0]      data;
    logic [READ_TAG_BITS-1:0] tag;

    // Columns in order from the west, so that a lane takes each column's
    // two slices as it passes them along the spine
    always_comb begin
      data = '0;
      tag = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        for (int row = 0; row < 2; row++) begin
          if (lane_select[lane][row*COLUMNS + column]) begin
            data = data | read_data[(row*COLUMNS + column)*POS_BITS +: POS_BITS];
            tag = tag | read_data_tag[(row*COLUMNS + column)*READ_TAG_BITS +: READ_TAG_BITS];
          end
        end
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((|lane_select[lane]) || reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data[lane]   <= data;
      lane_slot[lane]   <= BUFFER_BITS'(tag / LANES);
      lane_vertex[lane] <= 2'(tag % LANES);
    end

    always_ff @(posedge clk) begin
      if (reset)
        lane_valid[lane] <= 1'b0;
      else
        lane_valid[lane] <= |lane_select[lane];
    end
  end

  // Primitive buffer

  logic [BUFFER_SLOTS-1:0][LANES-1:0][POS_BITS-1:0] buffer_data;
  logic [BUFFER_SLOTS-1:0][BATCH_BITS-1:0]          buffer_batch;
  logic [BUFFER_SLOTS-1:0][LANES-1:0]               buffer_full;
  logic [BUFFER_SLOTS-1:0][LANES-1:0]               buffer_write;
  logic [BUFFER_SLOTS-1:0][LANES-1:0]               from_spare;
  logic [BUFFER_SLOTS-1:0]                          out_select;
  logic                                             out_full;
  logic [LANES*POS_BITS-1:0]                        out_data;
  logic [BATCH_BITS-1:0]                            out_batch;
  logic                                             move;

  for (genvar slot = 0; slot < BUFFER_SLOTS; slot++) begin : g_slot
    for (genvar vertex = 0; vertex < LANES; vertex++) begin : g_vertex
      logic                vertex_clk;
      logic [POS_BITS-1:0] data;

      assign from_spare[slot][vertex] = lane_valid[SPARE_LANE]
                                     && lane_slot[SPARE_LANE] == BUFFER_BITS'(slot)
                                     && lane_vertex[SPARE_LANE] == 2'(vertex);
      assign buffer_write[slot][vertex] = from_spare[slot][vertex]
                                       || (lane_valid[vertex] && lane_slot[vertex] == BUFFER_BITS'(slot));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_write[slot][vertex] || reset),
        .test_enable (scan_en),
        .gated_clk   (vertex_clk)
      );

      always_ff @(posedge vertex_clk) begin
        data <= from_spare[slot][vertex] ? lane_data[SPARE_LANE] : lane_data[vertex];
      end

      assign buffer_data[slot][vertex] = data;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER_SLOTS; slot++)
      if (load_valid && load_slot == BUFFER_BITS'(slot))
        buffer_batch[slot] <= load_batch;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= '0;
    end else begin
      for (int slot = 0; slot < BUFFER_SLOTS; slot++)
        for (int vertex = 0; vertex < LANES; vertex++)
          if (move && out_select[slot])
            buffer_full[slot][vertex] <= 1'b0;
          else if (buffer_write[slot][vertex])
            buffer_full[slot][vertex] <= 1'b1;
    end
  end

  // East output register

  logic prim_clk;

  // The oldest slot is kept as a one-hot select, so no read can pass the last slot
  always_comb begin
    out_full = 1'b0;
    out_data = '0;
    out_batch = '0;
    for (int slot = 0; slot < BUFFER_SLOTS; slot++) begin
      if (out_select[slot]) begin
        out_full = out_full | (&buffer_full[slot]);
        out_data = out_data | buffer_data[slot];
        out_batch = out_batch | buffer_batch[slot];
      end
    end
  end

  assign move = out_full && (!prim_valid || prim_ready);

  clock_gate u_prim_gate (
    .clk         (clk),
    .enable      (move || reset),
    .test_enable (scan_en),
    .gated_clk   (prim_clk)
  );

  always_ff @(posedge prim_clk) begin
    prim_data  <= out_data;
    prim_batch <= out_batch;
  end

  // prim_valid falls an edge before this unit's reset, so the binning unit
  // never takes a primitive on an edge that resets us
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      prim_valid <= 1'b0;
    else
      prim_valid <= move || (prim_valid && !prim_ready);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_select   <= BUFFER_SLOTS'(1);
      buffer_freed <= 1'b0;
      leave        <= 1'b0;
    end else begin
      if (move)
        out_select <= {out_select[BUFFER_SLOTS-2:0], out_select[BUFFER_SLOTS-1]};
      buffer_freed <= move;
      leave        <= prim_valid && prim_ready;
    end
  end

endmodule
