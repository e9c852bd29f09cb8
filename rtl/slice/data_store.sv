// Data store access: retire reads from the four data macros or from a miss
// entry that still holds its fill, and fill writes into any pair whose macros
// the read does not use. A fill is written straight from the slice input
// register when its pair is free on arrival. Otherwise its entry holds it, and
// one multiplexer over the entries serves both later writes and reads from an
// entry, so a read from an entry writes that entry's fill through when its pair
// is free. A read served by an entry leaves its pair free. Way w of set s lies
// in pair w[0] ^ s[0], so that the low ways, which the victim rule favours, are
// spread over both pairs.
module data_store
  import vrc_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,

  // retire reads from the slice input register
  input  logic                             read_valid,
  input  logic [SET_BITS-1:0]              read_set,
  input  logic [WAY_BITS-1:0]              read_way,
  input  logic [READ_TAG_BITS-1:0]         read_tag,
  output logic                             read_data_valid,
  output logic [POS_BITS-1:0]              read_data,
  output logic [READ_TAG_BITS-1:0]         read_data_tag,

  // miss table
  input  logic [MISS_ENTRIES-1:0]          entry_held,
  input  logic [MISS_ENTRIES-1:0]          entry_pair,
  input  logic [MISS_ENTRIES*SET_BITS-1:0] entry_set_flat,
  input  logic [MISS_ENTRIES*WAY_BITS-1:0] entry_way_flat,
  output logic [MISS_ENTRIES-1:0]          data_select,
  input  logic [POS_BITS-1:0]              entry_data,
  output logic [MISS_ENTRIES-1:0]          written,

  // fill on arrival
  input  logic [MISS_ENTRIES-1:0]          arrival_select,
  input  logic [POS_BITS-1:0]              arrival_data,
  output logic                             arrival_written
);

  localparam int HALF_BITS = POS_BITS / 2;
  localparam int ADDRESS_BITS = 2 + SET_BITS;

  logic [SET_BITS-1:0]     entry_set [MISS_ENTRIES];
  logic [WAY_BITS-1:0]     entry_way [MISS_ENTRIES];

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_fields
    assign entry_set[e] = entry_set_flat[e*SET_BITS +: SET_BITS];
    assign entry_way[e] = entry_way_flat[e*WAY_BITS +: WAY_BITS];
  end

  // Read, first cycle: macro address and entry match
  logic [MISS_ENTRIES-1:0] read_match;
  logic                    read_pair;
  logic [ADDRESS_BITS-1:0] read_address;

  assign read_pair = read_way[0] ^ read_set[0];
  assign read_address = {read_way[2:1], read_set};

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      read_match[e] = entry_held[e] && entry_set[e] == read_set && entry_way[e] == read_way;
    end
  end

  // Reads that need the macros
  logic read_from_macro;

  assign read_from_macro = read_valid & ~|read_match;

  logic                    second_valid;
  logic [READ_TAG_BITS-1:0] second_tag;
  logic                    second_pair;
  logic                    second_from_entry;
  logic [MISS_ENTRIES-1:0] second_select;
  logic [ADDRESS_BITS-1:0] second_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_from_entry <= 1'b0;
    end else begin
      second_valid <= read_valid;
      second_from_entry <= read_valid & |read_match;
    end
  end

  always_ff @(posedge clk) begin
    second_tag <= read_tag;
    second_pair <= read_pair;
    second_select <= read_match;
    second_address <= read_address;
  end

  // Fill write candidates, one per pair, chosen a cycle ahead
  logic [MISS_ENTRIES-1:0] candidate_select [2];
  logic                    candidate_valid [2];
  logic [ADDRESS_BITS-1:0] candidate_address [2];

  // Fill write: an entry read writes its own fill through unless a macro read
  // takes its pair. Otherwise a candidate goes, from the other pair if it has
  // one, else from the read's own pair when an entry serves that read. The pair
  // is picked from registers only, and the entry match just gates the enable,
  // to keep the match off the select of the 128-bit entry multiplexer.
  // The write-through checks that its entry is still held, because a candidate
  // write may have freed it on the edge of the read.
  logic                    write_pair;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;

  always_comb begin
    if (second_from_entry) begin
      data_select = second_select;
      write_pair = second_pair;
      write_enable = ~(read_from_macro & (read_pair == second_pair)) & |(second_select & entry_held);
      write_address = second_address;
    end else begin
      if (read_valid) begin
        write_pair = candidate_valid[~read_pair] ? ~read_pair : read_pair;
      end else begin
        write_pair = ~candidate_valid[0];
      end
      data_select = candidate_select[write_pair];
      write_enable = candidate_valid[write_pair] & ~(read_from_macro & (read_pair == write_pair));
      write_address = candidate_address[write_pair];
    end
  end

  assign written = data_select & {MISS_ENTRIES{write_enable}};

  logic [MISS_ENTRIES-1:0] waiting [2];

  for (genvar p = 0; p < 2; p++) begin : g_candidate
    always_comb begin
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        waiting[p][e] = entry_held[e] & ~written[e] & (entry_pair[e] == 1'(p));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[p] <= 1'b0;
      end else begin
        candidate_valid[p] <= |waiting[p];
      end
    end

    always_ff @(posedge clk) begin
      candidate_select[p] <= waiting[p] & ~(waiting[p] - 1'b1);
    end

    always_comb begin
      candidate_address[p] = '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        candidate_address[p] = candidate_address[p]
                             | ({entry_way[e][2:1], entry_set[e]} & {ADDRESS_BITS{candidate_select[p][e]}});
      end
    end
  end

  // Fill on arrival, into a pair that neither the read nor an entry write takes
  logic                    arrival_valid;
  logic                    arrival_pair;
  logic [ADDRESS_BITS-1:0] arrival_address;

  always_comb begin
    arrival_pair = 1'b0;
    arrival_address = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      arrival_pair = arrival_pair | (entry_pair[e] & arrival_select[e]);
      arrival_address = arrival_address | ({entry_way[e][2:1], entry_set[e]} & {ADDRESS_BITS{arrival_select[e]}});
    end
  end

  assign arrival_valid = |arrival_select;
  assign arrival_written = arrival_valid
                         & ~(read_from_macro & (read_pair == arrival_pair))
                         & ~(write_enable & (write_pair == arrival_pair));

  // Macros: even macro x and y, odd macro z and w
  logic [HALF_BITS-1:0] macro_read [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam bit PAIR = 1'(m / 2);
    logic pair_read;
    logic pair_write;
    logic pair_arrival;

    assign pair_read = read_from_macro & (read_pair == PAIR);
    assign pair_write = write_enable & (write_pair == PAIR);
    assign pair_arrival = arrival_written & (arrival_pair == PAIR);

    data_ram u_data (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (pair_read | pair_write | pair_arrival),
      .write_en   (pair_write | pair_arrival),
      .addr       (pair_write ? write_address : (pair_arrival ? arrival_address : read_address)),
      .write_data (pair_write ? entry_data[(m % 2)*HALF_BITS +: HALF_BITS]
                              : arrival_data[(m % 2)*HALF_BITS +: HALF_BITS]),
      .read_data  (macro_read[m])
    );
  end

  // Read, second cycle: output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
      read_data_tag <= '0;
      read_data <= '0;
    end else begin
      read_data_valid <= second_valid;
      read_data_tag <= second_tag;
      if (second_from_entry) begin
        read_data <= entry_data;
      end else if (second_pair) begin
        read_data <= {macro_read[3], macro_read[2]};
      end else begin
        read_data <= {macro_read[1], macro_read[0]};
      end
    end
  end

endmodule
