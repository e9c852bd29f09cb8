// Scan shift through the four chains of the slice's layout netlist
`timescale 1ns/1ps
module scan_shift_slice_tb;

  localparam real PERIOD_NS = 10.0;

  logic       core_clk = 1'b0;
  logic       core_rst_n;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #(PERIOD_NS / 2) core_clk = ~core_clk;

  // Functional inputs held idle
  vrc_slice dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .slice_id        (3'd0),
    .lookup_valid    (3'b0),
    .lookup_seq      (8'd0),
    .lookup_rem      (69'd0),
    .lookup_set      (18'd0),
    .lookup_pop      (),
    .head_seq        (8'd0),
    .retire_pulse    (1'b0),
    .inval_start     (1'b0),
    .slice_ready     (),
    .slice_idle      (),
    .result_valid    (),
    .result_slot     (),
    .result_lane     (),
    .result_way      (),
    .result_ready    (),
    .result_entry    (),
    .bcast_valid     (),
    .bcast_entry     (),
    .miss_valid      (),
    .miss_ready      (1'b0),
    .miss_index      (),
    .miss_entry      (),
    .fill_valid      (1'b0),
    .fill_entry      (6'd0),
    .fill_data       (128'd0),
    .read_valid      (1'b0),
    .read_set        (6'd0),
    .read_way        (3'd0),
    .read_tag        (5'd0),
    .read_data_valid (),
    .read_data       (),
    .read_data_tag   (),
    .evt_hit         (),
    .evt_miss        (),
    .evt_stall       (),
    .evt_fill_drop   (),
    .scan_en         (scan_en),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check #(.CHAINS(4)) u_check (
    .clk      (core_clk),
    .reset_n  (core_rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
