// ----------------------------------------------------------------------------
// rtu_lzc.sv : leading zero counter
// ----------------------------------------------------------------------------

module rtu_lzc #(
  parameter int WIDTH = 52
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] count,
  output logic                     zero
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SIZE = 1 << LEVELS;

  logic [SIZE-1:0]   padded;
  logic              empty [LEVELS+1][SIZE];
  logic [LEVELS-1:0] depth [LEVELS+1][SIZE];

  assign padded = SIZE'(value) << (SIZE - WIDTH);

  // ---------------------------------------------------------------------------
  // Leaves
  // ---------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < SIZE; bit_index++) begin : leaf
    assign empty[0][bit_index] = ~padded[bit_index];
    assign depth[0][bit_index] = '0;
  end

  // ---------------------------------------------------------------------------
  // Pairwise merge, upper half first
  // ---------------------------------------------------------------------------

  for (genvar level = 1; level <= LEVELS; level++) begin : merge
    for (genvar node = 0; node < (SIZE >> level); node++) begin : pair
      logic upper_empty;

      assign upper_empty = empty[level-1][2*node+1];
      assign empty[level][node] = upper_empty & empty[level-1][2*node];
      assign depth[level][node] = upper_empty ? (LEVELS'(1 << (level - 1)) | depth[level-1][2*node]) : depth[level-1][2*node+1];
    end
  end

  assign count = depth[LEVELS][0];
  assign zero = empty[LEVELS][0];

endmodule
