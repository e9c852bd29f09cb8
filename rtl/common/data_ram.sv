// Position store half: one fakeram_256x64, word = {way[2:1], set}
module data_ram (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Writes are blocked in test so that scan capture cannot disturb the positions
  logic write_allowed;

  assign write_allowed = write_en & ~scan_mode;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (enable),
    .we_in  (write_allowed),
    .addr_in(addr),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
