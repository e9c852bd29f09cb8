// Core register block: CONTROL, CORE_STATUS, the counters and the core half of the register handshake
//
// The hclk side raises request with the register index, write flag and write
// data already held in its own flops. We act once on a request that we first
// saw low after our reset: a write updates CONTROL, a read loads read_data,
// and acknowledge stays high until the request falls. read_data has no reset
// and loads only for a new request, so an acknowledge that a core reset cuts
// short still carries intact data.
//
// Minimum length of core_rst_n: 2 core_clk cycles. The synchronizer then sees
// it on at least one clean edge and every flop and clock gate here gets at
// least one reset edge. The handshake needs no more, because after any core
// reset the core-ready level stays low through the 64-clock tag initialisation,
// which is far longer than the hclk side needs to see it fall (2 hclk cycles)
// and end a waiting access with ERROR.
module core_registers
  import vrc_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          core_ready,

  // register handshake from the hclk side
  input  logic                          request,
  input  logic [3:0]                    held_index,
  input  logic                          held_write,
  input  logic [1:0]                    held_data,
  output logic                          acknowledge,
  output logic [31:0]                   read_data,

  // counter events
  input  logic [SLICES-1:0]             evt_hit,
  input  logic [SLICES-1:0]             evt_miss,
  input  logic [SLICES-1:0]             evt_stall,
  input  logic [SLICES-1:0]             evt_fill_drop,
  input  logic                          triangle_in,
  input  logic                          triangle_out,
  input  logic                          draw_start,

  // status
  input  logic [SLOT_BITS:0]            occupancy,
  input  logic [SLICES-1:0]             slice_idle
);

  localparam logic [3:0] INDEX_CONTROL       = 4'd2;
  localparam logic [3:0] INDEX_CORE_STATUS   = 4'd3;
  localparam logic [3:0] INDEX_TRIANGLES_IN  = 4'd4;
  localparam logic [3:0] INDEX_TRIANGLES_OUT = 4'd5;
  localparam logic [3:0] INDEX_HITS          = 4'd6;
  localparam logic [3:0] INDEX_MISSES        = 4'd7;
  localparam logic [3:0] INDEX_STALL_CYCLES  = 4'd8;
  localparam logic [3:0] INDEX_FILLS_DROPPED = 4'd9;
  localparam logic [3:0] INDEX_DRAWS         = 4'd10;

  localparam int COUNTERS = 7;
  localparam int SUM_BITS = $clog2(SLICES + 1);

  logic reset;

  assign reset = !reset_n;

  // Handshake

  logic request_sync;
  logic armed;
  logic act;

  synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign act = armed && request_sync && core_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync)
        armed <= 1'b1;
      else if (act)
        armed <= 1'b0;
      if (act)
        acknowledge <= 1'b1;
      else if (!request_sync)
        acknowledge <= 1'b0;
    end
  end

  // CONTROL

  // The clear reaches every counter flop, so it is registered first and acts
  // one edge after the write instead of loading the held data's crossing path
  logic count_enable;
  logic count_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_enable <= 1'b1;
      count_clear  <= 1'b0;
    end else begin
      count_clear <= act && held_write && held_index == INDEX_CONTROL && held_data[1];
      if (act && held_write && held_index == INDEX_CONTROL)
        count_enable <= held_data[0];
    end
  end

  // Counter events, registered where they arrive

  logic [SLICES-1:0] hit_seen;
  logic [SLICES-1:0] miss_seen;
  logic [SLICES-1:0] stall_seen;
  logic [SLICES-1:0] drop_seen;
  logic              triangle_in_seen;
  logic              triangle_out_seen;
  logic              draw_seen;
  logic [SLICES-1:0] idle_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_seen          <= '0;
      miss_seen         <= '0;
      stall_seen        <= '0;
      drop_seen         <= '0;
      triangle_in_seen  <= 1'b0;
      triangle_out_seen <= 1'b0;
      draw_seen         <= 1'b0;
      idle_seen         <= '0;
    end else begin
      hit_seen          <= evt_hit;
      miss_seen         <= evt_miss;
      stall_seen        <= evt_stall;
      drop_seen         <= evt_fill_drop;
      triangle_in_seen  <= triangle_in;
      triangle_out_seen <= triangle_out;
      draw_seen         <= draw_start;
      idle_seen         <= slice_idle;
    end
  end

  function automatic logic [SUM_BITS-1:0] count_ones(input logic [SLICES-1:0] bits);
    count_ones = '0;
    for (int slice = 0; slice < SLICES; slice++)
      count_ones = count_ones + SUM_BITS'(bits[slice]);
  endfunction

  // Counters

  logic [COUNTERS-1:0][SUM_BITS-1:0] increment;
  logic [COUNTERS-1:0][31:0]         counter;

  assign increment[0] = SUM_BITS'(triangle_in_seen);
  assign increment[1] = SUM_BITS'(triangle_out_seen);
  assign increment[2] = count_ones(hit_seen);
  assign increment[3] = count_ones(miss_seen);
  assign increment[4] = count_ones(stall_seen);
  assign increment[5] = count_ones(drop_seen);
  assign increment[6] = SUM_BITS'(draw_seen);

  // The upper 24 bits take their carry from a register that holds them plus
  // one, so no carry ripples through all 32 bits in one clock. That register
  // lags one clock behind a carry, which is harmless because the low byte
  // needs at least 32 clocks to carry again.
  logic [COUNTERS-1:0][23:0] upper_plus_one;

  always_ff @(posedge clk) begin
    if (reset || count_clear) begin
      counter        <= '0;
      upper_plus_one <= {COUNTERS{24'd1}};
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        logic [8:0] low_sum;
        low_sum = {1'b0, counter[index][7:0]} + 9'(increment[index]);
        upper_plus_one[index] <= counter[index][31:8] + 24'd1;
        if (count_enable)
          counter[index] <= {low_sum[8] ? upper_plus_one[index] : counter[index][31:8], low_sum[7:0]};
      end
    end
  end

  // Read data, held for the hclk side

  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    case (held_index)
      INDEX_CONTROL:       read_value = {31'b0, count_enable};
      INDEX_CORE_STATUS:   read_value = {18'b0, occupancy, 7'b0, occupancy == '0 && (&idle_seen)};
      INDEX_TRIANGLES_IN:  read_value = counter[0];
      INDEX_TRIANGLES_OUT: read_value = counter[1];
      INDEX_HITS:          read_value = counter[2];
      INDEX_MISSES:        read_value = counter[3];
      INDEX_STALL_CYCLES:  read_value = counter[4];
      INDEX_FILLS_DROPPED: read_value = counter[5];
      INDEX_DRAWS:         read_value = counter[6];
      default:             read_value = '0;
    endcase
  end

  // No reset and no reset in the gate enable: the data must survive a reset while it crosses
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (act && !held_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
