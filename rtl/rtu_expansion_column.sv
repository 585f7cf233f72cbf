// ----------------------------------------------------------------------------
// rtu_expansion_column.sv : one column's part of the expansion
// ----------------------------------------------------------------------------

module rtu_expansion_column #(
  parameter int LANES   = 16,
  parameter int THREADS = 32,
  parameter int COLUMN  = 0,
  parameter int WORDS   = (2 * THREADS + LANES - 1) / LANES
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // schedule
  input  logic                   result_capture,
  input  logic                   result_select,
  input  logic                   thread_valid,

  // results of lanes COLUMN and COLUMN + COLUMNS, and of all lanes
  input  logic [1:0][31:0]       lane_result,
  output logic [1:0][31:0]       captured,
  input  logic [LANES-1:0][31:0] broadcast,

  // head of the pass descriptor queue
  input  logic [LANES-1:0][4:0]  head_thread,
  input  logic [LANES-1:0]       head_active,
  input  logic [WORDS-1:0]       head_served,

  // result pins of threads COLUMN + k * COLUMNS
  output logic [WORDS-1:0]       res_mask,
  output logic [WORDS-1:0][31:0] res_data
);

  localparam int COLUMNS = LANES / 2;

  // ==========================================================================
  // Stage 1: results of this column's lanes
  // ==========================================================================

  logic capture_clock;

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
  // Column copy of the route
  // ==========================================================================

  // Follows the queue's head every cycle, so it holds the pass whose results
  // come next while the compaction already serves a later pass.
  logic [WORDS-1:0][LANES-1:0] route;
  logic [WORDS-1:0]            served;

  always_ff @(posedge clock) begin
    for (int k = 0; k < WORDS; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        route[k][lane] <= COLUMN + k * COLUMNS < THREADS && head_active[lane]
                          && head_thread[lane] == 5'(COLUMN + k * COLUMNS);
      end
    end
    served <= head_served;
  end

  // ==========================================================================
  // Stage 2: select into this column's thread words
  // ==========================================================================

  logic [WORDS-1:0][31:0] placed;

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      placed[k] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        placed[k] = placed[k] | ({32{route[k][lane]}} & broadcast[lane]);
      end
    end
  end

  logic [WORDS-1:0]       thread_mask;
  logic [WORDS-1:0][31:0] thread_data;
  logic                   thread_clock;

  rtu_clock_gate thread_gate (
    .clock       (clock),
    .enable      (result_select),
    .test_enable (scan_en),
    .gated_clock (thread_clock)
  );

  always_ff @(posedge thread_clock) begin
    thread_mask <= served;
    thread_data <= placed;
  end

  // ==========================================================================
  // Result pin registers
  // ==========================================================================

  logic pin_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      res_mask <= '0;
    end else begin
      res_mask <= thread_valid ? thread_mask : '0;
    end
  end

  // Same enable as the control's pin gate, which opens in reset too
  rtu_clock_gate pin_gate (
    .clock       (clock),
    .enable      (thread_valid | !reset_n),
    .test_enable (scan_en),
    .gated_clock (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    res_data <= thread_data;
  end

endmodule
