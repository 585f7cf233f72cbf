// ----------------------------------------------------------------------------
// rtu_issue_sequencer.sv : pass control, lane map and write-port schedule
// ----------------------------------------------------------------------------

module rtu_issue_sequencer
  import rtu_pkg::*;
#(
  parameter int LANES      = 16,
  parameter int THREADS    = 32,
  parameter int RANK_WIDTH  = $clog2(LANES + 1),
  parameter int COUNT_WIDTH = $clog2(THREADS + 1)
) (
  input  logic                             clock,
  input  logic                             reset_n,
  input  logic                             live,

  // operand port
  input  logic                             opd_valid,
  input  logic [THREADS-1:0]               opd_mask,
  output logic                             opd_ready,
  output logic                             opd_replay,

  // operand pin registers
  input  logic                             beat_valid,
  input  logic [THREADS-1:0]               beat_mask,
  input  logic                             beat_last,

  // issue queue
  input  logic                             head_valid,
  input  logic                             head_tri,
  input  logic [7:0]                       head_tag,
  input  logic [7:0]                       head_dst,
  input  logic                             upcoming_valid,
  input  logic                             upcoming_tri,
  input  logic                             following_valid,
  input  logic                             following_tri,
  input  logic                             arriving,
  output logic                             finish,

  // applied lane vector
  input  logic [RANK_WIDTH-1:0]            lane_count,
  input  logic [COUNT_WIDTH-1:0]           replay_bias,
  input  logic                             config_ready,
  input  logic                             vector_pending,
  output logic                             apply,

  // compaction
  output logic                             forward,
  output logic [4:0]                       forward_beat,
  output logic                             forward_tri,
  output logic                             map_load,
  output logic [THREADS-1:0]               map_pending,
  output logic [THREADS-1:0][COUNT_WIDTH-1:0] map_order,
  output logic [COUNT_WIDTH-1:0]           map_total,
  input  logic [THREADS-1:0]               pass_pending,
  input  logic [THREADS-1:0]               pass_served,

  // pass descriptors
  output logic                             push,
  output logic [7:0]                       push_tag,
  output logic [7:0]                       push_dst,
  output logic                             push_tri,

  // result schedule
  output logic                             result_capture,
  output logic                             result_select,

  // protocol errors
  output logic                             orphan_beat,
  output logic                             mask_change,
  output logic                             length_error
);

  // ==========================================================================
  // Schedule constants
  // ==========================================================================

  localparam int TRI_RESULTS    = 4;
  localparam int OPERAND_STAGES = 3;

  // Cycles from the first beat at the port to the result at the expansion
  // select stage, two cycles ahead of res_valid.
  localparam int BOX_SLOT = BOX_BEATS + OPERAND_STAGES + LANE_BOX_LATENCY;
  localparam int TRI_SLOT = TRI_BEATS + OPERAND_STAGES + LANE_TRI_LATENCY;
  localparam int TRI_END  = TRI_SLOT + TRI_RESULTS - 1;
  localparam int SLOTS    = (BOX_SLOT > TRI_END ? BOX_SLOT : TRI_END) + 2;

  // least idle cycles between passes
  localparam int TRI_BOX_IDLE = GAP_TRI_TO_BOX > TRI_IDLE ? GAP_TRI_TO_BOX : TRI_IDLE;
  localparam int TRI_LIMIT    = TRI_BOX_IDLE > GAP_TRI_TO_TRI ? TRI_BOX_IDLE : GAP_TRI_TO_TRI;
  localparam int IDLE_LIMIT   = TRI_LIMIT > GAP_BOX_TO_TRI ? TRI_LIMIT : GAP_BOX_TO_TRI;
  localparam int IDLE_WIDTH   = $clog2(IDLE_LIMIT + 2);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [5:0]             count;
  logic                   serving;
  logic                   query_tri;
  logic [THREADS-1:0]     query_mask;
  logic [7:0]             query_tag;
  logic [7:0]             query_dst;
  logic [THREADS-1:0]     pending;
  logic                   more;
  logic                   last_tri;
  logic [IDLE_WIDTH-1:0]  idle;
  logic [SLOTS-1:0]       slots;

  // ==========================================================================
  // Beat at the pin register
  // ==========================================================================

  logic                   pass_start;
  logic                   query_start;
  logic                   taken;
  logic                   current_tri;
  logic [5:0]             last_index;
  logic                   at_last;
  logic                   final_beat;

  assign pass_start   = beat_valid && count == 6'd0;
  assign query_start  = pass_start && !serving;
  assign orphan_beat  = query_start && !head_valid;
  assign taken        = beat_valid && !orphan_beat;
  assign current_tri  = query_start ? head_tri : query_tri;
  assign last_index   = current_tri ? 6'(TRI_BEATS - 1) : 6'(BOX_BEATS - 1);
  assign at_last      = count == last_index;
  assign final_beat   = taken && at_last;
  assign finish       = final_beat && pending == '0;
  assign mask_change  = taken && !query_start && beat_mask != query_mask;
  // A cycle with no beat inside a pass is a gap, which the stream does not
  // allow: it counts as a length error like a misplaced opd_last.
  logic pass_gap;

  assign pass_gap     = !beat_valid && count != 6'd0;
  assign length_error = (taken && beat_last != at_last) || pass_gap;

  // Ranks of the threads not yet served, for the map of a new pass. The
  // choice between the first beat's mask and the remaining threads comes
  // straight from the serving flop to keep the prefix count off the beat
  // decode.
  assign map_pending = serving ? pending : beat_mask;

  rtu_prefix_count #(
    .WIDTH (THREADS)
  ) thread_order (
    .bits   (map_pending),
    .prefix (map_order),
    .total  (map_total)
  );

  assign map_load     = pass_start && taken;
  assign forward      = taken;
  assign forward_beat = count[4:0];
  assign forward_tri  = current_tri;

  // ==========================================================================
  // Pass and query state
  // ==========================================================================

  logic [5:0]         count_next;
  logic               serving_next;
  logic               query_tri_next;
  logic [THREADS-1:0] pending_next;

  always_comb begin
    count_next     = count;
    serving_next   = serving;
    query_tri_next = query_tri;
    pending_next   = pending;

    if (taken) begin
      count_next = at_last ? 6'd0 : count + 6'd1;
    end

    if (map_load) begin
      serving_next   = 1'b1;
      query_tri_next = current_tri;
    end else if (finish) begin
      serving_next   = 1'b0;
    end

    // the map registers show the pass one cycle after its start
    if (push) begin
      pending_next   = pass_pending & ~pass_served;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      count     <= 6'd0;
      serving   <= 1'b0;
      query_tri <= 1'b0;
      pending   <= '0;
    end else begin
      count     <= count_next;
      serving   <= serving_next;
      query_tri <= query_tri_next;
      pending   <= pending_next;
    end
  end

  always_ff @(posedge clock) begin
    if (query_start && taken) begin
      query_mask <= beat_mask;
      query_tag  <= head_tag;
      query_dst  <= head_dst;
    end
  end

  // another pass after the next one
  logic [THREADS-1:0][COUNT_WIDTH-1:0] unused_pending_prefix;
  logic [COUNT_WIDTH-1:0]              pending_count;

  rtu_prefix_count #(
    .WIDTH (THREADS)
  ) pending_total (
    .bits   (pending),
    .prefix (unused_pending_prefix),
    .total  (pending_count)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      more <= 1'b0;
    end else begin
      more <= pending_count > COUNT_WIDTH'(lane_count);
    end
  end

  // ==========================================================================
  // Pass descriptor
  // ==========================================================================

  // Pushed one cycle after the map, when the compaction map registers hold
  // it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      push <= 1'b0;
    end else begin
      push <= map_load;
    end
  end

  assign push_tag = query_tag;
  assign push_dst = query_dst;
  assign push_tri = query_tri;

  // ==========================================================================
  // Write-port reservation
  // ==========================================================================

  // Bit j marks a result beat at the expansion select stage j cycles ahead.
  // A pass reserves its slots when its first beat reaches the pin register.
  logic [SLOTS-1:0] slots_mark;

  always_comb begin
    slots_mark = '0;
    if (map_load && current_tri) begin
      for (int i = 0; i < TRI_RESULTS; i++) begin
        slots_mark[TRI_SLOT-2+i] = 1'b1;
      end
    end else if (map_load) begin
      slots_mark[BOX_SLOT-2] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      slots <= '0;
    end else begin
      slots <= (slots >> 1) | slots_mark;
    end
  end

  assign result_select  = slots[0];
  assign result_capture = slots[1];

  // ==========================================================================
  // Gaps between passes
  // ==========================================================================

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      idle     <= IDLE_WIDTH'(IDLE_LIMIT);
      last_tri <= 1'b0;
    end else if (final_beat) begin
      idle     <= IDLE_WIDTH'(2);
      last_tri <= current_tri;
    end else if (idle != IDLE_WIDTH'(IDLE_LIMIT)) begin
      idle     <= idle + IDLE_WIDTH'(1);
    end
  end

  // A gap inside a pass moves its last beat off the lane's 20-cycle grid, so
  // the next triangle pass waits as one that missed the grid.
  logic grid_lost;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      grid_lost <= 1'b0;
    end else if (map_load) begin
      grid_lost <= 1'b0;
    end else if (pass_gap) begin
      grid_lost <= 1'b1;
    end
  end

  function automatic logic gap_met(input logic before_tri, input logic after_tri,
                                   input logic [IDLE_WIDTH-1:0] cycles, input logic off_grid);
    if (before_tri && after_tri) begin
      gap_met = (cycles == IDLE_WIDTH'(TRI_IDLE) && !off_grid) || cycles >= IDLE_WIDTH'(GAP_TRI_TO_TRI);
    end else if (before_tri) begin
      gap_met = cycles >= IDLE_WIDTH'(TRI_BOX_IDLE);
    end else if (after_tri) begin
      gap_met = cycles >= IDLE_WIDTH'(GAP_BOX_TO_TRI);
    end else begin
      gap_met = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Ready and replay
  // ==========================================================================

  // The beat offered now is seen at the pin register only in the next cycle,
  // so the decision for the next cycle takes opd_valid and, for the replay of
  // a query's first pass, the mask and the issue handshake straight from the
  // ports.
  logic                   accept;
  logic                   in_pass;
  logic [5:0]             next_last_index;
  logic                   one_left;
  logic                   closing;
  logic                   replay_follows;
  logic                   next_known;
  logic                   next_tri;
  logic                   before_tri;
  logic [IDLE_WIDTH-1:0]  idle_cycles;
  logic                   box_free;
  logic                   tri_free;
  logic                   start_ok;
  logic                   ready_next;
  logic                   replay_next;
  logic                   first_replay;

  assign accept          = opd_valid && opd_ready;
  assign in_pass         = count_next != 6'd0;
  assign next_last_index = query_tri_next ? 6'(TRI_BEATS - 1) : 6'(BOX_BEATS - 1);
  assign one_left        = in_pass && count_next == next_last_index;
  assign closing         = one_left && accept;
  assign replay_follows  = pending != '0;

  // next pass and the idle cycles before it
  always_comb begin
    if (closing) begin
      next_known  = replay_follows || following_valid;
      next_tri    = replay_follows ? query_tri_next : following_tri;
      before_tri  = query_tri_next;
      idle_cycles = '0;
    end else begin
      next_known  = serving_next || upcoming_valid;
      next_tri    = serving_next ? query_tri_next : upcoming_tri;
      before_tri  = final_beat ? current_tri : last_tri;
      idle_cycles = final_beat ? IDLE_WIDTH'(1) : idle;
    end
  end

  // Results leave in pass order: a start waits until its slots lie beyond
  // every reserved one.
  assign box_free = gap_met(before_tri, 1'b0, idle_cycles, grid_lost) && slots[SLOTS-1:BOX_SLOT+1] == '0;
  assign tri_free = gap_met(before_tri, 1'b1, idle_cycles, grid_lost) && slots[SLOTS-1:TRI_SLOT+1] == '0;

  always_comb begin
    if (!next_known) begin
      start_ok = box_free && tri_free;
    end else if (next_tri) begin
      start_ok = tri_free;
    end else begin
      start_ok = box_free;
    end
  end

  // A pending lane vector holds the next query back for a cycle so that it
  // can be applied.
  always_comb begin
    if (closing) begin
      ready_next = start_ok && !(vector_pending && !replay_follows);
    end else if (in_pass) begin
      ready_next = 1'b1;
    end else begin
      ready_next = accept || (start_ok && (serving_next || apply || !vector_pending));
    end
  end

  // More threads than lanes when the bias of 2^COUNT_WIDTH - 1 - lane_count
  // carries the mask's count past the top bit. A plain sum keeps this path
  // from the port short.
  logic [COUNT_WIDTH:0] mask_sum;

  always_comb begin
    mask_sum = (COUNT_WIDTH + 1)'(replay_bias);
    for (int t = 0; t < THREADS; t++) begin
      mask_sum = mask_sum + (COUNT_WIDTH + 1)'(opd_mask[t]);
    end
  end

  assign first_replay = mask_sum[COUNT_WIDTH];

  always_comb begin
    if (accept && !in_pass) begin
      replay_next = serving_next ? more : first_replay && (upcoming_valid || arriving);
    end else if (accept && one_left) begin
      replay_next = 1'b0;
    end else if (in_pass) begin
      replay_next = opd_replay;
    end else begin
      replay_next = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      opd_ready  <= 1'b0;
      opd_replay <= 1'b0;
    end else begin
      opd_ready  <= live && config_ready && ready_next;
      opd_replay <= replay_next;
    end
  end

  // A new lane vector is applied between queries in a cycle with opd_ready
  // low, so that no first beat can meet it.
  assign apply = vector_pending && !serving_next && !in_pass && !opd_ready;

endmodule
