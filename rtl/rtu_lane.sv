// ----------------------------------------------------------------------------
// rtu_lane.sv : lane tile of the ray-query unit
// ----------------------------------------------------------------------------

module rtu_lane
  import rtu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        lane_enable,
  input  logic        in_valid,
  input  logic        in_op,
  input  logic [4:0]  in_beat,
  input  logic        in_active,
  input  logic [31:0] in_data,

  output logic        out_valid,
  output logic [31:0] out_data,

  input  logic        ring_in,
  output logic        ring_out,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_disable,

  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 3'b000;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Control registers run while the lane is enabled, while any pass is still
  // in flight and throughout a core reset, so a disabled lane stops only after
  // its last result has left. Datapath registers have their own load gates.
  logic control_clock;
  logic control_enable;
  logic busy;
  logic accept;
  logic input_clock;

  assign control_enable = lane_enable || busy || !core_rst_n;
  assign accept         = in_valid && lane_enable && in_active;

  rtu_clock_gate control_gate (
    .clock       (core_clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  rtu_clock_gate input_gate (
    .clock       (core_clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  // ==========================================================================
  // Tile input register
  // ==========================================================================

  // An inactive or disabled lane takes no beat and leaves its units idle.
  logic        beat_valid;
  logic        beat_op;
  logic [4:0]  beat_index;
  logic [31:0] beat_data;

  always_ff @(posedge control_clock) begin
    if (!core_rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= accept;
  end

  always_ff @(posedge input_clock) begin
    beat_op    <= in_op;
    beat_index <= in_beat;
    beat_data  <= in_data;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [7:0]         stage_load;
  logic               box_plane;
  logic [2:0]         box_axis;
  logic               box_max;
  logic               box_first;
  logic               box_last;
  logic [1:0]         box_child;
  logic [STEP_LAST:1] tri_step;
  logic               sequencer_busy;

  rtu_sequencer sequencer (
    .clock      (control_clock),
    .reset_n    (core_rst_n),
    .beat_valid (beat_valid),
    .beat_op    (beat_op),
    .beat_index (beat_index),
    .stage_load (stage_load),
    .box_plane  (box_plane),
    .box_axis   (box_axis),
    .box_max    (box_max),
    .box_first  (box_first),
    .box_last   (box_last),
    .box_child  (box_child),
    .tri_step   (tri_step),
    .busy       (sequencer_busy)
  );

  // ==========================================================================
  // Slab plane rule
  // ==========================================================================

  logic [31:0] origin_x;
  logic [31:0] origin_y;
  logic [31:0] origin_z;
  logic [31:0] inverse_x;
  logic [31:0] inverse_y;
  logic [31:0] inverse_z;
  logic [31:0] t_min;
  logic [31:0] t_max;

  logic       plane_near;
  logic [1:0] plane_mode;
  logic       plane_override;
  logic       plane_negative;
  logic       plane_nan;

  rtu_slab_rule slab_rule (
    .plane             (beat_data),
    .origin_x          (origin_x),
    .origin_y          (origin_y),
    .origin_z          (origin_z),
    .inverse_x         (inverse_x),
    .inverse_y         (inverse_y),
    .inverse_z         (inverse_z),
    .axis              (box_axis),
    .is_max            (box_max),
    .near              (plane_near),
    .mode              (plane_mode),
    .override          (plane_override),
    .override_negative (plane_negative),
    .override_nan      (plane_nan)
  );

  // ==========================================================================
  // Operand staging
  // ==========================================================================

  logic        dot_valid;
  logic [31:0] dot_a;
  logic [31:0] dot_b;
  logic [31:0] dot_c;
  logic [31:0] dot_d;
  logic [1:0]  dot_mode;
  logic [31:0] dot_result;
  logic        dot_invalid;
  logic        dot_overflow;

  logic        tri_dot_return;
  logic        tri_add_return;
  logic        add_valid;
  logic        add_subtract;
  logic [31:0] add_x;
  logic [31:0] add_y;
  logic [31:0] add_result;
  logic        add_invalid;
  logic        add_overflow;

  logic [31:0] edge_u;
  logic [31:0] edge_v;
  logic [31:0] edge_w;
  logic [31:0] determinant;
  logic [31:0] distance;

  rtu_staging staging (
    .clock        (core_clk),
    .control_clock (control_clock),
    .reset_n      (core_rst_n),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .stage_load   (stage_load),
    .box_plane    (box_plane),
    .box_axis     (box_axis),
    .box_mode     (plane_mode),
    .tri_step     (tri_step),
    .dot_result   (dot_result),
    .add_result   (add_result),
    .dot_valid    (dot_valid),
    .dot_mode     (dot_mode),
    .dot_a        (dot_a),
    .dot_b        (dot_b),
    .dot_c        (dot_c),
    .dot_d        (dot_d),
    .add_valid    (add_valid),
    .add_subtract (add_subtract),
    .add_x        (add_x),
    .add_y        (add_y),
    .dot_return   (tri_dot_return),
    .add_return   (tri_add_return),
    .origin_x     (origin_x),
    .origin_y     (origin_y),
    .origin_z     (origin_z),
    .inverse_x    (inverse_x),
    .inverse_y    (inverse_y),
    .inverse_z    (inverse_z),
    .t_min        (t_min),
    .t_max        (t_max),
    .edge_u       (edge_u),
    .edge_v       (edge_v),
    .edge_w       (edge_w),
    .determinant  (determinant),
    .distance     (distance)
  );

  // ==========================================================================
  // Arithmetic units
  // ==========================================================================

  // The units gate their own stages; their valid pipes stop with the lane.
  rtu_dot dot (
    .clk       (control_clock),
    .in_valid  (dot_valid),
    .a         (dot_a),
    .b         (dot_b),
    .c         (dot_c),
    .d         (dot_d),
    .mode      (dot_mode),
    .scan_en   (scan_en),
    .out_valid (),
    .result    (dot_result),
    .invalid   (dot_invalid),
    .overflow  (dot_overflow)
  );

  // The compare outputs are unused: the box hit test runs on a plain
  // comparator in the select stage, one cycle sooner.
  rtu_addcmp adder (
    .clk       (control_clock),
    .in_valid  (add_valid),
    .x         (add_x),
    .y         (add_y),
    .subtract  (add_subtract),
    .scan_en   (scan_en),
    .out_valid (),
    .sum       (add_result),
    .invalid   (add_invalid),
    .overflow  (add_overflow),
    .lt        (),
    .eq        (),
    .unordered ()
  );

  // ==========================================================================
  // Compare-select and sort
  // ==========================================================================

  logic        plane_return;
  logic        sort_valid;
  logic [31:0] entry_key_0;
  logic [31:0] entry_key_1;
  logic [31:0] entry_key_2;
  logic [31:0] entry_key_3;
  logic [3:0]  child_hit;
  logic        select_busy;
  logic        box_valid;
  logic [14:0] box_result;
  logic        sort_busy;

  rtu_select select (
    .clock          (core_clk),
    .control_clock  (control_clock),
    .reset_n        (core_rst_n),
    .scan_en        (scan_en),
    .issue_plane    (box_plane),
    .issue_near     (plane_near),
    .issue_first    (box_first),
    .issue_last     (box_last),
    .issue_child    (box_child),
    .issue_override (plane_override),
    .issue_negative (plane_negative),
    .issue_nan      (plane_nan),
    .distance       (dot_result),
    .t_min          (t_min),
    .t_max          (t_max),
    .plane_return   (plane_return),
    .sort_valid     (sort_valid),
    .key_0          (entry_key_0),
    .key_1          (entry_key_1),
    .key_2          (entry_key_2),
    .key_3          (entry_key_3),
    .hit            (child_hit),
    .busy           (select_busy)
  );

  rtu_sort4 sort (
    .clock         (core_clk),
    .control_clock (control_clock),
    .reset_n       (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (sort_valid),
    .key_0         (entry_key_0),
    .key_1         (entry_key_1),
    .key_2         (entry_key_2),
    .key_3         (entry_key_3),
    .hit           (child_hit),
    .out_valid     (box_valid),
    .result        (box_result),
    .busy          (sort_busy)
  );

  // ==========================================================================
  // Result register
  // ==========================================================================

  logic result_busy;

  rtu_result result (
    .clock         (core_clk),
    .control_clock (control_clock),
    .reset_n       (core_rst_n),
    .scan_en       (scan_en),
    .tri_step      (tri_step),
    .edge_u        (edge_u),
    .edge_v        (edge_v),
    .edge_w        (edge_w),
    .determinant   (determinant),
    .distance      (distance),
    .margin        (dot_result),
    .box_valid     (box_valid),
    .box_result    (box_result),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .busy          (result_busy)
  );

  assign busy = sequencer_busy || select_busy || sort_busy || result_busy;

  // ==========================================================================
  // Error flags and ring segment
  // ==========================================================================

  logic set_invalid;
  logic set_overflow;

  // flags count where the schedule expects a result, because the valid pipes
  // inside the units have no reset
  logic dot_counted;

  assign dot_counted  = plane_return || tri_dot_return;
  assign set_invalid  = (dot_counted && dot_invalid) || (tri_add_return && add_invalid);
  assign set_overflow = (dot_counted && dot_overflow) || (tri_add_return && add_overflow);

  rtu_lane_ring ring (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .set_invalid  (set_invalid),
    .set_overflow (set_overflow),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .ring_disable (ring_disable)
  );

endmodule
