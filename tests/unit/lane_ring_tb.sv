// ----------------------------------------------------------------------------
// lane_ring_tb.sv : sticky flag set against a ring clear
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module lane_ring_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic set_invalid = 1'b0;
  logic set_overflow = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic ring_disable;
  logic collide = 1'b0;
  int   errors = 0;

  always #533 core_clk = ~core_clk;
  always #5000 ring_clk = ~ring_clk;

  rtu_lane_ring dut (
    .core_clk, .core_rst_n, .set_invalid, .set_overflow,
    .ring_clk, .ring_rst_n, .ring_in, .ring_shift, .ring_update, .ring_out, .ring_disable
  );

  // raise invalid in the very cycle that a clear takes effect
  always @(negedge core_clk)
    set_invalid <= collide && dut.clear_event;

  task automatic ring_command(input logic shift, input logic update, input logic data);
    @(negedge ring_clk);
    ring_shift  = shift;
    ring_update = update;
    ring_in     = data;
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic clear_both();
    ring_command(1'b1, 1'b0, 1'b1);
    ring_command(1'b1, 1'b0, 1'b1);
    ring_command(1'b1, 1'b0, 1'b0);
    ring_command(1'b0, 1'b1, 1'b0);
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic expect_sticky(input logic [1:0] value, input string when);
    if (dut.sticky !== value) begin
      $display("ERROR sticky %02b %s, expected %02b", dut.sticky, when, value);
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // both flags set, then cleared with an invalid set in the clear cycle
    @(negedge core_clk);
    set_overflow = 1'b1;
    force set_invalid = 1'b1;
    @(negedge core_clk);
    set_overflow = 1'b0;
    release set_invalid;
    expect_sticky(2'b11, "after set");
    collide = 1'b1;
    clear_both();
    collide = 1'b0;
    expect_sticky(2'b01, "after a clear that met a set");

    // a clear with no set empties both
    clear_both();
    expect_sticky(2'b00, "after a plain clear");

    if (errors == 0)
      $display("PASS ring");
    else
      $display("FAIL errors=%0d", errors);
    $finish;
  end

endmodule
