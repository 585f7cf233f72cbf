// ----------------------------------------------------------------------------
// rtu_slab_rule.sv : plane side and infinite inverse direction
// ----------------------------------------------------------------------------

module rtu_slab_rule
  import rtu_pkg::*;
(
  input  logic [31:0] plane,
  input  logic [31:0] origin_x,
  input  logic [31:0] origin_y,
  input  logic [31:0] origin_z,
  input  logic [31:0] inverse_x,
  input  logic [31:0] inverse_y,
  input  logic [31:0] inverse_z,
  input  logic [2:0]  axis,
  input  logic        is_max,

  output logic        near,
  output logic [1:0]  mode,
  output logic        override,
  output logic        override_negative,
  output logic        override_nan
);

  // ==========================================================================
  // Axis select
  // ==========================================================================

  logic [31:0] origin;
  logic [31:0] inverse;

  always_comb begin
    origin  = ({32{axis[0]}} & origin_x)  | ({32{axis[1]}} & origin_y)  | ({32{axis[2]}} & origin_z);
    inverse = ({32{axis[0]}} & inverse_x) | ({32{axis[1]}} & inverse_y) | ({32{axis[2]}} & inverse_z);
  end

  assign near = is_max == inverse[31];
  assign mode = near ? MODE_RD : MODE_RU;

  // ==========================================================================
  // Infinite inverse direction
  // ==========================================================================

  // p * r - o * r is NaN when r is infinite, so the distance is taken from the
  // order of p and o instead and the dot product result is ignored.
  logic [31:0] plane_key;
  logic [31:0] origin_key;
  logic        plane_below;
  logic        plane_equal;

  assign plane_key   = order_key(plane);
  assign origin_key  = order_key(origin);
  assign plane_below = plane_key < origin_key;
  assign plane_equal = plane_key == origin_key;

  assign override          = is_infinity(inverse);
  assign override_nan      = is_nan(plane) || is_nan(origin);
  assign override_negative = plane_equal ? near : (plane_below != inverse[31]);

endmodule
