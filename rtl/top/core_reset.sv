// Core reset: synchronizer, reset copies for the units, slices and port handshakes, and the core-ready level
module core_reset
  import vrc_pkg::*;
#(
  parameter int UNITS = 1,
  parameter int PORTS = 1
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_mode,
  input  logic [SLICES-1:0]   slice_ready,
  output logic [UNITS-1:0]    unit_reset_n,
  output logic [SLICES-1:0]   slice_reset_n,
  output logic [PORTS-1:0]    port_reset_n,
  output logic                core_ready
);

  // Slices may show slice_ready from before the reset for a few edges
  localparam int SETTLE_CYCLES = 4;

  logic synced_n;
  logic stage_n;
  logic local_reset_n;

  synchronizer u_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (synced_n)
  );

  // Reset copies

  // Each slice registers its copy once more, so the slices take theirs a
  // stage early and every unit of both levels is reset on the same edges. The
  // port copies close the handshakes one edge before those edges and keep
  // them closed until the last one.
  always_ff @(posedge clk) begin
    stage_n       <= synced_n;
    unit_reset_n  <= {UNITS{stage_n}};
    local_reset_n <= stage_n;
    slice_reset_n <= {SLICES{synced_n}};
    port_reset_n  <= {PORTS{synced_n && stage_n}};
  end

  // Core ready: out of reset and the tags initialised, outside test

  logic [2:0] settle_count;
  logic       slices_ready;

  always_ff @(posedge clk) begin
    if (!local_reset_n || scan_mode) begin
      settle_count <= '0;
      slices_ready <= 1'b0;
      core_ready   <= 1'b0;
    end else begin
      if (settle_count != 3'(SETTLE_CYCLES))
        settle_count <= settle_count + 3'd1;
      slices_ready <= settle_count == 3'(SETTLE_CYCLES) && (&slice_ready);
      core_ready   <= core_ready || slices_ready;
    end
  end

endmodule
