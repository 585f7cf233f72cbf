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
  input  logic [LANES-1:0][4:0]         head_thread,
  input  logic [LANES-1:0]              head_active,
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

  localparam int COLUMNS = LANES / 2;
  localparam int WORDS   = (THREADS + COLUMNS - 1) / COLUMNS;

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
  // Write-port control
  // ==========================================================================

  logic       thread_valid;
  logic [7:0] thread_tag;
  logic [7:0] thread_reg;
  logic       thread_clock;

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
    thread_tag <= head_tag;
    thread_reg <= head_dst + 8'(beat);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= thread_valid;
    end
  end

  // The gate opens in reset too, so that the tag and register outputs are
  // known before the first result beat.
  logic pin_clock;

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

  // ==========================================================================
  // Columns
  // ==========================================================================

  // Each column captures the results of its two lanes and sends them both
  // ways along the strip. Every column selects all 16 lanes into the words
  // of its own threads.
  logic [LANES-1:0][31:0] broadcast;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [1:0][31:0]       result_part;
    logic [1:0][31:0]       captured_part;
    logic [WORDS-1:0]       served_part;
    logic [WORDS-1:0]       mask_part;
    logic [WORDS-1:0][31:0] data_part;

    for (genvar row = 0; row < 2; row++) begin : g_row
      assign result_part[row]               = lane_result[c+row*COLUMNS];
      assign broadcast[c+row*COLUMNS]  = captured_part[row];
    end

    // With 12 or 14 lanes the last word of some columns has no thread.
    for (genvar k = 0; k < WORDS; k++) begin : g_word
      if (c + k * COLUMNS < THREADS) begin : g_thread
        assign served_part[k]                   = head_served[c+k*COLUMNS];
        assign res_mask[c+k*COLUMNS]            = mask_part[k];
        assign res_data[32*(c+k*COLUMNS) +: 32] = data_part[k];
      end else begin : g_none
        assign served_part[k] = 1'b0;
      end
    end

    rtu_expansion_column #(
      .LANES   (LANES),
      .THREADS (THREADS),
      .COLUMN  (c),
      .WORDS   (WORDS)
    ) column (
      .clock          (clock),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .result_capture (result_capture),
      .result_select  (result_select),
      .thread_valid   (thread_valid),
      .lane_result    (result_part),
      .captured       (captured_part),
      .broadcast      (broadcast),
      .head_thread    (head_thread),
      .head_active    (head_active),
      .head_served    (served_part),
      .res_mask       (mask_part),
      .res_data       (data_part)
    );
  end

endmodule
