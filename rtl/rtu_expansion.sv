// ----------------------------------------------------------------------------
// rtu_expansion.sv : lane results back to thread order
// ----------------------------------------------------------------------------

module rtu_expansion #(
  parameter int LANES   = 16,
  parameter int THREADS = 32
) (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          scan_en,

  // schedule
  input  logic                          result_capture,
  input  logic                          result_select,

  // lane results
  input  logic [LANES-1:0][31:0]        lane_result,

  // pass descriptor
  input  logic [THREADS-1:0][LANES-1:0] head_route,
  input  logic [THREADS-1:0]            head_served,
  input  logic [7:0]                    head_tag,
  input  logic [7:0]                    head_dst,
  input  logic                          head_tri,
  output logic                          pop,

  // result port
  output logic                          res_valid,
  output logic [THREADS-1:0]            res_mask,
  output logic [32*THREADS-1:0]         res_data,
  output logic [7:0]                    res_tag,
  output logic [7:0]                    res_reg
);

  // ==========================================================================
  // Stage 1: lane results beside the tiles
  // ==========================================================================

  logic [LANES-1:0][31:0] captured;
  logic                   capture_clock;

  rtu_clock_gate capture_gate (
    .clock       (clock),
    .enable      (result_capture),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= lane_result;
  end

  // ==========================================================================
  // Result beat within the pass
  // ==========================================================================

  logic [1:0] beat;

  assign pop = result_select && (!head_tri || beat == 2'd3);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat <= 2'd0;
    end else if (pop) begin
      beat <= 2'd0;
    end else if (result_select) begin
      beat <= beat + 2'd1;
    end
  end

  // ==========================================================================
  // Stage 2: one-hot AND-OR per thread
  // ==========================================================================

  logic [31:0][LANES-1:0] bit_lane;
  logic [32*THREADS-1:0]  placed;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bit_lane[b][lane] = captured[lane][b];
      end
    end

    for (int t = 0; t < THREADS; t++) begin
      for (int b = 0; b < 32; b++) begin
        placed[32*t+b] = |(head_route[t] & bit_lane[b]);
      end
    end
  end

  logic                  thread_valid;
  logic [THREADS-1:0]    thread_mask;
  logic [7:0]            thread_tag;
  logic [7:0]            thread_reg;
  logic [32*THREADS-1:0] thread_data;
  logic                  thread_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      thread_valid <= 1'b0;
    end else begin
      thread_valid <= result_select;
    end
  end

  rtu_clock_gate thread_gate (
    .clock       (clock),
    .enable      (result_select),
    .test_enable (scan_en),
    .gated_clock (thread_clock)
  );

  always_ff @(posedge thread_clock) begin
    thread_mask <= head_served;
    thread_tag  <= head_tag;
    thread_reg  <= head_dst + 8'(beat);
    thread_data <= placed;
  end

  // ==========================================================================
  // Result pin registers
  // ==========================================================================

  logic pin_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_mask  <= '0;
    end else begin
      res_valid <= thread_valid;
      res_mask  <= thread_valid ? thread_mask : '0;
    end
  end

  // The gate opens in reset too, so that the tag and register outputs are
  // known before the first result beat.
  rtu_clock_gate pin_gate (
    .clock       (clock),
    .enable      (thread_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clock (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    if (!reset_n) begin
      res_tag <= '0;
      res_reg <= '0;
    end else begin
      res_tag <= thread_tag;
      res_reg <= thread_reg;
    end
  end

  always_ff @(posedge pin_clock) begin
    res_data <= thread_data;
  end

endmodule
