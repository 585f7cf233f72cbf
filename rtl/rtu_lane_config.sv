// ----------------------------------------------------------------------------
// rtu_lane_config.sv : lane disable capture and applied enable vector
// ----------------------------------------------------------------------------

module rtu_lane_config #(
  parameter int LANES       = 16,
  parameter int THREADS     = 32,
  parameter int RANK_WIDTH  = $clog2(LANES + 1),
  parameter int COUNT_WIDTH = $clog2(THREADS + 1)
) (
  input  logic                             clock,
  input  logic                             reset_n,

  // ring side
  input  logic                             update,
  input  logic [LANES-1:0]                 ring_disable,

  // sequencer
  input  logic                             apply,
  output logic [LANES-1:0]                 lane_enable,
  output logic [LANES-1:0][RANK_WIDTH-1:0] lane_rank,
  output logic [RANK_WIDTH-1:0]            lane_count,
  output logic [COUNT_WIDTH-1:0]           replay_bias,
  output logic                             vector_pending,
  output logic                             config_ready,

  // refused vector
  output logic                             no_lane
);

  // ==========================================================================
  // Capture
  // ==========================================================================

  // The disable bits are ring-domain levels that hold still from the update
  // command until well after its toggle has passed the synchronizer, so on
  // the toggle change the whole word is sampled directly. The ring may update
  // at any time around a core reset, so the capture that follows the reset
  // takes the word through a two-flop synchronizer of its own, which runs
  // through the reset, and accepts it once two successive samples agree. The
  // bits of one ring edge reach the first stage within less than a core
  // period, so at most one sample mixes two words, and two equal samples are
  // a word that the ring wrote. Ranks and counts are formed in the next
  // cycle, off the crossing.
  logic                             capture_pending;
  logic                             captured_fresh;
  logic [LANES-1:0]                 captured;
  logic [LANES-1:0][RANK_WIDTH-1:0] captured_rank;
  logic [RANK_WIDTH-1:0]            captured_count;
  logic                             accepted;
  logic [LANES-1:0]                 disable_synced;
  logic                             settled;

  rtu_sync #(
    .WIDTH (LANES)
  ) disable_sync (
    .clock    (clock),
    .reset_n  (1'b1),
    .data_in  (ring_disable),
    .data_out (disable_synced)
  );

  // the synchronized word equals the sample taken in the cycle before
  assign settled = captured == ~disable_synced;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      captured_fresh <= 1'b0;
    end else begin
      captured_fresh <= update || (capture_pending && settled);
    end
  end

  always_ff @(posedge clock) begin
    if (update) begin
      captured <= ~ring_disable;
    end else if (capture_pending) begin
      captured <= ~disable_synced;
    end
  end

  assign no_lane  = captured_fresh && captured == '0;
  assign accepted = captured_fresh && captured != '0;

  rtu_prefix_count #(
    .WIDTH (LANES)
  ) lane_order (
    .bits   (captured),
    .prefix (captured_rank),
    .total  (captured_count)
  );

  // one capture after every core reset, by the synchronized word or by an
  // update that comes first
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_pending <= 1'b1;
    end else if (update || settled) begin
      capture_pending <= 1'b0;
    end
  end

  // ready once the capture after the reset has been taken
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      config_ready <= 1'b0;
    end else if (captured_fresh) begin
      config_ready <= 1'b1;
    end
  end

  logic [LANES-1:0]                 next_enable;
  logic [LANES-1:0][RANK_WIDTH-1:0] next_rank;
  logic [RANK_WIDTH-1:0]            next_count;
  logic [COUNT_WIDTH-1:0]           next_bias;

  // A word equal to the applied vector changes nothing and costs no cycle.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      vector_pending <= 1'b0;
    end else if (accepted) begin
      vector_pending <= captured != lane_enable;
    end else if (apply) begin
      vector_pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (accepted) begin
      next_enable <= captured;
      next_rank   <= captured_rank;
      next_count  <= captured_count;
      next_bias   <= COUNT_WIDTH'((1 << COUNT_WIDTH) - 1) - COUNT_WIDTH'(captured_count);
    end
  end

  // ==========================================================================
  // Applied vector
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      lane_enable <= '1;
      lane_count  <= RANK_WIDTH'(LANES);
      replay_bias <= COUNT_WIDTH'((1 << COUNT_WIDTH) - 1 - LANES);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_rank[lane] <= RANK_WIDTH'(lane);
      end
    end else if (apply) begin
      lane_enable <= next_enable;
      lane_rank   <= next_rank;
      lane_count  <= next_count;
      replay_bias <= next_bias;
    end
  end

endmodule
