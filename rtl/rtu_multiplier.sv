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

  logic [PRODUCT-1:0] tree [LEVELS+1][WIDTH];

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  for (genvar row = 0; row < WIDTH; row++) begin : partial
    assign tree[0][row] = PRODUCT'(multiplicand & {WIDTH{multiplier[row]}}) << row;
  end

  // ---------------------------------------------------------------------------
  // Carry-save reduction
  // ---------------------------------------------------------------------------

  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int ROWS = rows_at(level);
    localparam int GROUPS = ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [PRODUCT-1:0] first;
      logic [PRODUCT-1:0] second;
      logic [PRODUCT-1:0] third;

      assign first = tree[level][3*group];
      assign second = tree[level][3*group+1];
      assign third = tree[level][3*group+2];
      assign tree[level+1][2*group] = first ^ second ^ third;
      assign tree[level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : pass
      assign tree[level+1][row-GROUPS] = tree[level][row];
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
