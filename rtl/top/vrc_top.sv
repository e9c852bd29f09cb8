// Erigeron-VRC: vertex reuse cache of the geometry front end
module vrc_top
  import vrc_pkg::*;
(
  // core clock and reset
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // index fetch
  input  logic                          idx_valid,
  output logic                          idx_ready,
  input  logic [LANES*INDEX_BITS-1:0]   idx_data,
  input  logic [BATCH_BITS-1:0]         idx_batch,
  input  logic                          idx_draw_start,

  // primitives
  output logic                          prim_valid,
  input  logic                          prim_ready,
  output logic [LANES*POS_BITS-1:0]     prim_data,
  output logic [BATCH_BITS-1:0]         prim_batch,

  // shader requests
  output logic                          shreq_valid,
  input  logic                          shreq_ready,
  output logic [INDEX_BITS-1:0]         shreq_index,
  output logic [TAG_BITS-1:0]           shreq_tag,

  // shader fills
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [TAG_BITS-1:0]           fill_tag,
  input  logic [POS_BITS-1:0]           fill_data,

  // AHB-Lite
  input  logic                          hclk,
  input  logic                          hresetn,
  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,

  // test
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule
