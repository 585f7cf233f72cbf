// ----------------------------------------------------------------------------
// rtu_multiplier.sv : unsigned multiplier with carry-save output
// ----------------------------------------------------------------------------

module rtu_multiplier #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0]   multiplicand,
  input  logic [WIDTH-1:0]   multiplier,
  output logic [2*WIDTH-1:0] sum,
  output logic [2*WIDTH-1:0] carry
);

  localparam int PRODUCT = 2 * WIDTH;

  function automatic int rows_at(int level);
    int rows;
    rows = WIDTH;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int levels_needed();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [PRODUCT-1:0] partial [WIDTH];

  for (genvar row = 0; row < WIDTH; row++) begin : partial_row
    assign partial[row] = PRODUCT'(multiplicand & {WIDTH{multiplier[row]}}) << row;
  end

  // ---------------------------------------------------------------------------
  // Carry-save reduction
  // ---------------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : reduce
    localparam int ROWS = rows_at(level);

    logic [PRODUCT-1:0] rows [ROWS];

    if (level == 0) begin : start
      assign rows = partial;
    end else begin : step
      localparam int GROUPS = rows_at(level - 1) / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [PRODUCT-1:0] first;
        logic [PRODUCT-1:0] second;
        logic [PRODUCT-1:0] third;

        assign first = reduce[level-1].rows[3*group];
        assign second = reduce[level-1].rows[3*group+1];
        assign third = reduce[level-1].rows[3*group+2];
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < rows_at(level - 1); row++) begin : pass
        assign rows[row-GROUPS] = reduce[level-1].rows[row];
      end
    end
  end

  assign sum = reduce[LEVELS].rows[0];
  assign carry = reduce[LEVELS].rows[1];

endmodule
