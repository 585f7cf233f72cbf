// ----------------------------------------------------------------------------
// rtu_prefix_count.sv : parallel prefix count of set bits
// ----------------------------------------------------------------------------

module rtu_prefix_count #(
  parameter int WIDTH       = 32,
  parameter int COUNT_WIDTH = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]                  bits,
  output logic [WIDTH-1:0][COUNT_WIDTH-1:0] prefix,
  output logic [COUNT_WIDTH-1:0]            total
);

  localparam int LEVELS = $clog2(WIDTH);

  // Sklansky tree: at each level the upper half of every block adds the count
  // at the top of the lower half, so depth grows with the log of WIDTH.
  logic [COUNT_WIDTH-1:0] partial [LEVELS+1][WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      partial[0][i] = COUNT_WIDTH'(bits[i]);
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> level) & 1) == 1) begin
          partial[level+1][i] = partial[level][i] + partial[level][((i >> level) << level) - 1];
        end else begin
          partial[level+1][i] = partial[level][i];
        end
      end
    end

    // ones strictly below each position
    prefix[0] = '0;
    for (int i = 1; i < WIDTH; i++) begin
      prefix[i] = partial[LEVELS][i-1];
    end
    total = partial[LEVELS][WIDTH-1];
  end

endmodule
