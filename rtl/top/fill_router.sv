// Fill router: south input register, then the spine register that steers each fill to its slice
module fill_router
  import vrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          port_reset_n,
  input  logic                          scan_en,
  input  logic                          core_ready,

  // shader fills
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [TAG_BITS-1:0]           fill_tag,
  input  logic [POS_BITS-1:0]           fill_data,

  // fill bus, shared by all slices
  output logic [SLICES-1:0]             slice_fill_valid,
  output logic [ENTRY_BITS-1:0]         slice_fill_entry,
  output logic [POS_BITS-1:0]           slice_fill_data
);

  logic reset;

  assign reset = !reset_n;

  // South input register

  logic                   south_valid;
  logic [TAG_BITS-1:0]    south_tag;
  logic [POS_BITS-1:0]    south_data;
  logic                   take;
  logic                   south_clk;

  assign take = fill_valid && fill_ready;

  clock_gate u_south_gate (
    .clk         (clk),
    .enable      (take || reset),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  always_ff @(posedge south_clk) begin
    south_tag  <= fill_tag;
    south_data <= fill_data;
  end

  // Spine register

  logic spine_clk;

  clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (south_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    slice_fill_entry <= south_tag[ENTRY_BITS-1:0];
    slice_fill_data  <= south_data;
  end

  // fill_ready closes an edge before the south register is reset
  always_ff @(posedge clk) begin
    if (!port_reset_n)
      fill_ready <= 1'b0;
    else
      fill_ready <= core_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      south_valid      <= 1'b0;
      slice_fill_valid <= '0;
    end else begin
      south_valid <= take;
      for (int slice = 0; slice < SLICES; slice++)
        slice_fill_valid[slice] <= south_valid && south_tag[TAG_BITS-1:ENTRY_BITS] == SLICE_BITS'(slice);
    end
  end

endmodule
