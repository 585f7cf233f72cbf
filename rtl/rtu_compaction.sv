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

  // ==========================================================================
  // Stage 1: thread words held while the map is formed
  // ==========================================================================

  logic                  column_valid;
  logic [LANES-1:0]      column_enable;
  logic [4:0]            column_beat;
  logic                  column_tri;
  logic [32*THREADS-1:0] column_data;
  logic                  column_clock;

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

  rtu_clock_gate column_gate (
    .clock       (clock),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clock (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_data <= beat_data;
  end

  // ==========================================================================
  // Pass map
  // ==========================================================================

  // The map registers hold the pass's pending threads and their ranks. The
  // selects are decoded from them in the cycle that beat 0 reaches stage 2.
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
  // Stage 2: one-hot AND-OR per lane, registers drive the lane buses
  // ==========================================================================

  logic [31:0][THREADS-1:0]      bit_column;
  logic [LANES-1:0][31:0]        picked;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      for (int t = 0; t < THREADS; t++) begin
        bit_column[b][t] = column_data[32*t+b];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 32; b++) begin
        picked[lane][b] = |(select[lane] & bit_column[b]);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_valid  <= '0;
      lane_active <= '0;
      tile_enable <= '1;
    end else begin
      lane_valid  <= {LANES{column_valid}} & member;
      lane_active <= {LANES{column_valid}} & used;
      tile_enable <= column_enable;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clock;

    always_ff @(posedge clock) begin
      lane_beat[lane] <= column_beat;
      lane_tri[lane]  <= column_tri;
    end

    // Gated by the lane's membership in the pass rather than its use, which
    // keeps the select decode off the clock gate enable.
    rtu_clock_gate data_gate (
      .clock       (clock),
      .enable      (column_valid && member[lane]),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    logic [31:0] word;

    always_ff @(posedge lane_clock) begin
      word <= picked[lane];
    end

    assign lane_data[lane] = word;
  end

endmodule
