// Tag store of two ways: one fakeregfile_64x64, word = set
module tag_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  // Writes are blocked in test so that scan capture cannot disturb the tags
  logic write_allowed;

  assign write_allowed = write_en & ~scan_mode;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_allowed),
    .waddr_in  (write_addr),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
