// Scan shift through all 38 chains of the top's layout netlist, the slices linked as theirs
`timescale 1ns/1ps
module scan_shift_top_tb;

  localparam int CHAINS = 38;
  localparam real PERIOD_NS = 10.0;

  logic              tester_clk = 1'b0;
  logic              reset_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) tester_clk = ~tester_clk;

  // Both clocks come from the tester in shift, and the functional inputs are idle
  vrc_top dut (
    .core_clk       (tester_clk),
    .core_rst_n     (reset_n),
    .idx_valid      (1'b0),
    .idx_ready      (),
    .idx_data       (96'd0),
    .idx_batch      (8'd0),
    .idx_draw_start (1'b0),
    .prim_valid     (),
    .prim_ready     (1'b0),
    .prim_data      (),
    .prim_batch     (),
    .shreq_valid    (),
    .shreq_ready    (1'b0),
    .shreq_index    (),
    .shreq_tag      (),
    .fill_valid     (1'b0),
    .fill_ready     (),
    .fill_tag       (9'd0),
    .fill_data      (128'd0),
    .hclk           (tester_clk),
    .hresetn        (reset_n),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (tester_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
