// ----------------------------------------------------------------------------
// rtu_compaction_column.sv : one column's part of the compaction
// ----------------------------------------------------------------------------

module rtu_compaction_column #(
  parameter int LANES       = 16,
  parameter int THREADS     = 32,
  parameter int COLUMN      = 0,
  parameter int WORDS       = (2 * THREADS + LANES - 1) / LANES,
  parameter int RANK_WIDTH  = $clog2(LANES + 1),
  parameter int COUNT_WIDTH = $clog2(THREADS + 1)
) (
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic                              scan_en,

  // words of threads COLUMN + k * COLUMNS
  input  logic                              forward,
  input  logic [WORDS-1:0][31:0]            beat_words,

  // pass map
  input  logic                              map_load,
  input  logic [WORDS-1:0]                  map_pending,
  input  logic [WORDS-1:0][COUNT_WIDTH-1:0] map_order,
  input  logic [LANES-1:0][RANK_WIDTH-1:0]  map_rank,
  input  logic [LANES-1:0]                  map_member,

  // stage 1 state shared by all columns
  input  logic                              column_valid,
  input  logic [4:0]                        column_beat,
  input  logic                              column_tri,
  input  logic [LANES-1:0]                  column_enable,
  input  logic [LANES-1:0]                  used,

  // reduction along the strip
  input  logic [LANES-1:0][31:0]            east_in,
  input  logic [LANES-1:0][31:0]            west_in,
  output logic [LANES-1:0][31:0]            east_out,
  output logic [LANES-1:0][31:0]            west_out,

  // lane buses of lanes COLUMN and COLUMN + COLUMNS
  output logic [1:0]                        lane_valid,
  output logic [1:0]                        lane_tri,
  output logic [1:0][4:0]                   lane_beat,
  output logic [1:0]                        lane_active,
  output logic [1:0][31:0]                  lane_data,
  output logic [1:0]                        tile_enable
);

  localparam int COLUMNS = LANES / 2;

  // ==========================================================================
  // Stage 1: this column's thread words
  // ==========================================================================

  logic                   data_clock;
  logic [WORDS-1:0][31:0] data;

  rtu_clock_gate data_gate (
    .clock       (clock),
    .enable      (forward),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data <= beat_words;
  end

  // ==========================================================================
  // Column copy of the pass map
  // ==========================================================================

  // The selects of this column's threads are decoded from the map as it is
  // loaded, so that stage 2 starts from registers and only the partial words
  // travel along the strip.
  logic [LANES-1:0][WORDS-1:0] select;
  logic [LANES-1:0]            member;
  logic                        map_clock;

  // The gate opens in reset too, which clears the copy.
  rtu_clock_gate map_gate (
    .clock       (clock),
    .enable      (map_load | !reset_n),
    .test_enable (scan_en),
    .gated_clock (map_clock)
  );

  always_ff @(posedge map_clock) begin
    if (!reset_n) begin
      select <= '0;
      member <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < WORDS; k++) begin
          select[lane][k] <= map_member[lane] && map_pending[k]
                             && map_order[k] == COUNT_WIDTH'(map_rank[lane]);
        end
      end
      member <= map_member;
    end
  end

  // ==========================================================================
  // Stage 2: partial select and reduction
  // ==========================================================================

  logic [LANES-1:0][31:0] partial;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      partial[lane] = '0;
      for (int k = 0; k < WORDS; k++) begin
        partial[lane] = partial[lane] | ({32{select[lane][k]}} & data[k]);
      end
    end
  end

  // Lane L lives in column L mod COLUMNS. Partials of lanes to the east are
  // passed east, those of lanes to the west are passed west.
  logic [1:0][31:0] gathered;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      east_out[lane] = lane % COLUMNS > COLUMN ? east_in[lane] | partial[lane] : '0;
      west_out[lane] = lane % COLUMNS < COLUMN ? west_in[lane] | partial[lane] : '0;
    end
    for (int row = 0; row < 2; row++) begin
      gathered[row] = east_in[COLUMN + row * COLUMNS] | west_in[COLUMN + row * COLUMNS]
                    | partial[COLUMN + row * COLUMNS];
    end
  end

  // ==========================================================================
  // Lane bus registers
  // ==========================================================================

  for (genvar row = 0; row < 2; row++) begin : g_row
    localparam int LANE = COLUMN + row * COLUMNS;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        lane_valid[row]  <= 1'b0;
        lane_active[row] <= 1'b0;
        tile_enable[row] <= 1'b1;
      end else begin
        lane_valid[row]  <= column_valid && member[LANE];
        lane_active[row] <= column_valid && used[LANE];
        tile_enable[row] <= column_enable[LANE];
      end
    end

    always_ff @(posedge clock) begin
      lane_beat[row] <= column_beat;
      lane_tri[row]  <= column_tri;
    end

    logic lane_clock;
    logic [31:0] word;

    rtu_clock_gate word_gate (
      .clock       (clock),
      .enable      (column_valid && member[LANE]),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      word <= gathered[row];
    end

    assign lane_data[row] = word;
  end

endmodule
