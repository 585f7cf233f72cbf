// ----------------------------------------------------------------------------
// dot_unit_tb.sv : rtu_dot against model vectors
// ----------------------------------------------------------------------------

module dot_unit_tb;

  localparam int CAPACITY = 1 << 20;
  localparam int LATENCY = 4;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] c = '0;
  logic [31:0] d = '0;
  logic [1:0]  mode = '0;
  logic        out_valid;
  logic [31:0] result;
  logic        invalid;
  logic        overflow;

  rtu_dot dut (
    .clk       (clk),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .c         (c),
    .d         (d),
    .mode      (mode),
    .scan_en   (1'b0),
    .out_valid (out_valid),
    .result    (result),
    .invalid   (invalid),
    .overflow  (overflow)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // stimulus: gap[3:0] mode[3:0] a b c d, expected: flags[3:0] result
  logic [135:0] stimulus [CAPACITY];
  logic [35:0]  expected [CAPACITY];
  int           vectors;
  int           checked = 0;
  int           mismatches = 0;
  int           issue_cycle [CAPACITY];
  int           cycle = 0;
  string        stimulus_file;
  string        expected_file;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (out_valid) begin
      if (checked >= vectors) begin
        mismatches++;
        $display("MISMATCH extra result %08h", result);
      end else begin
        if ({2'b00, invalid, overflow, result} !== expected[checked] || cycle - issue_cycle[checked] != LATENCY) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("MISMATCH %0d: a=%08h b=%08h c=%08h d=%08h mode=%0d got %08h i%0d o%0d expected %09h latency %0d",
                     checked, stimulus[checked][127:96], stimulus[checked][95:64], stimulus[checked][63:32],
                     stimulus[checked][31:0], stimulus[checked][129:128], result, invalid, overflow,
                     expected[checked], cycle - issue_cycle[checked]);
          end
        end
        checked++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%d", vectors) || !$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("expected=%s", expected_file)) begin
      $fatal(1, "usage: +vectors=N +stimulus=FILE +expected=FILE");
    end
    if (vectors < 1 || vectors > CAPACITY) begin
      $fatal(1, "vector count %0d out of range", vectors);
    end
    $readmemh(stimulus_file, stimulus, 0, vectors - 1);
    $readmemh(expected_file, expected, 0, vectors - 1);

    repeat (LATENCY + 2) @(negedge clk);
    for (int index = 0; index < vectors; index++) begin
      for (int gap = 0; gap < int'(stimulus[index][135:132]); gap++) begin
        in_valid = 1'b0;
        a = ~a;
        b = ~b;
        c = ~c;
        d = ~d;
        mode = ~mode;
        @(negedge clk);
      end
      in_valid = 1'b1;
      mode = stimulus[index][129:128];
      a = stimulus[index][127:96];
      b = stimulus[index][95:64];
      c = stimulus[index][63:32];
      d = stimulus[index][31:0];
      issue_cycle[index] = cycle;
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (checked != vectors || mismatches != 0) begin
      $display("FAIL checked=%0d of %0d mismatches=%0d", checked, vectors, mismatches);
      $fatal(1, "dot unit test failed");
    end
    $display("PASS checked=%0d", checked);
    $finish;
  end

endmodule
