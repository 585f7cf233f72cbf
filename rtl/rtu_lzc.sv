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

  logic [SIZE-1:0] padded;

  assign padded = SIZE'(value) << (SIZE - WIDTH);

  // ---------------------------------------------------------------------------
  // Pairwise merge, upper half first
  // ---------------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    localparam int NODES = SIZE >> level;

    logic [NODES-1:0]  empty;
    logic [LEVELS-1:0] depth [NODES];

    for (genvar node = 0; node < NODES; node++) begin : node_logic
      if (level == 0) begin : leaf
        assign empty[node] = ~padded[node];
        assign depth[node] = '0;
      end else begin : pair
        logic upper_empty;

        assign upper_empty = tree[level-1].empty[2*node+1];
        assign empty[node] = upper_empty & tree[level-1].empty[2*node];
        assign depth[node] = upper_empty ? (LEVELS'(1 << (level - 1)) | tree[level-1].depth[2*node]) : tree[level-1].depth[2*node+1];
      end
    end
  end

  assign count = tree[LEVELS].depth[0];
  assign zero = tree[LEVELS].empty[0];

endmodule
