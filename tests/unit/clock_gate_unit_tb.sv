// ----------------------------------------------------------------------------
// clock_gate_unit_tb.sv : rtu_clock_gate with the cell model
// ----------------------------------------------------------------------------

module clock_gate_unit_tb;

  logic clock = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clock;
  int   edges = 0;
  int   errors = 0;

  rtu_clock_gate dut (
    .clock       (clock),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  always #5 clock = ~clock;

  always @(posedge gated_clock) edges++;

  task automatic expect_edges(input int cycles, input int expected);
    repeat (cycles) @(posedge clock);
    #1;
    if (edges != expected) begin
      errors++;
      $display("MISMATCH enable=%0d test_enable=%0d edges=%0d expected %0d", enable, test_enable, edges, expected);
    end
  endtask

  initial begin
    expect_edges(4, 0);

    // enable alone
    @(negedge clock);
    enable = 1'b1;
    expect_edges(4, 4);

    // a glitch while the clock is high must not pass
    @(posedge clock);
    #1;
    enable = 1'b0;
    #2;
    enable = 1'b1;
    #1;
    enable = 1'b0;
    expect_edges(3, 5);

    // test enable alone
    @(negedge clock);
    test_enable = 1'b1;
    expect_edges(3, 8);

    if (errors != 0) begin
      $fatal(1, "clock gate test failed");
    end
    $display("PASS checked=%0d", edges);
    $finish;
  end

endmodule
