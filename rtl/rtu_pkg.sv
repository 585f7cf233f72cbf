// ----------------------------------------------------------------------------
// rtu_pkg.sv : lane timing constants, encodings and schedule
// ----------------------------------------------------------------------------

package rtu_pkg;

  // ==========================================================================
  // Lane timing seen by the top
  // ==========================================================================

  // Cycles from the last operand beat at the tile pins to the first out_valid.
  localparam int LANE_BOX_LATENCY = 11;
  localparam int LANE_TRI_LATENCY = 32;

  // Least idle cycles between the last beat of one pass and the first beat of
  // a pass of the other type.
  localparam int GAP_BOX_TO_TRI   = 0;
  localparam int GAP_TRI_TO_BOX   = 17;

  // A triangle pass may follow a triangle pass after exactly TRI_IDLE idle
  // cycles, which keeps the two on the 20-cycle schedule grid. Any later start
  // falls off the grid and must leave at least GAP_TRI_TO_TRI idle cycles.
  localparam int TRI_IDLE         = 3;
  localparam int GAP_TRI_TO_TRI   = 15;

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
  // input register at step b + 1. A dot product is selected into the operand
  // register at its step and returns 5 steps later; the adder takes its
  // operands directly and returns 2 steps later. No two steps of one unit are
  // equal modulo TRI_PERIOD, which lets the next triangle start TRI_PERIOD
  // steps later. Values marked with an arrow are taken from the unit output
  // in the cycle they appear instead of from a staging register.
  //
  //   unit    operation                 step    result
  //   adder   A - O, B - O, C - O       9-17    11-19
  //   dot     Ax, Ay, Az                14-16   19-21
  //   dot     Bx, By                    18, 19  23, 24
  //   dot     Cx, Cy                    20, 21  25, 26
  //   dot     Bz, Cz                    23, 24  28, 29
  //   dot     W                         25      30
  //   dot     U (-> Cy)                 26      31
  //   dot     V                         27      32
  //   dot     T1 = U*Az + V*Bz (-> V)   32      37
  //   dot     T (-> T1)                 37      42
  //   adder   U + V                     38      40
  //   adder   + W (-> U + V)            40      42
  //   dot     D (-> det, -> T)          42      47
  //   result  T, det, U, V              47-50   out_valid at 48-51

  localparam int STEP_SUB_FIRST  = 9;
  localparam int STEP_SUB_LAST   = 17;
  localparam int STEP_AX         = 14;
  localparam int STEP_AY         = 15;
  localparam int STEP_AZ         = 16;
  localparam int STEP_BX         = 18;
  localparam int STEP_BY         = 19;
  localparam int STEP_CX         = 20;
  localparam int STEP_CY         = 21;
  localparam int STEP_BZ         = 23;
  localparam int STEP_CZ         = 24;
  localparam int STEP_W          = 25;
  localparam int STEP_U          = 26;
  localparam int STEP_V          = 27;
  localparam int STEP_LIMIT_COPY = 25;
  localparam int STEP_T1         = 32;
  localparam int STEP_T          = 37;
  localparam int STEP_ADD_UV     = 38;
  localparam int STEP_ADD_W      = 40;
  localparam int STEP_D          = 42;
  localparam int STEP_RESULT     = 47;
  localparam int STEP_LAST       = STEP_RESULT + 3;

  localparam int DOT_LATENCY     = 4;
  localparam int DOT_RETURN      = DOT_LATENCY + 1;
  localparam int ADD_LATENCY     = 2;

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
