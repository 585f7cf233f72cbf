// ----------------------------------------------------------------------------
// rtu_result.sv : triangle hit rule and lane result register
// ----------------------------------------------------------------------------

module rtu_result
  import rtu_pkg::*;
(
  input  logic                clock,
  input  logic                control_clock,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic [STEP_LAST:1]  tri_step,
  input  logic [31:0]         edge_u,
  input  logic [31:0]         edge_v,
  input  logic [31:0]         edge_w,
  input  logic [31:0]         determinant,
  input  logic [31:0]         distance,
  input  logic [31:0]         margin,

  input  logic                box_valid,
  input  logic [14:0]         box_result,

  output logic                out_valid,
  output logic [31:0]         out_data,
  output logic                busy
);

  // ==========================================================================
  // Triangle hit rule
  // ==========================================================================

  // The margin D = tlim * det - T comes straight from the dot product in the
  // cycle that loads T; the other values wait in the staging registers.
  logic [5:0] value_nan;
  logic [2:0] edge_negative;
  logic [2:0] edge_positive;
  logic       any_nan;
  logic       mixed_edges;
  logic       front;
  logic       back;
  logic       hit;
  logic       hit_held;

  always_comb begin
    value_nan[0] = is_nan(edge_u);
    value_nan[1] = is_nan(edge_v);
    value_nan[2] = is_nan(edge_w);
    value_nan[3] = is_nan(determinant);
    value_nan[4] = is_nan(distance);
    value_nan[5] = is_nan(margin);

    edge_negative[0] = edge_u[31] && !is_zero(edge_u);
    edge_negative[1] = edge_v[31] && !is_zero(edge_v);
    edge_negative[2] = edge_w[31] && !is_zero(edge_w);
    edge_positive[0] = !edge_u[31] && !is_zero(edge_u);
    edge_positive[1] = !edge_v[31] && !is_zero(edge_v);
    edge_positive[2] = !edge_w[31] && !is_zero(edge_w);
  end

  assign any_nan     = |value_nan;
  assign mixed_edges = (|edge_negative) && (|edge_positive);

  // det > 0 needs T >= 0 and D >= 0, det < 0 needs T <= 0 and D <= 0
  assign front = !determinant[31] && (!distance[31] || is_zero(distance)) && (!margin[31] || is_zero(margin));
  assign back  = determinant[31]  && (distance[31]  || is_zero(distance)) && (margin[31]  || is_zero(margin));

  assign hit = !any_nan && !is_zero(determinant) && !mixed_edges && (front || back);

  always_ff @(posedge control_clock) begin
    if (tri_step[STEP_RESULT])
      hit_held <= hit;
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  logic [3:0]  beat;
  logic        load;
  logic        keep;
  logic [31:0] word;
  logic        result_clock;

  assign beat = tri_step[STEP_RESULT+3:STEP_RESULT];
  assign load = box_valid | (|beat);
  assign keep = beat[0] ? hit : hit_held;

  always_comb begin
    word = ({32{beat[0]}}  & distance)
         | ({32{beat[1]}}  & determinant)
         | ({32{beat[2]}}  & edge_u)
         | ({32{beat[3]}}  & edge_v);
    word = {32{keep}} & word;
    if (box_valid)
      word = {17'd0, box_result};
  end

  rtu_clock_gate gate (
    .clock       (clock),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock)
    out_data <= word;

  always_ff @(posedge control_clock) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else
      out_valid <= load;
  end

  assign busy = out_valid;

endmodule
