// ----------------------------------------------------------------------------
// rtu_pkg.sv : lane timing constants, encodings and schedule
// ----------------------------------------------------------------------------

package rtu_pkg;

  // ==========================================================================
  // Lane timing seen by the top
  // ==========================================================================

  // Cycles from the last operand beat at the tile pins to the first out_valid.
  localparam int LANE_BOX_LATENCY = 10;
  localparam int LANE_TRI_LATENCY = 33;

  // Least idle cycles between the last beat of one pass and the first beat of
  // a pass of the other type.
  localparam int GAP_BOX_TO_TRI   = 0;
  localparam int GAP_TRI_TO_BOX   = 19;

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
  // input register at step b + 1. Dot products return 4 steps after issue and
  // the adder 2 steps after. Every unit sees distinct step values modulo
  // TRI_PERIOD, which lets a second triangle start TRI_PERIOD steps later.
  //
  //   unit    operation        step   result
  //   adder   A - O            9-11   11-13
  //   adder   B - O            12-14  14-16
  //   adder   C - O            15-17  17-19
  //   dot     Ax, Ay           14, 15 18, 19
  //   dot     Az               17     21
  //   dot     Bx, By, Bz       18-20  22-24
  //   dot     Cx, Cy, Cz       21-23  25-27
  //   dot     W                25     29
  //   dot     U                27     31
  //   dot     V                28     32
  //   dot     T1 = U*Az+V*Bz   32     36
  //   dot     T                36     40
  //   adder   U + V            38     40
  //   adder   + W              40     42
  //   dot     D                44     48
  //   result  T, det, U, V     48-51  out_valid at 49-52

  localparam int STEP_SUB_FIRST  = 9;
  localparam int STEP_SUB_LAST   = 17;
  localparam int STEP_AX         = 14;
  localparam int STEP_AY         = 15;
  localparam int STEP_AZ         = 17;
  localparam int STEP_BX         = 18;
  localparam int STEP_BY         = 19;
  localparam int STEP_BZ         = 20;
  localparam int STEP_CX         = 21;
  localparam int STEP_CY         = 22;
  localparam int STEP_CZ         = 23;
  localparam int STEP_LIMIT_COPY = 25;
  localparam int STEP_W          = 25;
  localparam int STEP_U          = 27;
  localparam int STEP_V          = 28;
  localparam int STEP_T1         = 32;
  localparam int STEP_T          = 36;
  localparam int STEP_ADD_UV     = 38;
  localparam int STEP_ADD_W      = 40;
  localparam int STEP_D          = 44;
  localparam int STEP_RESULT     = 48;
  localparam int STEP_LAST       = STEP_RESULT + 3;

  localparam int DOT_LATENCY     = 4;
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
