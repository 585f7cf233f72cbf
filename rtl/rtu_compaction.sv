// ----------------------------------------------------------------------------
// rtu_compaction.sv : thread words onto the lane buses
// ----------------------------------------------------------------------------

module rtu_compaction #(
  parameter int LANES       = 16,
  parameter int THREADS     = 32,
  parameter int RANK_WIDTH  = $clog2(LANES + 1),
  parameter int COUNT_WIDTH = $clog2(THREADS + 1)
) (
  input  logic                            clock,
  input  logic                            reset_n,
  input  logic                            scan_en,

  // beat from the pin register
  input  logic                            forward,
  input  logic [4:0]                      forward_beat,
  input  logic                            forward_tri,
  input  logic [32*THREADS-1:0]           beat_data,

  // map of a new pass
  input  logic                            map_load,
  input  logic [THREADS-1:0]              map_pending,
  input  logic [THREADS-1:0][COUNT_WIDTH-1:0] map_order,
  input  logic [COUNT_WIDTH-1:0]          map_total,
  input  logic [LANES-1:0][RANK_WIDTH-1:0] map_rank,
  input  logic [RANK_WIDTH-1:0]           map_count,
  input  logic [LANES-1:0]                map_member,
  output logic [LANES-1:0][THREADS-1:0]   select,
  output logic [THREADS-1:0]              pass_pending,
  output logic [THREADS-1:0]              pass_served,

  // applied lane vector
  input  logic [LANES-1:0]                lane_enable,

  // lane buses
  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0]                lane_tri,
  output logic [LANES-1:0][4:0]           lane_beat,
  output logic [LANES-1:0]                lane_active,
  output logic [LANES-1:0][31:0]          lane_data,
  output logic [LANES-1:0]                tile_enable
);

  localparam int COLUMNS = LANES / 2;
  localparam int WORDS   = (THREADS + COLUMNS - 1) / COLUMNS;

  // ==========================================================================
  // Stage 1: beat state for all columns
  // ==========================================================================

  logic                  column_valid;
  logic [LANES-1:0]      column_enable;
  logic [4:0]            column_beat;
  logic                  column_tri;

  // The enable vector travels with the beats, so that a tile sees its
  // enable change only after the last beat of the query before.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      column_valid  <= 1'b0;
      column_enable <= '1;
    end else begin
      column_valid  <= forward;
      column_enable <= lane_enable;
    end
  end

  always_ff @(posedge clock) begin
    column_beat <= forward_beat;
    column_tri  <= forward_tri;
  end

  // ==========================================================================
  // Pass map of the control
  // ==========================================================================

  // These registers serve the pass descriptor and the lane use. Each column
  // loads its own copy for the selects of its threads.
  logic [LANES-1:0]                    member;
  logic [THREADS-1:0][COUNT_WIDTH-1:0] order;
  logic [LANES-1:0][RANK_WIDTH-1:0]    rank;
  logic [RANK_WIDTH-1:0]               count;
  logic [COUNT_WIDTH-1:0]              total;
  logic [LANES-1:0]                    used;
  logic                                map_clock;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      member       <= '0;
      pass_pending <= '0;
    end else if (map_load) begin
      member       <= map_member;
      pass_pending <= map_pending;
    end
  end

  rtu_clock_gate map_gate (
    .clock       (clock),
    .enable      (map_load),
    .test_enable (scan_en),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock) begin
    order <= map_order;
    rank  <= map_rank;
    count <= map_count;
    total <= map_total;
  end

  rtu_lane_map #(
    .LANES   (LANES),
    .THREADS (THREADS)
  ) lane_map (
    .pending       (pass_pending),
    .order         (order),
    .lane_enable   (member),
    .lane_rank     (rank),
    .lane_count    (count),
    .pending_count (total),
    .select        (select),
    .used          (used),
    .served        (pass_served)
  );

  // ==========================================================================
  // Columns
  // ==========================================================================

  // Column c holds threads c, c + 8, c + 16 and c + 24, and lanes c and c + 8.
  // The partial words run east and west along the strip into the lane
  // registers of each lane's column.
  logic [COLUMNS:0][LANES-1:0][31:0] eastward;
  logic [COLUMNS:0][LANES-1:0][31:0] westward;

  assign eastward[0]       = '0;
  assign westward[COLUMNS] = '0;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [WORDS-1:0][31:0]            words;
    logic [WORDS-1:0]                  pending_part;
    logic [WORDS-1:0][COUNT_WIDTH-1:0] order_part;

    // With 12 or 14 lanes the last word of some columns has no thread.
    for (genvar k = 0; k < WORDS; k++) begin : g_word
      if (c + k * COLUMNS < THREADS) begin : g_thread
        assign words[k]        = beat_data[32*(c+k*COLUMNS) +: 32];
        assign pending_part[k] = map_pending[c+k*COLUMNS];
        assign order_part[k]   = map_order[c+k*COLUMNS];
      end else begin : g_none
        assign words[k]        = '0;
        assign pending_part[k] = 1'b0;
        assign order_part[k]   = '0;
      end
    end

    logic [1:0]       valid_part;
    logic [1:0]       tri_part;
    logic [1:0][4:0]  beat_part;
    logic [1:0]       active_part;
    logic [1:0][31:0] data_part;
    logic [1:0]       enable_part;

    rtu_compaction_column #(
      .LANES   (LANES),
      .THREADS (THREADS),
      .COLUMN  (c),
      .WORDS   (WORDS)
    ) column (
      .clock         (clock),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .forward       (forward),
      .beat_words    (words),
      .map_load      (map_load),
      .map_pending   (pending_part),
      .map_order     (order_part),
      .map_rank      (map_rank),
      .map_member    (map_member),
      .column_valid  (column_valid),
      .column_beat   (column_beat),
      .column_tri    (column_tri),
      .column_enable (column_enable),
      .used          (used),
      .east_in       (eastward[c]),
      .west_in       (westward[c+1]),
      .east_out      (eastward[c+1]),
      .west_out      (westward[c]),
      .lane_valid    (valid_part),
      .lane_tri      (tri_part),
      .lane_beat     (beat_part),
      .lane_active   (active_part),
      .lane_data     (data_part),
      .tile_enable   (enable_part)
    );

    for (genvar row = 0; row < 2; row++) begin : g_row
      assign lane_valid[c+row*COLUMNS]  = valid_part[row];
      assign lane_tri[c+row*COLUMNS]    = tri_part[row];
      assign lane_beat[c+row*COLUMNS]   = beat_part[row];
      assign lane_active[c+row*COLUMNS] = active_part[row];
      assign lane_data[c+row*COLUMNS]   = data_part[row];
      assign tile_enable[c+row*COLUMNS] = enable_part[row];
    end
  end

endmodule
