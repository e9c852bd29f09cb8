// Request FIFO of the slice: up to three lookups in per clock, one out
module request_fifo
  import vrc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // lookups from the slice input register, written in lane order
  input  logic [LANES-1:0]          write_valid,
  input  logic [SEQ_BITS-1:0]       write_seq,
  input  logic [LANES*REM_BITS-1:0] write_remainder,
  input  logic [LANES*SET_BITS-1:0] write_set,

  // read side
  input  logic                      rewind,
  input  logic                      issue,
  input  logic                      commit,
  output logic                      head_valid,
  output logic [SEQ_BITS-1:0]       head_seq,
  output logic [1:0]                head_lane,
  output logic [REM_BITS-1:0]       head_remainder,
  output logic [SET_BITS-1:0]       head_set,
  output logic                      empty
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  typedef struct packed {
    logic [SEQ_BITS-1:0] seq;
    logic [1:0]          lane;
    logic [REM_BITS-1:0] remainder;
    logic [SET_BITS-1:0] set;
  } request_t;

  request_t entries [DEPTH];
  request_t lane_request [LANES];
  logic [POINTER_BITS-1:0] lane_pointer [LANES];

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] speculative_pointer;
  logic [POINTER_BITS-1:0] commit_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [1:0]              write_count;
  logic                    bypass;
  request_t                bypass_request;
  request_t                head;

  // Lane compaction
  always_comb begin
    write_count = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_request[k].seq = write_seq;
      lane_request[k].lane = 2'(k);
      lane_request[k].remainder = write_remainder[k*REM_BITS +: REM_BITS];
      lane_request[k].set = write_set[k*SET_BITS +: SET_BITS];
      lane_pointer[k] = write_pointer + POINTER_BITS'(write_count);
      write_count = write_count + 2'(write_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (write_valid[k]) begin
        entries[lane_pointer[k][2:0]] <= lane_request[k];
      end
    end
  end

  // First new lane, read in the cycle it is written
  always_comb begin
    bypass_request = lane_request[LANES-1];
    for (int k = LANES - 1; k >= 0; k--) begin
      if (write_valid[k]) begin
        bypass_request = lane_request[k];
      end
    end
  end

  // A stalled lookup is read again from the oldest entry not yet committed
  assign read_pointer = rewind ? commit_pointer : speculative_pointer;
  assign bypass = read_pointer == write_pointer;
  assign head = bypass ? bypass_request : entries[read_pointer[2:0]];
  assign head_valid = bypass ? |write_valid : 1'b1;

  assign head_seq = head.seq;
  assign head_lane = head.lane;
  assign head_remainder = head.remainder;
  assign head_set = head.set;
  assign empty = commit_pointer == write_pointer;

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      speculative_pointer <= '0;
      commit_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      speculative_pointer <= read_pointer + POINTER_BITS'(issue);
      commit_pointer <= commit_pointer + POINTER_BITS'(commit);
    end
  end

endmodule
