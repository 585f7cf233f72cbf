// ----------------------------------------------------------------------------
// lane_tb.sv : lane tile testbench driven by model vectors
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module lane_tb;

  localparam int CAPACITY = 1 << 16;

  // ==========================================================================
  // Clocks and tile
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        lane_enable = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_op = 1'b0;
  logic [4:0]  in_beat = '0;
  logic        in_active = 1'b0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        ring_in = 1'b0;
  logic        ring_out;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_disable;
  logic [2:0]  scan_out;

  always #533 core_clk = ~core_clk;
  always #5000 ring_clk = ~ring_clk;

  rtu_lane dut (
    .core_clk, .core_rst_n, .ring_clk, .ring_rst_n,
    .lane_enable, .in_valid, .in_op, .in_beat, .in_active, .in_data,
    .out_valid, .out_data,
    .ring_in, .ring_out, .ring_shift, .ring_update, .ring_disable,
    .scan_en(1'b0), .scan_in(3'b000), .scan_out
  );

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [42:0] stimulus [CAPACITY];
  logic [63:0] expected [CAPACITY];
  int          cycles;
  int          results;
  int          invalid_expected;
  int          overflow_expected;
  int          cycle = -1;
  int          taken = 0;
  int          errors = 0;
  int          gated_idle = 0;
  logic        running = 1'b0;

  initial begin
    string stimulus_file;
    string expected_file;
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("cycles=%d", cycles) || !$value$plusargs("results=%d", results) ||
        !$value$plusargs("invalid=%d", invalid_expected) || !$value$plusargs("overflow=%d", overflow_expected)) begin
      $display("FAIL missing plusargs");
      $finish;
    end
    $readmemh(stimulus_file, stimulus);
    if (results > 0)
      $readmemh(expected_file, expected);
  end

  // ==========================================================================
  // Drive and check on the core clock
  // ==========================================================================

  always @(posedge core_clk) begin
    if (running && cycle >= 0) begin
      if (out_valid) begin
        if (taken >= results) begin
          $display("ERROR cycle %0d: unexpected result %08x", cycle, out_data);
          errors++;
        end else if (expected[taken][63:32] != 32'(cycle) || expected[taken][31:0] != out_data) begin
          $display("ERROR cycle %0d: result %08x, expected %08x at cycle %0d",
                   cycle, out_data, expected[taken][31:0], expected[taken][63:32]);
          errors++;
        end
        taken++;
      end

      // control clock runs exactly while enabled, in reset or with a pass in flight
      if (stimulus[cycle][41] && !dut.control_enable) begin
        $display("ERROR cycle %0d: control clock stopped in reset or with a pass in flight", cycle);
        errors++;
      end
      if (!stimulus[cycle][41] && !stimulus[cycle][40] && dut.control_enable) begin
        $display("ERROR cycle %0d: control clock runs in a drained, disabled lane", cycle);
        errors++;
      end
      if (!dut.control_enable)
        gated_idle++;

      cycle <= cycle + 1;
      if (cycle + 1 < cycles) begin
        {lane_enable, in_active, in_valid, in_op, in_beat, in_data} <= stimulus[cycle + 1][40:0];
        core_rst_n <= !stimulus[cycle + 1][42];
      end else begin
        {lane_enable, in_active, in_valid, in_op, in_beat, in_data} <= '0;
        core_rst_n <= 1'b1;
      end
    end else if (running) begin
      cycle <= 0;
      {lane_enable, in_active, in_valid, in_op, in_beat, in_data} <= stimulus[0][40:0];
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  task automatic ring_command(input logic shift, input logic update, input logic data);
    @(negedge ring_clk);
    ring_shift  = shift;
    ring_update = update;
    ring_in     = data;
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b0;
  endtask

  // capture, then shift out overflow, invalid, disable while shifting in new
  task automatic ring_read(output logic [2:0] bits, input logic [2:0] load);
    ring_command(1'b1, 1'b1, 1'b0);
    for (int i = 2; i >= 0; i--) begin
      @(negedge ring_clk);
      bits[i]    = ring_out;
      ring_shift = 1'b1;
      ring_in    = load[i];
      @(negedge ring_clk);
      ring_shift = 1'b0;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [2:0] bits;
    logic [2:0] ignore;

    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);
    running = 1'b1;
    wait (cycle >= cycles);
    running = 1'b0;

    if (taken != results) begin
      $display("ERROR %0d results seen, %0d expected", taken, results);
      errors++;
    end
    if (gated_idle == 0) begin
      $display("ERROR control clock never stopped");
      errors++;
    end

    // flags of the whole run, then clear both
    ring_read(bits, 3'b110);
    if (bits != {1'(overflow_expected), 1'(invalid_expected), 1'b0}) begin
      $display("ERROR ring read %03b, expected overflow %0d invalid %0d", bits, overflow_expected, invalid_expected);
      errors++;
    end
    ring_command(1'b0, 1'b1, 1'b0);
    repeat (4) @(posedge ring_clk);
    ring_read(bits, 3'b001);
    if (bits != 3'b000) begin
      $display("ERROR ring read %03b after clear", bits);
      errors++;
    end

    // disable bit reaches ring_disable on update
    ring_command(1'b0, 1'b1, 1'b0);
    @(posedge ring_clk);
    if (ring_disable !== 1'b1) begin
      $display("ERROR ring_disable not set by update");
      errors++;
    end
    ring_read(bits, 3'b000);
    if (bits != 3'b001) begin
      $display("ERROR ring read %03b with lane disabled", bits);
      errors++;
    end

    // ring reset alone
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    if (ring_disable !== 1'b0) begin
      $display("ERROR ring reset left ring_disable set");
      errors++;
    end
    ring_read(ignore, 3'b000);

    if (errors == 0)
      $display("PASS results=%0d cycles=%0d gated=%0d", taken, cycles, gated_idle);
    else
      $display("FAIL errors=%0d", errors);
    $finish;
  end

endmodule
