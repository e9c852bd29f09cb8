// AHB-Lite slave in the hclk domain, with the hclk half of the register handshake
//
// ID and STATUS answer with no wait state. A core-domain register is reached by
// raising request with its index, write flag and data held in flops that have
// no reset and load only when a new request starts, which is only once the
// acknowledge of the last one has been seen low. While the synchronized
// core-ready level is low, a core-domain access ends with ERROR at once, and a
// waiting one ends with ERROR when the level falls.
//
// Minimum length of hresetn: 4 hclk cycles, and in general 2 hclk periods plus
// 4 core_clk periods. The request falls on the first reset edge, but the core
// may still take it up to 3 core_clk edges later and hold acknowledge for one
// more, and that acknowledge needs 2 hclk edges to leave the synchronizer. The
// reset must cover all of it, so that the first request after the reset can
// neither change held data that the core is still using nor mistake that stale
// acknowledge for its own. At 400 MHz and 1.067 GHz this is 8.8 ns.
module ahb_slave (
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // register handshake to the core side
  input  logic          core_ready,
  output logic          request,
  output logic [3:0]    held_index,
  output logic          held_write,
  output logic [1:0]    held_data,
  input  logic          acknowledge,
  input  logic [31:0]   read_data
);

  localparam logic [31:0] ID_VALUE = 32'h5652_4301;
  localparam logic [3:0]  INDEX_ID = 4'd0;
  localparam logic [3:0]  INDEX_STATUS = 4'd1;
  localparam logic [3:0]  INDEX_LAST = 4'd10;
  localparam logic [2:0]  SIZE_WORD = 3'd2;

  // Synchronizers, without reset so that they always show the core's present state

  logic core_ready_sync;
  logic acknowledge_sync;

  synchronizer u_ready_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  synchronizer u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Address phase

  logic       transfer;
  logic       legal;
  logic [3:0] index;
  logic       core_access;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign index = ahb_haddr[5:2];
  assign legal = ahb_hsize == SIZE_WORD && ahb_haddr[11:6] == '0 && ahb_haddr[1:0] == '0
              && index <= INDEX_LAST;
  assign core_access = index != INDEX_ID && index != INDEX_STATUS;

  // Data phase

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_CORE,
    PHASE_ERROR,
    PHASE_ERROR_END
  } phase_t;

  phase_t     phase;
  logic [3:0] pending_index;
  logic       pending_write;
  logic       issue;
  logic       held_clk;

  // A new request waits until the last acknowledge has been seen low
  assign issue = phase == PHASE_CORE && !request && !acknowledge_sync && core_ready_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase         <= PHASE_IDLE;
      request       <= 1'b0;
      pending_index <= '0;
      pending_write <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (phase)
        PHASE_CORE:
          if (request && acknowledge_sync) begin
            request       <= 1'b0;
            ahb_hrdata    <= read_data;
            ahb_hreadyout <= 1'b1;
            phase         <= PHASE_IDLE;
          end else if (!core_ready_sync) begin
            request       <= 1'b0;
            ahb_hresp     <= 1'b1;
            phase         <= PHASE_ERROR;
          end else if (issue) begin
            request       <= 1'b1;
          end
        PHASE_ERROR: begin
          ahb_hreadyout <= 1'b1;
          phase         <= PHASE_ERROR_END;
        end
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          phase         <= PHASE_IDLE;
          if (transfer) begin
            pending_index <= index;
            pending_write <= ahb_hwrite;
            if (!legal || (core_access && !core_ready_sync)) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              phase         <= PHASE_ERROR;
            end else if (core_access) begin
              ahb_hreadyout <= 1'b0;
              phase         <= PHASE_CORE;
            end else if (index == INDEX_ID) begin
              ahb_hrdata    <= ID_VALUE;
            end else begin
              ahb_hrdata    <= {31'b0, core_ready_sync};
            end
          end
        end
      endcase
    end
  end

  // Held request data: no reset and no reset in the gate enable, so that an
  // hresetn cannot change what the core may still be reading. Only CONTROL
  // takes write data, and only its two low bits, so only those cross.
  clock_gate u_held_gate (
    .clk         (hclk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index <= pending_index;
    held_write <= pending_write;
    held_data  <= ahb_hwdata[1:0];
  end

endmodule
