// ----------------------------------------------------------------------------
// rtu_reset_sync.sv : two-flop reset synchronizer
// ----------------------------------------------------------------------------

module rtu_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Plain flops: both edges of the reset leave two clock cycles late, because
  // the kit's scan flops have no asynchronous reset.
  logic first;
  logic second;

  always_ff @(posedge clock) begin
    first  <= reset_in_n;
    second <= first;
  end

  assign reset_out_n = second;

endmodule
