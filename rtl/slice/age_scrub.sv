// Age scrub and tag clear sweeps. The scrub owes one set visit for every two
// retired triangles and walks the sets in order; the lookup pipeline gives it
// free tag cycles, and every tag cycle once it owes more than eight visits.
// A clear sweep writes all 64 sets invalid after reset, on inval_start and
// whenever scan_mode has been high, and slice_ready stays low until it ends.
module age_scrub
  import vrc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                retire_pulse,
  input  logic                inval_start,

  // requests to the lookup pipeline
  output logic                scrub_valid,
  output logic                scrub_urgent,
  output logic [SET_BITS-1:0] scrub_set,
  input  logic                scrub_grant,
  output logic                clear_valid,
  output logic [SET_BITS-1:0] clear_set,
  input  logic                clear_grant,

  output logic                slice_ready
);

  localparam int OWED_BITS = 4;
  localparam int URGENT_OWED = 8;

  // Clear sweep
  logic       sweep_active;
  logic [1:0] drain;

  assign clear_valid = sweep_active & ~scan_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      clear_set <= '0;
      drain <= '0;
    end else if (scan_mode || inval_start) begin
      sweep_active <= 1'b1;
      clear_set <= '0;
    end else begin
      if (clear_grant) begin
        clear_set <= clear_set + 1'b1;
      end
      if (clear_grant && clear_set == SET_BITS'(SETS - 1)) begin
        sweep_active <= 1'b0;
      end

      // The last clear write lands two edges after its grant
      if (clear_grant) begin
        drain <= 2'd2;
      end else if (drain != 2'd0) begin
        drain <= drain - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= ~sweep_active & (drain == 2'd0) & ~inval_start & ~scan_mode;
    end
  end

  // Visits owed
  logic                 pulse_odd;
  logic [OWED_BITS-1:0] owed;
  logic                 visit_due;

  assign visit_due = retire_pulse & pulse_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_odd <= 1'b0;
      owed <= '0;
      scrub_set <= '0;
    end else begin
      if (retire_pulse) begin
        pulse_odd <= ~pulse_odd;
      end

      // A sweep leaves every way invalid, so nothing is owed after it
      if (sweep_active) begin
        owed <= '0;
      end else begin
        owed <= owed + OWED_BITS'(visit_due) - OWED_BITS'(scrub_grant);
      end

      if (scrub_grant) begin
        scrub_set <= scrub_set + 1'b1;
      end
    end
  end

  assign scrub_valid = owed != '0;
  assign scrub_urgent = owed > OWED_BITS'(URGENT_OWED);

endmodule
