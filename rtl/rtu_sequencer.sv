// ----------------------------------------------------------------------------
// rtu_sequencer.sv : static box and triangle schedule of the lane
// ----------------------------------------------------------------------------

module rtu_sequencer
  import rtu_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic                 beat_valid,
  input  logic                 beat_op,
  input  logic [4:0]           beat_index,

  output logic [7:0]           stage_load,
  output logic                 box_plane,
  output logic [2:0]           box_axis,
  output logic                 box_max,
  output logic                 box_first,
  output logic                 box_last,
  output logic [1:0]           box_child,
  output logic [STEP_LAST:1]   tri_step,
  output logic                 busy
);

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic       box_beat;
  logic [4:0] plane_index;
  logic [2:0] plane_offset;

  assign box_beat    = beat_valid && (beat_op == OP_BOX);
  assign plane_index = beat_index - 5'd8;

  // plane offset within a child
  always_comb begin
    case (plane_index)
      5'd0, 5'd6,  5'd12, 5'd18: plane_offset = 3'd0;
      5'd1, 5'd7,  5'd13, 5'd19: plane_offset = 3'd1;
      5'd2, 5'd8,  5'd14, 5'd20: plane_offset = 3'd2;
      5'd3, 5'd9,  5'd15, 5'd21: plane_offset = 3'd3;
      5'd4, 5'd10, 5'd16, 5'd22: plane_offset = 3'd4;
      default:                   plane_offset = 3'd5;
    endcase
  end

  always_comb begin
    if (plane_index < 5'd6)
      box_child = 2'd0;
    else if (plane_index < 5'd12)
      box_child = 2'd1;
    else if (plane_index < 5'd18)
      box_child = 2'd2;
    else
      box_child = 2'd3;
  end

  assign box_plane   = box_beat && beat_index[4:3] != 2'b00;
  assign box_max     = plane_offset[0];
  assign box_first   = plane_offset == 3'd0;
  assign box_last    = plane_offset == 3'd5;
  assign box_axis[0] = plane_offset[2:1] == 2'd0;
  assign box_axis[1] = plane_offset[2:1] == 2'd1;
  assign box_axis[2] = plane_offset[2:1] == 2'd2;

  // stage registers 0..7 take the first eight beats of either query
  always_comb begin
    for (int i = 0; i < 8; i++)
      stage_load[i] = beat_valid && beat_index == 5'(i);
  end

  // ==========================================================================
  // Triangle step tokens
  // ==========================================================================

  // One token per triangle walks this shift register, so every scheduled
  // operation reads a single flop and several triangles can be in flight.
  logic [STEP_LAST:2] token;

  assign tri_step[1]           = beat_valid && beat_op == OP_TRIANGLE && beat_index == 5'd0;
  assign tri_step[STEP_LAST:2] = token;

  always_ff @(posedge clock) begin
    if (!reset_n)
      token <= '0;
    else
      token <= tri_step[STEP_LAST-1:1];
  end

  assign busy = beat_valid || (|token);

endmodule
