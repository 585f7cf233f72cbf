// ----------------------------------------------------------------------------
// rtu_top.sv : ray-query unit block with its lane tiles
// ----------------------------------------------------------------------------

module rtu_top
  import rtu_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // issue
  input  logic          iss_valid,
  output logic          iss_ready,
  input  logic          iss_op,
  input  logic [7:0]    iss_tag,
  input  logic [7:0]    iss_dst,

  // operands
  input  logic          opd_valid,
  output logic          opd_ready,
  input  logic [1023:0] opd_data,
  input  logic [31:0]   opd_mask,
  input  logic          opd_last,
  output logic          opd_replay,

  // results
  output logic          res_valid,
  output logic [31:0]   res_mask,
  output logic [1023:0] res_data,
  output logic [7:0]    res_tag,
  output logic [7:0]    res_reg,

  // ring
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in,
  output logic          ring_out,
  input  logic          ring_shift,
  input  logic          ring_update,

  // scan
  input  logic          scan_en,
  input  logic [29:0]   scan_in,
  output logic [29:0]   scan_out
);

  localparam int THREADS     = 32;
  localparam int COLUMNS     = LANES / 2;
  localparam int RANK_WIDTH  = $clog2(LANES + 1);
  localparam int COUNT_WIDTH = $clog2(THREADS + 1);

  // A descriptor lives from the cycle after its map to the select stage of
  // its last result beat, and passes of one type start a period apart.
  localparam int BOX_LIFE   = BOX_BEATS + 3 + LANE_BOX_LATENCY - 2;
  localparam int TRI_LIFE   = TRI_BEATS + 3 + LANE_TRI_LATENCY + 1;
  localparam int BOX_DEPTH  = BOX_LIFE / BOX_BEATS + 1;
  localparam int TRI_DEPTH  = TRI_LIFE / TRI_PERIOD + 1;
  localparam int PASS_DEPTH = BOX_DEPTH > TRI_DEPTH ? BOX_DEPTH : TRI_DEPTH;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic             reset_n;
  logic [LANES-1:0] lane_reset_n;
  logic             live;

  rtu_reset_pipe #(
    .LANES (LANES)
  ) reset_pipe (
    .clock        (core_clk),
    .core_rst_n   (core_rst_n),
    .top_reset_n  (reset_n),
    .lane_reset_n (lane_reset_n),
    .live         (live)
  );

  // ==========================================================================
  // Issue and operand ports
  // ==========================================================================

  logic       head_valid;
  logic       head_tri;
  logic [7:0] head_tag;
  logic [7:0] head_dst;
  logic       upcoming_valid;
  logic       upcoming_tri;
  logic       following_valid;
  logic       following_tri;
  logic       arriving;
  logic       finish;
  logic       issue_ready;

  rtu_issue_queue issue_queue (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .live            (live),
    .iss_valid       (iss_valid),
    .iss_op          (iss_op),
    .iss_tag         (iss_tag),
    .iss_dst         (iss_dst),
    .iss_ready       (issue_ready),
    .arriving        (arriving),
    .finish          (finish),
    .head_valid      (head_valid),
    .head_tri        (head_tri),
    .head_tag        (head_tag),
    .head_dst        (head_dst),
    .upcoming_valid  (upcoming_valid),
    .upcoming_tri    (upcoming_tri),
    .following_valid (following_valid),
    .following_tri   (following_tri)
  );

  logic                  beat_valid;
  logic [32*THREADS-1:0] beat_data;
  logic [THREADS-1:0]    beat_mask;
  logic                  beat_last;
  logic                  operand_ready;
  logic                  operand_replay;

  rtu_operand_pins #(
    .LANES   (LANES),
    .THREADS (THREADS)
  ) operand_pins (
    .clock      (core_clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .opd_valid  (opd_valid),
    .opd_ready  (operand_ready),
    .opd_data   (opd_data),
    .opd_mask   (opd_mask),
    .opd_last   (opd_last),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_mask  (beat_mask),
    .beat_last  (beat_last)
  );

  // ==========================================================================
  // Lane vector, ring and errors
  // ==========================================================================

  logic                             update;
  logic [LANES-1:0]                 ring_disable;
  logic                             apply;
  logic [LANES-1:0]                 lane_enable;
  logic [LANES-1:0][RANK_WIDTH-1:0] lane_rank;
  logic [RANK_WIDTH-1:0]            lane_count;
  logic [COUNT_WIDTH-1:0]           replay_bias;
  logic                             vector_pending;
  logic                             config_ready;
  logic                             no_lane;
  logic                             orphan_beat;
  logic                             mask_change;
  logic                             length_error;
  logic [LANES:0]                   ring_link;

  rtu_lane_config #(
    .LANES (LANES)
  ) lane_config (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .update         (update),
    .ring_disable   (ring_disable),
    .apply          (apply),
    .lane_enable    (lane_enable),
    .lane_rank      (lane_rank),
    .lane_count     (lane_count),
    .replay_bias    (replay_bias),
    .vector_pending (vector_pending),
    .config_ready   (config_ready),
    .no_lane        (no_lane)
  );

  rtu_top_ring top_ring (
    .core_clk         (core_clk),
    .core_rst_n       (reset_n),
    .set_orphan_beat  (orphan_beat),
    .set_mask_change  (mask_change),
    .set_length_error (length_error),
    .set_no_lane      (no_lane),
    .update           (update),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (ring_in),
    .ring_shift       (ring_shift),
    .ring_update      (ring_update),
    .ring_out         (ring_link[0])
  );

  assign ring_out = ring_link[LANES];

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic                          forward;
  logic [4:0]                    forward_beat;
  logic                          forward_tri;
  logic                          map_load;
  logic [THREADS-1:0]            map_pending;
  logic [THREADS-1:0][COUNT_WIDTH-1:0] map_order;
  logic [COUNT_WIDTH-1:0]        map_total;
  logic [THREADS-1:0]            current_pending;
  logic [THREADS-1:0]            current_served;
  logic                          push;
  logic [7:0]                    push_tag;
  logic [7:0]                    push_dst;
  logic                          push_tri;
  logic                          result_capture;
  logic                          result_select;

  rtu_issue_sequencer #(
    .LANES   (LANES),
    .THREADS (THREADS)
  ) sequencer (
    .clock           (core_clk),
    .reset_n         (reset_n),
    .live            (live),
    .opd_valid       (opd_valid),
    .opd_mask        (opd_mask),
    .opd_ready       (operand_ready),
    .opd_replay      (operand_replay),
    .beat_valid      (beat_valid),
    .beat_mask       (beat_mask),
    .beat_last       (beat_last),
    .head_valid      (head_valid),
    .head_tri        (head_tri),
    .head_tag        (head_tag),
    .head_dst        (head_dst),
    .upcoming_valid  (upcoming_valid),
    .upcoming_tri    (upcoming_tri),
    .following_valid (following_valid),
    .following_tri   (following_tri),
    .arriving        (arriving),
    .finish          (finish),
    .lane_count      (lane_count),
    .replay_bias     (replay_bias),
    .config_ready    (config_ready),
    .vector_pending  (vector_pending),
    .apply           (apply),
    .forward         (forward),
    .forward_beat    (forward_beat),
    .forward_tri     (forward_tri),
    .map_load        (map_load),
    .map_pending     (map_pending),
    .map_order       (map_order),
    .map_total       (map_total),
    .pass_pending    (current_pending),
    .pass_served     (current_served),
    .push            (push),
    .push_tag        (push_tag),
    .push_dst        (push_dst),
    .push_tri        (push_tri),
    .result_capture  (result_capture),
    .result_select   (result_select),
    .orphan_beat     (orphan_beat),
    .mask_change     (mask_change),
    .length_error    (length_error)
  );

  // ==========================================================================
  // Compaction
  // ==========================================================================

  logic [LANES-1:0][THREADS-1:0] select;
  logic [LANES-1:0]              lane_valid;
  logic [LANES-1:0]              lane_tri;
  logic [LANES-1:0][4:0]         lane_beat;
  logic [LANES-1:0]              lane_active;
  logic [LANES-1:0][31:0]        lane_data;
  logic [LANES-1:0]              tile_enable;

  rtu_compaction #(
    .LANES   (LANES),
    .THREADS (THREADS)
  ) compaction (
    .clock        (core_clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .forward      (forward),
    .forward_beat (forward_beat),
    .forward_tri  (forward_tri),
    .beat_data    (beat_data),
    .map_load     (map_load),
    .map_pending  (map_pending),
    .map_order    (map_order),
    .map_total    (map_total),
    .map_rank     (lane_rank),
    .map_count    (lane_count),
    .map_member   (lane_enable),
    .select       (select),
    .pass_pending (current_pending),
    .pass_served  (current_served),
    .lane_enable  (lane_enable),
    .lane_valid   (lane_valid),
    .lane_tri     (lane_tri),
    .lane_beat    (lane_beat),
    .lane_active  (lane_active),
    .lane_data    (lane_data),
    .tile_enable  (tile_enable)
  );

  // ==========================================================================
  // Pass descriptors and expansion
  // ==========================================================================

  logic                          pop;
  logic [LANES-1:0][4:0]         pass_thread;
  logic [LANES-1:0]              pass_active;
  logic [THREADS-1:0]            pass_served;
  logic [7:0]                    pass_tag;
  logic [7:0]                    pass_dst;
  logic                          pass_tri;
  logic [LANES-1:0][31:0]        lane_result;
  logic                          result_valid;

  rtu_pass_queue #(
    .LANES   (LANES),
    .THREADS (THREADS),
    .DEPTH   (PASS_DEPTH)
  ) pass_queue (
    .clock       (core_clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_select (select),
    .push_served (current_served),
    .push_tag    (push_tag),
    .push_dst    (push_dst),
    .push_tri    (push_tri),
    .pop         (pop),
    .head_thread (pass_thread),
    .head_active (pass_active),
    .head_served (pass_served),
    .head_tag    (pass_tag),
    .head_dst    (pass_dst),
    .head_tri    (pass_tri)
  );

  rtu_expansion #(
    .LANES   (LANES),
    .THREADS (THREADS)
  ) expansion (
    .clock          (core_clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .result_capture (result_capture),
    .result_select  (result_select),
    .lane_result    (lane_result),
    .head_thread    (pass_thread),
    .head_active    (pass_active),
    .head_served    (pass_served),
    .head_tag       (pass_tag),
    .head_dst       (pass_dst),
    .head_tri       (pass_tri),
    .pop            (pop),
    .res_valid      (result_valid),
    .res_mask       (res_mask),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .res_reg        (res_reg)
  );

  // ==========================================================================
  // Lane tiles
  // ==========================================================================

  // Lane c sits in the south row of column c and lane c + COLUMNS above it.
  // The ring runs west to east along the south row and back along the north.
  logic [LANES-1:0][2:0] lane_scan_out;
  logic [LANES-1:0]      lane_out_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int RING_POSITION = lane < COLUMNS ? lane : LANES - 1 - lane + COLUMNS;

    logic [2:0] tile_scan_in;

    if (lane < COLUMNS) begin : g_south
      assign tile_scan_in = scan_in[3*lane +: 3];
    end else begin : g_north
      assign tile_scan_in = lane_scan_out[lane-COLUMNS];
    end

    rtu_lane tile (
      .core_clk     (core_clk),
      .core_rst_n   (lane_reset_n[lane]),
      .ring_clk     (ring_clk),
      .ring_rst_n   (ring_rst_n),
      .lane_enable  (tile_enable[lane]),
      .in_valid     (lane_valid[lane]),
      .in_op        (lane_tri[lane]),
      .in_beat      (lane_beat[lane]),
      .in_active    (lane_active[lane]),
      .in_data      (lane_data[lane]),
      .out_valid    (lane_out_valid[lane]),
      .out_data     (lane_result[lane]),
      .ring_in      (ring_link[RING_POSITION]),
      .ring_out     (ring_link[RING_POSITION+1]),
      .ring_shift   (ring_shift),
      .ring_update  (ring_update),
      .ring_disable (ring_disable[lane]),
      .scan_en      (scan_en),
      .scan_in      (tile_scan_in),
      .scan_out     (lane_scan_out[lane])
    );
  end

  // ==========================================================================
  // Scan chains
  // ==========================================================================

  // The north tile ends each column's chains. Chains of absent columns and the
  // top's own chains are tied low here and stitched by the flow.
  for (genvar column = 0; column < 8; column++) begin : g_scan
    if (column < COLUMNS) begin : g_present
      assign scan_out[3*column +: 3] = lane_scan_out[column+COLUMNS];
    end else begin : g_absent
      assign scan_out[3*column +: 3] = 3'b000;
    end
  end

  assign scan_out[29:24] = 6'b000000;

  // ==========================================================================
  // Handshake outputs in scan shift
  // ==========================================================================

  // The register-file banks and the warp scheduler keep their own test modes
  // while the core's chains shift, so the write strobe and the ready outputs
  // are held low whenever scan_en is high.
  assign iss_ready  = issue_ready & ~scan_en;
  assign opd_ready  = operand_ready & ~scan_en;
  assign opd_replay = operand_replay & ~scan_en;
  assign res_valid  = result_valid & ~scan_en;

endmodule
