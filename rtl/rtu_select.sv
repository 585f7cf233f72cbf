// ----------------------------------------------------------------------------
// rtu_select.sv : slab entry and exit update, child hit test
// ----------------------------------------------------------------------------

module rtu_select
  import rtu_pkg::*;
(
  input  logic        clock,
  input  logic        control_clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // plane at operand select
  input  logic        issue_plane,
  input  logic        issue_near,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic [1:0]  issue_child,
  input  logic        issue_override,
  input  logic        issue_negative,
  input  logic        issue_nan,

  // plane distance from the dot product
  input  logic [31:0] distance,
  input  logic [31:0] t_min,
  input  logic [31:0] t_max,

  // a dot product result that counts for the flags
  output logic        plane_return,

  output logic        sort_valid,
  output logic [31:0] key_0,
  output logic [31:0] key_1,
  output logic [31:0] key_2,
  output logic [31:0] key_3,
  output logic [3:0]  hit,
  output logic        busy
);

  // ==========================================================================
  // Control pipe along the dot product
  // ==========================================================================

  typedef struct packed {
    logic       plane;
    logic       near;
    logic       first;
    logic       last;
    logic [1:0] child;
    logic       override;
    logic       negative;
    logic       nan;
  } plane_t;

  plane_t     pipe [DOT_RETURN+1];
  plane_t     current;
  logic       hit_valid;
  logic [1:0] hit_child;

  assign pipe[0] = '{issue_plane, issue_near, issue_first, issue_last, issue_child,
                     issue_override, issue_negative, issue_nan};

  always_ff @(posedge control_clock) begin
    if (!reset_n) begin
      for (int i = 1; i <= DOT_RETURN; i++)
        pipe[i] <= '0;
      hit_valid  <= 1'b0;
      hit_child  <= 2'd0;
      sort_valid <= 1'b0;
    end else begin
      for (int i = 1; i <= DOT_RETURN; i++)
        pipe[i] <= pipe[i-1];
      hit_valid  <= pipe[DOT_RETURN].plane && pipe[DOT_RETURN].last;
      hit_child  <= pipe[DOT_RETURN].child;
      sort_valid <= hit_valid && hit_child == 2'd3;
    end
  end

  assign current      = pipe[DOT_RETURN];
  assign plane_return = current.plane && !current.override;

  // ==========================================================================
  // Compare-select
  // ==========================================================================

  logic [31:0] entry_value;
  logic [31:0] exit_value;
  logic [31:0] entry_start;
  logic [31:0] exit_start;
  logic [31:0] plane_distance;
  logic        plane_nan;
  logic        later;
  logic        earlier;
  logic        update_clock;

  assign plane_distance = current.override ? (current.negative ? FP_NEG_INF : FP_POS_INF) : distance;
  assign plane_nan      = current.override ? current.nan : is_nan(distance);
  assign entry_start    = current.first ? t_min : entry_value;
  assign exit_start     = current.first ? t_max : exit_value;

  // a NaN on either side compares false and keeps the interval
  assign later   = !plane_nan && !is_nan(entry_start) && order_key(plane_distance) > order_key(entry_start);
  assign earlier = !plane_nan && !is_nan(exit_start)  && order_key(plane_distance) < order_key(exit_start);

  rtu_clock_gate update_gate (
    .clock       (clock),
    .enable      (current.plane),
    .test_enable (scan_en),
    .gated_clock (update_clock)
  );

  always_ff @(posedge update_clock) begin
    entry_value <= (current.near && later)    ? plane_distance : entry_start;
    exit_value  <= (!current.near && earlier) ? plane_distance : exit_start;
  end

  // ==========================================================================
  // Child hit test
  // ==========================================================================

  logic        child_hit;
  logic [31:0] entry_key;
  logic [2:0]  hold_clock;

  assign entry_key = order_key(entry_value);
  assign child_hit = !is_nan(entry_value) && !is_nan(exit_value) && entry_key <= order_key(exit_value);

  always_ff @(posedge control_clock) begin
    if (hit_valid)
      hit[hit_child] <= child_hit;
  end

  // Entries are held as ordering keys for the sort. The fourth is read in
  // place, because the next box writes it no earlier than 7 cycles after the
  // sort takes it.
  for (genvar c = 0; c < 3; c++) begin : hold
    rtu_clock_gate gate (
      .clock       (clock),
      .enable      (hit_valid && hit_child == 2'(c)),
      .test_enable (scan_en),
      .gated_clock (hold_clock[c])
    );
  end

  always_ff @(posedge hold_clock[0]) key_0 <= entry_key;
  always_ff @(posedge hold_clock[1]) key_1 <= entry_key;
  always_ff @(posedge hold_clock[2]) key_2 <= entry_key;

  assign key_3 = entry_key;

  always_comb begin
    busy = hit_valid || sort_valid;
    for (int i = 1; i <= DOT_RETURN; i++)
      busy = busy || pipe[i].plane;
  end

endmodule
