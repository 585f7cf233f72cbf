// ----------------------------------------------------------------------------
// rtu_operand_pins.sv : operand port input registers
// ----------------------------------------------------------------------------

module rtu_operand_pins #(
  parameter int LANES   = 16,
  parameter int THREADS = 32
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  opd_valid,
  input  logic                  opd_ready,
  input  logic [32*THREADS-1:0] opd_data,
  input  logic [THREADS-1:0]    opd_mask,
  input  logic                  opd_last,
  output logic                  beat_valid,
  output logic [32*THREADS-1:0] beat_data,
  output logic [THREADS-1:0]    beat_mask,
  output logic                  beat_last
);

  logic valid_pin;
  logic ready_pin;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid_pin <= 1'b0;
      ready_pin <= 1'b0;
    end else begin
      valid_pin <= opd_valid;
      ready_pin <= opd_ready;
    end
  end

  assign beat_valid = valid_pin && ready_pin;

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  // Each column's words have a gate of their own beside them, so the enable
  // runs along the strip and the gated clocks stay short.
  localparam int COLUMNS = LANES / 2;
  localparam int WORDS   = (THREADS + COLUMNS - 1) / COLUMNS;

  logic beat_enable;
  logic beat_clock;

  assign beat_enable = opd_valid && opd_ready;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic column_clock;

    rtu_clock_gate beat_gate (
      .clock       (clock),
      .enable      (beat_enable),
      .test_enable (scan_en),
      .gated_clock (column_clock)
    );

    for (genvar k = 0; k < WORDS; k++) begin : g_word
      if (column + k * COLUMNS < THREADS) begin : g_thread
        always_ff @(posedge column_clock) begin
          beat_data[32*(column+k*COLUMNS) +: 32] <= opd_data[32*(column+k*COLUMNS) +: 32];
        end
      end
    end
  end

  rtu_clock_gate beat_gate (
    .clock       (clock),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_mask <= opd_mask;
    beat_last <= opd_last;
  end

endmodule
