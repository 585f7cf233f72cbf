// ----------------------------------------------------------------------------
// rtu_operand_pins.sv : operand port input registers
// ----------------------------------------------------------------------------

module rtu_operand_pins #(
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
  logic beat_clock;

  // handshake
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

  // beat registers
  rtu_clock_gate beat_gate (
    .clock       (clock),
    .enable      (opd_valid && opd_ready),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= opd_data;
    beat_mask <= opd_mask;
    beat_last <= opd_last;
  end

endmodule
