// One cache slice: 8 ways by 64 sets, with its miss table and data store
module vrc_slice
  import vrc_pkg::*;
#(
  parameter int MISS_ENTRIES = 32
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic [SLICE_BITS-1:0]         slice_id,

  // test
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [SLICE_CHAINS-1:0]       scan_in,
  output logic [SLICE_CHAINS-1:0]       scan_out,

  // lookup bus
  input  logic [LANES-1:0]              lookup_valid,
  input  logic [SEQ_BITS-1:0]           lookup_seq,
  input  logic [LANES*REM_BITS-1:0]     lookup_rem,
  input  logic [LANES*SET_BITS-1:0]     lookup_set,
  output logic                          lookup_pop,

  // queue state and control
  input  logic [SEQ_BITS-1:0]           head_seq,
  input  logic                          retire_pulse,
  input  logic                          inval_start,
  output logic                          slice_ready,
  output logic                          slice_idle,

  // lookup results and fill broadcast
  output logic                          result_valid,
  output logic [SLOT_BITS-1:0]          result_slot,
  output logic [1:0]                    result_lane,
  output logic [WAY_BITS-1:0]           result_way,
  output logic                          result_ready,
  output logic [ENTRY_BITS-1:0]         result_entry,
  output logic                          bcast_valid,
  output logic [ENTRY_BITS-1:0]         bcast_entry,

  // miss requests
  output logic                          miss_valid,
  input  logic                          miss_ready,
  output logic [INDEX_BITS-1:0]         miss_index,
  output logic [ENTRY_BITS-1:0]         miss_entry,

  // fills
  input  logic                          fill_valid,
  input  logic [ENTRY_BITS-1:0]         fill_entry,
  input  logic [POS_BITS-1:0]           fill_data,

  // retire reads
  input  logic                          read_valid,
  input  logic [SET_BITS-1:0]           read_set,
  input  logic [WAY_BITS-1:0]           read_way,
  input  logic [READ_TAG_BITS-1:0]      read_tag,
  output logic                          read_data_valid,
  output logic [POS_BITS-1:0]           read_data,
  output logic [READ_TAG_BITS-1:0]      read_data_tag,

  // counter events
  output logic                          evt_hit,
  output logic                          evt_miss,
  output logic                          evt_stall,
  output logic                          evt_fill_drop
);

endmodule
