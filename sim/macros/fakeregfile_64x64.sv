// Behavioural model of the 64x64 two-port register file, with the LEF's pin names
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in
);

  logic [63:0] mem [64];

  // A read of the word written on the same edge returns X: the design must forward instead
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= mem[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
