// ----------------------------------------------------------------------------
// rtu_staging.sv : operand registers and unit operand select
// ----------------------------------------------------------------------------

module rtu_staging
  import rtu_pkg::*;
(
  input  logic                clock,
  input  logic                control_clock,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic [31:0]         beat_data,
  input  logic [7:0]          stage_load,
  input  logic                box_plane,
  input  logic [2:0]          box_axis,
  input  logic [1:0]          box_mode,
  input  logic [STEP_LAST:1]  tri_step,

  input  logic [31:0]         dot_result,
  input  logic [31:0]         add_result,

  // dot product operands
  output logic                dot_valid,
  output logic [1:0]          dot_mode,
  output logic [31:0]         dot_a,
  output logic [31:0]         dot_b,
  output logic [31:0]         dot_c,
  output logic [31:0]         dot_d,

  // adder operands
  output logic                add_valid,
  output logic                add_subtract,
  output logic [31:0]         add_x,
  output logic [31:0]         add_y,

  // triangle results leaving the units this cycle
  output logic                dot_return,
  output logic                add_return,

  // box query words
  output logic [31:0]         origin_x,
  output logic [31:0]         origin_y,
  output logic [31:0]         origin_z,
  output logic [31:0]         inverse_x,
  output logic [31:0]         inverse_y,
  output logic [31:0]         inverse_z,
  output logic [31:0]         t_min,
  output logic [31:0]         t_max,

  // triangle results
  output logic [31:0]         edge_u,
  output logic [31:0]         edge_v,
  output logic [31:0]         edge_w,
  output logic [31:0]         determinant,
  output logic [31:0]         distance
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Words 0..7 of a query land in STAGE by beat index, so the box ray and the
  // triangle ray, shear, permutation and limit share them. Vertex differences
  // go to two banks (A and C in bank 0, B in bank 1), already permuted into
  // the kx, ky, kz slots, which keeps the permutation off the read side.
  localparam int STAGE  = 0;
  localparam int LIMIT  = 8;
  localparam int BANK_0 = 9;
  localparam int BANK_1 = 12;
  localparam int AX     = 15;
  localparam int AY     = 16;
  localparam int AZ     = 17;
  localparam int BX     = 18;
  localparam int BY     = 19;
  localparam int BZ     = 20;
  localparam int CX     = 21;
  localparam int CY     = 22;
  localparam int CZ     = 23;
  localparam int W      = 24;
  localparam int U      = 25;
  localparam int V      = 26;
  localparam int T      = 27;
  localparam int DET    = 28;
  localparam int WORDS  = 29;

  logic [WORDS-1:0][31:0] word;
  logic [WORDS-1:0][31:0] word_next;
  logic [WORDS-1:0]       word_load;
  logic [WORDS-1:0]       word_clock;

  logic [STEP_LAST:1] step;
  assign step = tri_step;

  // ==========================================================================
  // Register loads
  // ==========================================================================

  // differences of vertices A, B and C leave the adder at these steps
  localparam int VERTEX_A = STEP_SUB_FIRST + ADD_RETURN;
  localparam int VERTEX_B = VERTEX_A + 3;
  localparam int VERTEX_C = VERTEX_A + 6;

  // permutation fields, 3 reads as 2
  logic [2:0][2:0] slot_axis;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_axis[s][0] = word[STAGE+6][2*s+:2] == 2'd0;
      slot_axis[s][1] = word[STAGE+6][2*s+:2] == 2'd1;
      slot_axis[s][2] = word[STAGE+6][2*s+1];
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_next[STAGE+i] = beat_data;
      word_load[STAGE+i] = stage_load[i];
    end

    word_next[LIMIT] = word[STAGE+7];
    word_load[LIMIT] = step[STEP_LIMIT_COPY];

    for (int s = 0; s < 3; s++) begin
      word_next[BANK_0+s] = add_result;
      word_next[BANK_1+s] = add_result;
      word_load[BANK_0+s] = 1'b0;
      word_load[BANK_1+s] = 1'b0;
      for (int j = 0; j < 3; j++) begin
        word_load[BANK_0+s] = word_load[BANK_0+s] | (slot_axis[s][j] & (step[VERTEX_A+j] | step[VERTEX_C+j]));
        word_load[BANK_1+s] = word_load[BANK_1+s] | (slot_axis[s][j] & step[VERTEX_B+j]);
      end
    end

    for (int i = AX; i <= T; i++)
      word_next[i] = dot_result;
    word_load[AX] = step[STEP_AX + DOT_RETURN];
    word_load[AY] = step[STEP_AY + DOT_RETURN];
    word_load[AZ] = step[STEP_AZ + DOT_RETURN];
    word_load[BX] = step[STEP_BX + DOT_RETURN];
    word_load[BY] = step[STEP_BY + DOT_RETURN];
    word_load[BZ] = step[STEP_BZ + DOT_RETURN];
    word_load[CX] = step[STEP_CX + DOT_RETURN];
    word_load[CY] = step[STEP_CY + DOT_RETURN];
    word_load[CZ] = step[STEP_CZ + DOT_RETURN];
    word_load[W]  = step[STEP_W + DOT_RETURN];
    word_load[U]  = step[STEP_U + DOT_RETURN];
    word_load[V]  = step[STEP_V + DOT_RETURN];
    word_load[T]  = step[STEP_T + DOT_RETURN];

    word_next[DET] = add_result;
    word_load[DET] = step[STEP_ADD_W + ADD_RETURN];
  end

  for (genvar i = 0; i < WORDS; i++) begin : store
    rtu_clock_gate gate (
      .clock       (clock),
      .enable      (word_load[i]),
      .test_enable (scan_en),
      .gated_clock (word_clock[i])
    );

    logic [31:0] value;

    always_ff @(posedge word_clock[i])
      value <= word_next[i];

    assign word[i] = value;
  end

  // ==========================================================================
  // Dot product operands
  // ==========================================================================

  // Operands are selected by one-hot AND-OR terms from the step tokens into
  // an operand register, so the multiplier starts from flops. The adder has
  // an operand register of its own below.
  logic shear_x;
  logic shear_y;
  logic shear_z;
  logic shear;
  logic bank_0_z;
  logic bank_1_z;
  logic negate_d;
  logic select;

  assign shear_x  = step[STEP_AX] | step[STEP_BX] | step[STEP_CX];
  assign shear_y  = step[STEP_AY] | step[STEP_BY] | step[STEP_CY];
  assign shear_z  = step[STEP_AZ] | step[STEP_BZ] | step[STEP_CZ];
  assign shear    = shear_x | shear_y | shear_z;
  assign bank_0_z = step[STEP_AX] | step[STEP_AY] | step[STEP_AZ] | step[STEP_CX] | step[STEP_CY] | step[STEP_CZ];
  assign bank_1_z = step[STEP_BX] | step[STEP_BY] | step[STEP_BZ];
  assign negate_d = box_plane | shear_x | shear_y | step[STEP_U] | step[STEP_V] | step[STEP_W] | step[STEP_D];
  assign select   = box_plane | shear | step[STEP_W] | step[STEP_U] | step[STEP_V] | step[STEP_T1] | step[STEP_T] | step[STEP_D];

  logic [31:0] a_select;
  logic [31:0] b_select;
  logic [31:0] c_select;
  logic [31:0] d_select;

  always_comb begin
    a_select = ({32{box_plane}}                     & beat_data)
             | ({32{step[STEP_AX] | step[STEP_CX]}} & word[BANK_0+0])
             | ({32{step[STEP_AY] | step[STEP_CY]}} & word[BANK_0+1])
             | ({32{step[STEP_BX]}}                 & word[BANK_1+0])
             | ({32{step[STEP_BY]}}                 & word[BANK_1+1])
             | ({32{step[STEP_U]}}                  & word[CX])
             | ({32{step[STEP_V]}}                  & word[AX])
             | ({32{step[STEP_W]}}                  & word[BX])
             | ({32{step[STEP_T1]}}                 & word[U])
             | ({32{step[STEP_T]}}                  & word[W])
             | ({32{step[STEP_D]}}                  & word[LIMIT]);

    b_select = ({32{box_plane & box_axis[0]}} & word[STAGE+3])
             | ({32{box_plane & box_axis[1]}} & word[STAGE+4])
             | ({32{box_plane & box_axis[2]}} & word[STAGE+5])
             | ({32{shear}}                   & FP_ONE)
             | ({32{step[STEP_U]}}            & word[BY])
             | ({32{step[STEP_V]}}            & word[CY])
             | ({32{step[STEP_W]}}            & word[AY])
             | ({32{step[STEP_T1]}}           & word[AZ])
             | ({32{step[STEP_T]}}            & word[CZ])
             | ({32{step[STEP_D]}}            & add_result);

    c_select = ({32{(box_plane & box_axis[0]) | shear_x}} & word[STAGE+3])
             | ({32{(box_plane & box_axis[1]) | shear_y}} & word[STAGE+4])
             | ({32{(box_plane & box_axis[2]) | shear_z}} & word[STAGE+5])
             | ({32{step[STEP_U]}}                        & word[BX])
             | ({32{step[STEP_V]}}                        & word[CX])
             | ({32{step[STEP_W]}}                        & word[AX])
             | ({32{step[STEP_T1] | step[STEP_T]}}        & dot_result)
             | ({32{step[STEP_D]}}                        & FP_ONE);

    d_select = ({32{box_plane & box_axis[0]}}     & word[STAGE+0])
             | ({32{box_plane & box_axis[1]}}     & word[STAGE+1])
             | ({32{box_plane & box_axis[2]}}     & word[STAGE+2])
             | ({32{bank_0_z}}                    & word[BANK_0+2])
             | ({32{bank_1_z}}                    & word[BANK_1+2])
             | ({32{step[STEP_U] | step[STEP_D]}} & dot_result)
             | ({32{step[STEP_V]}}                & word[AY])
             | ({32{step[STEP_W]}}                & word[BY])
             | ({32{step[STEP_T1]}}               & word[BZ])
             | ({32{step[STEP_T]}}                & FP_ONE);
  end

  logic operand_clock;

  rtu_clock_gate operand_gate (
    .clock       (clock),
    .enable      (select),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    dot_a    <= a_select;
    dot_b    <= b_select;
    dot_c    <= c_select;
    dot_d    <= {d_select[31] ^ negate_d, d_select[30:0]};
    dot_mode <= box_plane ? box_mode : MODE_RNE;
  end

  always_ff @(posedge control_clock) begin
    if (!reset_n)
      dot_valid <= 1'b0;
    else
      dot_valid <= select;
  end

  // ==========================================================================
  // Adder operands
  // ==========================================================================

  logic [2:0]  translate;
  logic        subtract;
  logic        add_select;
  logic [31:0] x_select;
  logic [31:0] y_select;
  logic        add_clock;

  // vertex component k meets origin component k
  always_comb begin
    for (int k = 0; k < 3; k++)
      translate[k] = step[STEP_SUB_FIRST+k] | step[STEP_SUB_FIRST+3+k] | step[STEP_SUB_FIRST+6+k];
  end

  assign subtract   = |translate;
  assign add_select = subtract | step[STEP_ADD_UV] | step[STEP_ADD_W];

  always_comb begin
    x_select = ({32{subtract}}         & beat_data)
             | ({32{step[STEP_ADD_UV]}} & word[U])
             | ({32{step[STEP_ADD_W]}}  & add_result);

    y_select = ({32{translate[0]}}      & word[STAGE+0])
             | ({32{translate[1]}}      & word[STAGE+1])
             | ({32{translate[2]}}      & word[STAGE+2])
             | ({32{step[STEP_ADD_UV]}} & word[V])
             | ({32{step[STEP_ADD_W]}}  & word[W]);
  end

  rtu_clock_gate add_gate (
    .clock       (clock),
    .enable      (add_select),
    .test_enable (scan_en),
    .gated_clock (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_x        <= x_select;
    add_y        <= y_select;
    add_subtract <= subtract;
  end

  always_ff @(posedge control_clock) begin
    if (!reset_n)
      add_valid <= 1'b0;
    else
      add_valid <= add_select;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // results at the steps the schedule expects them
  assign dot_return = step[STEP_AX + DOT_RETURN] | step[STEP_AY + DOT_RETURN] | step[STEP_AZ + DOT_RETURN]
                    | step[STEP_BX + DOT_RETURN] | step[STEP_BY + DOT_RETURN] | step[STEP_BZ + DOT_RETURN]
                    | step[STEP_CX + DOT_RETURN] | step[STEP_CY + DOT_RETURN] | step[STEP_CZ + DOT_RETURN]
                    | step[STEP_W + DOT_RETURN]  | step[STEP_U + DOT_RETURN]  | step[STEP_V + DOT_RETURN]
                    | step[STEP_T1 + DOT_RETURN] | step[STEP_T + DOT_RETURN]  | step[STEP_D + DOT_RETURN];

  assign add_return = (|step[STEP_SUB_LAST + ADD_RETURN:STEP_SUB_FIRST + ADD_RETURN])
                    | step[STEP_ADD_UV + ADD_RETURN] | step[STEP_ADD_W + ADD_RETURN];

  assign origin_x    = word[STAGE+0];
  assign origin_y    = word[STAGE+1];
  assign origin_z    = word[STAGE+2];
  assign inverse_x   = word[STAGE+3];
  assign inverse_y   = word[STAGE+4];
  assign inverse_z   = word[STAGE+5];
  assign t_min       = word[STAGE+6];
  assign t_max       = word[STAGE+7];
  assign edge_u      = word[U];
  assign edge_v      = word[V];
  assign edge_w      = word[W];
  assign determinant = word[DET];
  assign distance    = word[T];

endmodule
