// Control outputs of the top's layout netlist after both resets, starting from unknown flops
`timescale 1ns/1ps
module xcheck_top_tb;

  localparam real CORE_PERIOD_NS = 0.937;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Minimum reset lengths and the edges from which the ports are closed, as
  // the Erigeron-VRC interface gives them in its section Resets
  localparam int CORE_RESET_CYCLES = 2;
  localparam int HCLK_RESET_CYCLES = 4;
  localparam int CORE_FIRST_EDGE = 4;
  localparam int HCLK_FIRST_EDGE = 1;

  // Idle clocks after the core reset, past the tag initialisation (64 to 100)
  localparam int IDLE_CYCLES = 200;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic idx_ready;
  logic fill_ready;
  logic prim_valid;
  logic shreq_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // Functional mode with every input idle; the shader and binning unit are ready
  vrc_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .idx_valid      (1'b0),
    .idx_ready      (idx_ready),
    .idx_data       (96'd0),
    .idx_batch      (8'd0),
    .idx_draw_start (1'b0),
    .prim_valid     (prim_valid),
    .prim_ready     (1'b1),
    .prim_data      (),
    .prim_batch     (),
    .shreq_valid    (shreq_valid),
    .shreq_ready    (1'b1),
    .shreq_index    (),
    .shreq_tag      (),
    .fill_valid     (1'b0),
    .fill_ready     (fill_ready),
    .fill_tag       (9'd0),
    .fill_data      (128'd0),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (38'd0),
    .scan_out       ()
  );

  // Edges counted from the first rising edge that samples each reset low
  int core_edge = 0;
  int hclk_edge = 0;

  always @(posedge core_clk) begin
    if (core_edge > 0 || core_rst_n === 1'b0)
      core_edge <= core_edge + 1;
  end

  always @(posedge hclk) begin
    if (hclk_edge > 0 || hresetn === 1'b0)
      hclk_edge <= hclk_edge + 1;
  end

  // Resets at their minimum lengths. core_rst_n falls with a falling edge,
  // so that the next rising edge is edge 1, and hresetn changes just after a
  // rising edge of hclk, as the AHB master drives it.
  initial begin
    fork
      begin
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge hclk);
        #0.1 hresetn = 1'b0;
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        #0.1 hresetn = 1'b1;
      end
    join
  end

  // Checks in the middle of each cycle
  int checked [string];
  int unknown [string];
  int first_unknown [string];
  int last_unknown [string];
  int idx_ready_rise = 0;
  int fill_ready_rise = 0;

  task automatic check(string name, logic value, int edge_count);
    if (!checked.exists(name)) begin
      checked[name] = 0;
      unknown[name] = 0;
    end
    checked[name]++;
    if ($isunknown(value)) begin
      if (unknown[name] == 0)
        first_unknown[name] = edge_count;
      last_unknown[name] = edge_count;
      unknown[name]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edge >= CORE_FIRST_EDGE) begin
      check("idx_ready", idx_ready, core_edge);
      check("fill_ready", fill_ready, core_edge);
      check("prim_valid", prim_valid, core_edge);
      check("shreq_valid", shreq_valid, core_edge);
      if (idx_ready === 1'b1 && idx_ready_rise == 0)
        idx_ready_rise = core_edge;
      if (fill_ready === 1'b1 && fill_ready_rise == 0)
        fill_ready_rise = core_edge;
    end
  end

  always @(negedge hclk) begin
    if (hclk_edge >= HCLK_FIRST_EDGE) begin
      check("ahb_hreadyout", ahb_hreadyout, hclk_edge);
      check("ahb_hresp", ahb_hresp, hclk_edge);
    end
  end

  // Verdict
  initial begin
    int failed;
    wait (core_edge == CORE_RESET_CYCLES + IDLE_CYCLES);
    @(negedge core_clk);
    $display("core ports from edge %0d of core_clk, AHB outputs from edge %0d of hclk",
             CORE_FIRST_EDGE, HCLK_FIRST_EDGE);
    failed = 0;
    foreach (checked[name]) begin
      if (unknown[name] == 0) begin
        $display("%s: known in all %0d cycles", name, checked[name]);
      end else begin
        $display("%s: unknown in %0d of %0d cycles, first after edge %0d, last after edge %0d",
                 name, unknown[name], checked[name], first_unknown[name], last_unknown[name]);
        failed++;
      end
    end
    if (checked.num() != 6)
      $fatal(1, "X CHECK FAIL: %0d of 6 control outputs checked", checked.num());
    $display("idx_ready rose after edge %0d and fill_ready after edge %0d (0: not within the run)",
             idx_ready_rise, fill_ready_rise);
    if (failed)
      $fatal(1, "X CHECK FAIL: %0d of 6 control outputs unknown after reset", failed);
    $display("X CHECK PASS: no control output unknown after reset");
    $finish;
  end

endmodule
