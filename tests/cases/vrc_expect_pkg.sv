// Written by tests/cases/make_cases.py from the pipeline model; do not edit
package vrc_expect_pkg;

  localparam int EXPECT_SHADER_LATENCY = 8;
  localparam int COLD_START_TRIANGLES = 858;
  localparam int COLD_START_REQUESTS = 480;
  localparam int COLD_START_WINDOW_FIRST = 50;
  localparam int COLD_START_WINDOW_LAST = 430;
  localparam real COLD_START_MISS_RATE = 0.5330;
  localparam int COLD_START_STALLS = 0;
  localparam logic [31:0] COLD_START_CHECKSUM = 32'hdcb40fa5;
  localparam int GRID_TRIANGLES = 8176;
  localparam int GRID_REQUESTS = 4608;
  localparam int GRID_WINDOW_FIRST = 300;
  localparam int GRID_WINDOW_LAST = 4558;
  localparam real GRID_MISS_RATE = 0.5474;
  localparam int GRID_STALLS = 0;
  localparam logic [31:0] GRID_CHECKSUM = 32'hac9a5cf8;
  localparam int DRAW_LATE_TRIANGLES = 858;
  localparam int DRAW_LATE_REQUESTS = 480;
  localparam int DRAW_LATE_WINDOW_FIRST = 50;
  localparam int DRAW_LATE_WINDOW_LAST = 430;
  localparam real DRAW_LATE_MISS_RATE = 0.5330;
  localparam int DRAW_LATE_STALLS = 0;
  localparam logic [31:0] DRAW_LATE_CHECKSUM = 32'h9bd40fa5;
  localparam logic [31:0] WORKLOAD_CHECKSUM = 32'h9aad4c71;
  localparam logic [31:0] MISS_SPREAD_CHECKSUM = 32'h0cad1b84;
  localparam logic [31:0] MISS_SINGLE_CHECKSUM = 32'ha01d8c01;

endpackage
