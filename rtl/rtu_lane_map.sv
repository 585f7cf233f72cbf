// ----------------------------------------------------------------------------
// rtu_lane_map.sv : thread-to-lane selects of one pass
// ----------------------------------------------------------------------------

module rtu_lane_map #(
  parameter int LANES       = 16,
  parameter int THREADS     = 32,
  parameter int RANK_WIDTH  = $clog2(LANES + 1),
  parameter int COUNT_WIDTH = $clog2(THREADS + 1)
) (
  input  logic [THREADS-1:0]                  pending,
  input  logic [THREADS-1:0][COUNT_WIDTH-1:0] order,
  input  logic [LANES-1:0]                    lane_enable,
  input  logic [LANES-1:0][RANK_WIDTH-1:0]    lane_rank,
  input  logic [RANK_WIDTH-1:0]               lane_count,
  input  logic [COUNT_WIDTH-1:0]              pending_count,
  output logic [LANES-1:0][THREADS-1:0]       select,
  output logic [LANES-1:0]                    used,
  output logic [THREADS-1:0]                  served
);

  // The k-th pending thread goes to the k-th enabled lane, so a lane is used
  // when its rank is below the count of pending threads.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int t = 0; t < THREADS; t++) begin
        select[lane][t] = lane_enable[lane] && pending[t] && order[t] == COUNT_WIDTH'(lane_rank[lane]);
      end
      used[lane] = lane_enable[lane] && COUNT_WIDTH'(lane_rank[lane]) < pending_count;
    end

    for (int t = 0; t < THREADS; t++) begin
      served[t] = pending[t] && order[t] < COUNT_WIDTH'(lane_count);
    end
  end

endmodule
