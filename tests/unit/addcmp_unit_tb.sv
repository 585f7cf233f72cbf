// ----------------------------------------------------------------------------
// addcmp_unit_tb.sv : rtu_addcmp against model vectors
// ----------------------------------------------------------------------------

module addcmp_unit_tb;

  localparam int CAPACITY = 1 << 20;
  localparam int LATENCY = 2;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] x = '0;
  logic [31:0] y = '0;
  logic        subtract = 1'b0;
  logic        out_valid;
  logic [31:0] sum;
  logic        invalid;
  logic        overflow;
  logic        lt;
  logic        eq;
  logic        unordered;

  rtu_addcmp dut (
    .clk       (clk),
    .in_valid  (in_valid),
    .x         (x),
    .y         (y),
    .subtract  (subtract),
    .scan_en   (1'b0),
    .out_valid (out_valid),
    .sum       (sum),
    .invalid   (invalid),
    .overflow  (overflow),
    .lt        (lt),
    .eq        (eq),
    .unordered (unordered)
  );

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // stimulus: gap[3:0] subtract[3:0] x y, expected: flags[7:0] sum
  logic [71:0] stimulus [CAPACITY];
  logic [39:0] expected [CAPACITY];
  int          vectors;
  int          checked = 0;
  int          mismatches = 0;
  int          issue_cycle [CAPACITY];
  int          cycle = 0;
  string       stimulus_file;
  string       expected_file;

  always @(posedge clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    if (out_valid) begin
      if (checked >= vectors) begin
        mismatches++;
        $display("MISMATCH extra result %08h", sum);
      end else begin
        if ({3'b000, invalid, overflow, lt, eq, unordered, sum} !== expected[checked] ||
            cycle - issue_cycle[checked] != LATENCY) begin
          mismatches++;
          if (mismatches <= 20) begin
            $display("MISMATCH %0d: x=%08h y=%08h subtract=%0d got %08h i%0d o%0d lt%0d eq%0d un%0d expected %010h latency %0d",
                     checked, stimulus[checked][63:32], stimulus[checked][31:0], stimulus[checked][64], sum,
                     invalid, overflow, lt, eq, unordered, expected[checked], cycle - issue_cycle[checked]);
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
      for (int gap = 0; gap < int'(stimulus[index][71:68]); gap++) begin
        in_valid = 1'b0;
        x = ~x;
        y = ~y;
        subtract = ~subtract;
        @(negedge clk);
      end
      in_valid = 1'b1;
      subtract = stimulus[index][64];
      x = stimulus[index][63:32];
      y = stimulus[index][31:0];
      issue_cycle[index] = cycle;
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (checked != vectors || mismatches != 0) begin
      $display("FAIL checked=%0d of %0d mismatches=%0d", checked, vectors, mismatches);
      $fatal(1, "adder-comparator unit test failed");
    end
    $display("PASS checked=%0d", checked);
    $finish;
  end

endmodule
