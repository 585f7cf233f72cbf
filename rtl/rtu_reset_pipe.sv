// ----------------------------------------------------------------------------
// rtu_reset_pipe.sv : core reset synchronizer and pipeline to the tiles
// ----------------------------------------------------------------------------

module rtu_reset_pipe #(
  parameter int LANES = 16
) (
  input  logic             clock,
  input  logic             core_rst_n,
  output logic             top_reset_n,
  output logic [LANES-1:0] lane_reset_n,
  output logic             live
);

  logic synced_n;

  rtu_reset_sync reset_sync (
    .clock       (clock),
    .reset_in_n  (core_rst_n),
    .reset_out_n (synced_n)
  );

  // Plain pipeline flops: each stage takes the reset level of the one before,
  // so they need no reset of their own. The top's control sees the reset
  // three cycles after the pin and the tiles one cycle later.
  always_ff @(posedge clock) begin
    top_reset_n  <= synced_n;
    lane_reset_n <= {LANES{top_reset_n}};
  end

  // every stage out of reset
  always_ff @(posedge clock) begin
    if (!top_reset_n) begin
      live <= 1'b0;
    end else begin
      live <= &lane_reset_n;
    end
  end

endmodule
