// Shared sizes and the index hash
package vrc_pkg;

  localparam int SLICES = 8;
  localparam int SLICE_BITS = 3;
  localparam int SETS = 64;
  localparam int SET_BITS = 6;
  localparam int WAYS = 8;
  localparam int WAY_BITS = 3;
  localparam int LANES = 3;
  localparam int INDEX_BITS = 32;
  localparam int REM_BITS = 23;
  localparam int SEQ_BITS = 8;
  localparam int QUEUE_DEPTH = 32;
  localparam int SLOT_BITS = 5;
  localparam int ENTRY_BITS = 6;
  localparam int TAG_BITS = SLICE_BITS + ENTRY_BITS;
  localparam int POS_BITS = 128;
  localparam int BATCH_BITS = 8;
  localparam int READ_TAG_BITS = 5;

  // Scan chains: four in each slice, five core chains and one hclk chain at the top
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 5;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + 1;

  // Tag word fields
  localparam int TAG_WORD_BITS = 32;
  localparam int TAG_VALID_BIT = 8;

  // Age test: a valid way is old when (head - age) mod 256 lies in 1 to 224
  localparam int AGE_OLD_MIN = 1;
  localparam int AGE_OLD_MAX = 224;

  // Fold an index into {set, slice}
  function automatic logic [8:0] index_hash(input logic [INDEX_BITS-1:0] index);
    index_hash = index[8:0] ^ index[17:9] ^ index[26:18] ^ {4'b0, index[31:27]};
  endfunction

  // Rebuild the low nine index bits from the remainder and {set, slice}
  function automatic logic [8:0] index_low(input logic [REM_BITS-1:0] remainder,
                                           input logic [8:0] hash);
    logic [INDEX_BITS-1:0] upper;
    upper = {remainder, 9'b0};
    index_low = hash ^ upper[17:9] ^ upper[26:18] ^ {4'b0, upper[31:27]};
  endfunction

endpackage
