// ----------------------------------------------------------------------------
// rtu_pkg.sv : lane timing constants, encodings and schedule
// ----------------------------------------------------------------------------

package rtu_pkg;

  // ==========================================================================
  // Lane timing seen by the top
  // ==========================================================================

  // Cycles from the last operand beat at the tile pins to the first out_valid.
  localparam int LANE_BOX_LATENCY = 11;
  localparam int LANE_TRI_LATENCY = 34;

  // Least idle cycles between the last beat of one pass and the first beat of
  // a pass of the other type.
  localparam int GAP_BOX_TO_TRI   = 0;
  localparam int GAP_TRI_TO_BOX   = 19;

  // A triangle pass may follow a triangle pass after exactly TRI_IDLE idle
  // cycles, which keeps the two on the 20-cycle schedule grid. Any later start
  // falls off the grid and must leave at least GAP_TRI_TO_TRI idle cycles.
  localparam int TRI_IDLE         = 3;
  localparam int GAP_TRI_TO_TRI   = 16;

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam logic       OP_BOX       = 1'b0;
  localparam logic       OP_TRIANGLE  = 1'b1;

  localparam int         BOX_BEATS    = 32;
  localparam int         TRI_BEATS    = 17;
  localparam int         TRI_PERIOD   = TRI_BEATS + TRI_IDLE;

  localparam logic [1:0] MODE_RNE     = 2'd0;
  localparam logic [1:0] MODE_RD      = 2'd1;
  localparam logic [1:0] MODE_RU      = 2'd2;

  localparam logic [31:0] FP_ONE      = 32'h3F80_0000;
  localparam logic [31:0] FP_POS_INF  = 32'h7F80_0000;
  localparam logic [31:0] FP_NEG_INF  = 32'hFF80_0000;

  // ==========================================================================
  // Triangle schedule
  // ==========================================================================

  // Steps count cycles from beat 0 at the tile pins, so beat b sits in the
  // input register at step b + 1. An operation is selected into its unit's
  // operand register at its step; a dot product returns 5 steps later and an
  // addition 3 steps later. No two steps of one unit are equal modulo
  // TRI_PERIOD, which lets the next triangle start TRI_PERIOD steps later.
  // Values marked with an arrow are taken from the unit output in the cycle
  // they appear instead of from a staging register.
  //
  //   unit    operation                 step    result
  //   adder   A - O, B - O, C - O       9-17    12-20
  //   dot     Ax, Ay, Az                15-17   20-22
  //   dot     Bx                        18      23
  //   dot     By, Bz                    20, 21  25, 26
  //   dot     Cx, Cy                    22, 23  27, 28
  //   dot     Cz                        25      30
  //   dot     W                         26      31
  //   dot     U (-> Cy)                 28      33
  //   dot     V                         29      34
  //   dot     T1 = U*Az + V*Bz (-> V)   34      39
  //   adder   U + V                     38      41
  //   dot     T (-> T1)                 39      44
  //   adder   + W (-> U + V)            41      44
  //   dot     D (-> det, -> T)          44      49
  //   result  T, det, U, V              49-52   out_valid at 50-53

  localparam int STEP_SUB_FIRST  = 9;
  localparam int STEP_SUB_LAST   = 17;
  localparam int STEP_AX         = 15;
  localparam int STEP_AY         = 16;
  localparam int STEP_AZ         = 17;
  localparam int STEP_BX         = 18;
  localparam int STEP_BY         = 20;
  localparam int STEP_BZ         = 21;
  localparam int STEP_CX         = 22;
  localparam int STEP_CY         = 23;
  localparam int STEP_CZ         = 25;
  localparam int STEP_W          = 26;
  localparam int STEP_U          = 28;
  localparam int STEP_V          = 29;
  localparam int STEP_LIMIT_COPY = 25;
  localparam int STEP_T1         = 34;
  localparam int STEP_ADD_UV     = 38;
  localparam int STEP_T          = 39;
  localparam int STEP_ADD_W      = 41;
  localparam int STEP_D          = 44;
  localparam int STEP_RESULT     = 49;
  localparam int STEP_LAST       = STEP_RESULT + 3;

  localparam int DOT_LATENCY     = 4;
  localparam int DOT_RETURN      = DOT_LATENCY + 1;
  localparam int ADD_LATENCY     = 2;
  localparam int ADD_RETURN      = ADD_LATENCY + 1;

  // ==========================================================================
  // Ordering key
  // ==========================================================================

  // Maps a binary32 word to an unsigned key that orders like the value.
  // Subnormals read as zero and both zeros share one key.
  function automatic logic [31:0] order_key(input logic [31:0] value);
    logic zero;
    zero = value[30:23] == 8'd0;
    if (zero)
      order_key = 32'h8000_0000;
    else if (value[31])
      order_key = ~value;
    else
      order_key = value | 32'h8000_0000;
  endfunction

  function automatic logic is_nan(input logic [31:0] value);
    is_nan = (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  function automatic logic is_infinity(input logic [31:0] value);
    is_infinity = (value[30:23] == 8'hFF) && (value[22:0] == 23'd0);
  endfunction

  function automatic logic is_zero(input logic [31:0] value);
    is_zero = value[30:23] == 8'd0;
  endfunction

endpackage
