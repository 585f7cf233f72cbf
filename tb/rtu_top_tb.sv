// ----------------------------------------------------------------------------
// rtu_top_tb.sv : self-checking testbench of the ray-query unit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rtu_top_tb;

  import rtu_pkg::*;

  // ==========================================================================
  // Limits of the bench
  // ==========================================================================

  localparam int MAX_QUERIES    = 512;
  localparam int MAX_ENTRIES    = 2048;
  localparam int POOL_WORDS     = 16384;
  localparam int MAX_RING       = 64;
  localparam int MAX_ERRORS     = 10;
  localparam int BOX_LIMIT      = 19;
  localparam int RESULT_WINDOW  = 4;
  localparam int STALL_LIMIT    = 3000;
  localparam real RING_PERIOD   = 10.0;

  localparam int BOX_RANDOM     = 0;
  localparam int BOX_CORNER     = 1;
  localparam int TRI_RANDOM     = 2;
  localparam int TRI_CORNER     = 3;
  localparam int BOX_EDGE       = 4;
  localparam int TRI_EDGE       = 5;
  localparam int BOX_SLAB       = 6;

  // An unchecked query is closed this many cycles after its last beat.
  localparam int UNCHECKED_WINDOW = LANE_TRI_LATENCY + 40;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  real core_period = 1.0666;

  logic          core_clk    = 1'b0;
  logic          core_rst_n  = 1'b0;
  logic          iss_valid   = 1'b0;
  logic          iss_ready;
  logic          iss_op      = 1'b0;
  logic [7:0]    iss_tag     = '0;
  logic [7:0]    iss_dst     = '0;
  logic          opd_valid   = 1'b0;
  logic          opd_ready;
  logic [1023:0] opd_data    = '0;
  logic [31:0]   opd_mask    = '0;
  logic          opd_last    = 1'b0;
  logic          opd_replay;
  logic          res_valid;
  logic [31:0]   res_mask;
  logic [1023:0] res_data;
  logic [7:0]    res_tag;
  logic [7:0]    res_reg;
  logic          ring_clk    = 1'b0;
  logic          ring_rst_n  = 1'b0;
  logic          ring_in     = 1'b0;
  logic          ring_out;
  logic          ring_shift  = 1'b0;
  logic          ring_update = 1'b0;
  logic          scan_en     = 1'b0;
  logic [29:0]   scan_in     = '0;
  logic [29:0]   scan_out;

  rtu_top dut (.*);

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0666;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core grid so that the two stay unrelated.
  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name = "workload";
  int          seed      = 1;
  int          errors    = 0;
  longint      cycle     = 0;
  bit          checking  = 1'b0;
  bit          stop_at_limit = 1'b1;
  int unsigned random_state = 32'h1234_5678;

  always @(posedge core_clk) cycle <= cycle + 1;

  // A run that clears stop_at_limit goes on to its end past MAX_ERRORS, so
  // that its per-cycle checks cover every cycle, and shows only the first.
  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    if (errors == MAX_ERRORS && stop_at_limit) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
    if (errors == MAX_ERRORS && !stop_at_limit)
      $display("BENCH FAIL %0d errors, later ones are counted and not shown", errors);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic int popcount(input logic [31:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++)
      count += value[bit_index];
    return count;
  endfunction

  // ==========================================================================
  // Operand and result pools
  // ==========================================================================

  logic [31:0] pool_words     [POOL_WORDS];
  logic [31:0] entry_operand  [MAX_ENTRIES][32];
  logic [31:0] entry_result   [MAX_ENTRIES][4];
  bit          entry_op       [MAX_ENTRIES];
  bit          entry_invalid  [MAX_ENTRIES];
  bit          entry_overflow [MAX_ENTRIES];
  int          entry_kind     [MAX_ENTRIES];
  int          entry_count = 0;
  int          pool_first [7];
  int          pool_size  [7];

  task automatic load_pool(input int pool, input string path, input bit op);
    int index;
    int registers;
    int results;
    for (int word = 0; word < POOL_WORDS; word++)
      pool_words[word] = '0;
    $readmemh(path, pool_words);
    index = 0;
    pool_first[pool] = entry_count;
    while (index < POOL_WORDS && pool_words[index][31] === 1'b1 && entry_count < MAX_ENTRIES) begin
      registers = pool_words[index][24] ? 17 : 32;
      results   = pool_words[index][24] ? 4 : 1;
      entry_op[entry_count]       = pool_words[index][24];
      entry_invalid[entry_count]  = pool_words[index][16];
      entry_overflow[entry_count] = pool_words[index][17];
      entry_kind[entry_count]     = int'(pool_words[index][7:0]);
      for (int register_index = 0; register_index < 32; register_index++)
        entry_operand[entry_count][register_index] =
          register_index < registers ? pool_words[index + 1 + register_index] : 32'h0;
      for (int result_index = 0; result_index < 4; result_index++)
        entry_result[entry_count][result_index] =
          result_index < results ? pool_words[index + 1 + registers + result_index] : 32'h0;
      if (entry_op[entry_count] != op)
        fail($sformatf("%s holds a record of the wrong query type", path));
      index += 1 + registers + results;
      entry_count++;
    end
    pool_size[pool] = entry_count - pool_first[pool];
    if (index < POOL_WORDS && pool_words[index][31] === 1'b1)
      fail($sformatf("entry table full while reading %s", path));
    if (pool_size[pool] == 0)
      fail($sformatf("no records read from %s", path));
  endtask

  function automatic int pick(input int pool);
    return pool_first[pool] + below(pool_size[pool]);
  endfunction

  // Returns an entry of the pool with exactly the given flags.
  function automatic int pick_flagged(input int pool, input bit invalid, input bit overflow);
    int start = below(pool_size[pool]);
    for (int step = 0; step < pool_size[pool]; step++) begin
      int entry = pool_first[pool] + (start + step) % pool_size[pool];
      if (entry_invalid[entry] == invalid && entry_overflow[entry] == overflow)
        return entry;
    end
    return -1;
  endfunction

  // Returns an entry of the pool whose result is not all zeros, so that a
  // lane that lost its operands shows.
  function automatic int pick_hit(input int pool);
    int start = below(pool_size[pool]);
    for (int step = 0; step < pool_size[pool]; step++) begin
      int entry = pool_first[pool] + (start + step) % pool_size[pool];
      if ((entry_result[entry][0] | entry_result[entry][1] | entry_result[entry][2] | entry_result[entry][3]) != 0)
        return entry;
    end
    return pool_first[pool];
  endfunction

  // ==========================================================================
  // Queries
  // ==========================================================================

  int          query_count = 0;
  int          queries_before = 0;
  bit          query_op          [MAX_QUERIES];
  logic [7:0]  query_tag         [MAX_QUERIES];
  logic [7:0]  query_dst         [MAX_QUERIES];
  logic [31:0] query_mask        [MAX_QUERIES];
  int          query_entry       [MAX_QUERIES][32];
  int          query_issue_gap   [MAX_QUERIES];
  int          query_stream_gap  [MAX_QUERIES];
  int          query_mask_beat   [MAX_QUERIES];
  logic [31:0] query_other_mask  [MAX_QUERIES];
  int          query_last_beat   [MAX_QUERIES];
  int          query_hole_beat   [MAX_QUERIES];
  int          query_hole_cycles [MAX_QUERIES];
  bit          query_unchecked   [MAX_QUERIES];
  longint      query_issue_cycle [MAX_QUERIES];
  longint      query_release     [MAX_QUERIES];

  // progress of each query
  bit          query_issued      [MAX_QUERIES];
  bit          query_started     [MAX_QUERIES];
  bit          query_streamed    [MAX_QUERIES];
  bit          query_done        [MAX_QUERIES];
  bit          query_dropped     [MAX_QUERIES];
  int          query_passes      [MAX_QUERIES];
  int          query_received    [MAX_QUERIES];
  logic [31:0] pass_served       [MAX_QUERIES][32];
  bit          pass_ended        [MAX_QUERIES][32];
  longint      pass_end_cycle    [MAX_QUERIES][32];

  int          tag_owner [256];

  function automatic int registers_of(input bit op);
    return op ? 17 : 32;
  endfunction

  function automatic int results_of(input bit op);
    return op ? 4 : 1;
  endfunction

  function automatic int add_query(input bit op, input logic [31:0] mask, input int pool,
                                   input int issue_gap = 0, input int stream_gap = 0);
    int id = query_count;
    if (id >= MAX_QUERIES) begin
      $display("BENCH FAIL query table full");
      $finish;
    end
    query_count++;
    query_op[id]         = op;
    query_tag[id]        = 8'(id * 7 + seed);
    query_dst[id]        = 8'(next_random());
    query_mask[id]       = mask;
    query_issue_gap[id]  = issue_gap;
    query_stream_gap[id] = stream_gap;
    query_mask_beat[id]  = -1;
    query_other_mask[id] = mask;
    query_last_beat[id]  = -1;
    query_hole_beat[id]   = -1;
    query_hole_cycles[id] = 0;
    query_unchecked[id]   = 1'b0;
    query_issue_cycle[id] = -1;
    query_release[id]     = -1;
    for (int thread = 0; thread < 32; thread++)
      query_entry[id][thread] = pick(pool);
    return id;
  endfunction

  // ==========================================================================
  // Lanes, ring image and sticky flags as the bench expects them
  // ==========================================================================

  int          lanes = 16;
  int          ring_length = 52;
  logic [15:0] applied_vector = 16'hFFFF;
  logic [15:0] held_disable = 16'h0;
  bit          hold_starts = 1'b0;
  bit          expect_orphan = 1'b0;
  bit          expect_mask_change = 1'b0;
  bit          expect_length_error = 1'b0;
  bit          expect_no_lane = 1'b0;
  bit          strict_flags = 1'b0;
  bit          lane_invalid   [16];
  bit          lane_overflow  [16];
  bit          lane_uncertain [16];
  bit          lane_unspecified [16];

  function automatic logic [15:0] all_lanes();
    return 16'((32'h1 << lanes) - 1);
  endfunction

  function automatic int lane_position(input int lane);
    int serpentine = lane < lanes / 2 ? lane : lanes / 2 + (lanes - 1 - lane);
    return 4 + 3 * serpentine;
  endfunction

  task automatic clear_lane_flags();
    for (int lane = 0; lane < 16; lane++) begin
      lane_invalid[lane]   = 1'b0;
      lane_overflow[lane]  = 1'b0;
      lane_uncertain[lane] = 1'b0;
      lane_unspecified[lane] = 1'b0;
    end
  endtask

  // Splits the query into passes with the applied vector and books the lane
  // flags. A lane left idle in a pass may raise flags from whatever it holds,
  // so a zero is not checked on it afterwards.
  task automatic plan_passes(input int id);
    int enabled [16];
    int enabled_count = 0;
    int threads [32];
    int thread_count = 0;
    for (int lane = 0; lane < lanes; lane++)
      if (applied_vector[lane])
        enabled[enabled_count++] = lane;
    for (int thread = 0; thread < 32; thread++)
      if (query_mask[id][thread])
        threads[thread_count++] = thread;
    query_passes[id] = thread_count == 0 ? 1 : (thread_count + enabled_count - 1) / enabled_count;
    for (int pass = 0; pass < query_passes[id]; pass++) begin
      logic [15:0] used = '0;
      pass_served[id][pass] = '0;
      pass_ended[id][pass] = 1'b0;
      for (int slot = 0; slot < enabled_count; slot++) begin
        int index = pass * enabled_count + slot;
        if (index < thread_count) begin
          int entry = query_entry[id][threads[index]];
          pass_served[id][pass][threads[index]] = 1'b1;
          used[enabled[slot]] = 1'b1;
          // A pass with a gap may raise either flag.
          if (query_unchecked[id] && pass == 0)
            lane_unspecified[enabled[slot]] = 1'b1;
          else begin
            lane_invalid[enabled[slot]]  |= entry_invalid[entry];
            lane_overflow[enabled[slot]] |= entry_overflow[entry];
          end
        end
      end
      for (int lane = 0; lane < lanes; lane++)
        if (!used[lane])
          lane_uncertain[lane] = 1'b1;
    end
  endtask

  // ==========================================================================
  // Scheduler: issue and operand streams
  // ==========================================================================

  bit     scheduler_on   = 1'b0;
  bit     check_gaps     = 1'b1;
  bit     exact_late     = 1'b0;
  bit     check_ready_trace = 1'b0;
  int     hole_left      = 0;
  int     unchecked_open = 0;
  int     issue_next     = 0;
  int     issue_wait     = -1;
  int     held           = 0;
  int     stream_next    = 0;
  int     stream_wait    = -1;
  int     stream_query   = -1;
  int     stream_pass    = 0;
  int     stream_beat    = 0;
  longint beat0_offered  = -1;
  bit     gap_known      = 1'b0;
  bit     pass_gapped    = 1'b0;
  bit     previous_gapped   = 1'b0;
  bit     vector_change  = 1'b0;
  bit     previous_op    = 1'b0;
  longint previous_end   = 0;
  longint replay_skip    = -1;
  longint last_progress  = 0;

  // reset bookkeeping
  bit     core_in_reset  = 1'b0;
  longint reset_fall     = -100;
  bit     reset_dropped  = 1'b1;

  // measurement
  longint box_first_beat = -1;
  longint box_last_beat  = -1;
  longint box_threads    = 0;
  longint box_passes     = 0;
  longint tri_first_beat = -1;
  longint tri_last_beat  = -1;
  longint tri_queries    = 0;
  longint tri_passes     = 0;
  bit     measure_box    = 1'b0;
  real    window_start   = 0.0;
  real    window_end     = 0.0;
  bit     measure_tri    = 1'b0;
  int     box_latency_max = 0;
  int     box_latency_min = 1000;
  int     result_beats   = 0;
  int     ready_drops       = 0;
  longint ready_drop_first  = -1;
  longint ready_drop_last   = -1;

  // orphan beat request from the error test
  bit     orphan_request = 1'b0;

  function automatic logic [1023:0] beat_data(input int id, input int beat);
    logic [1023:0] data;
    for (int thread = 0; thread < 32; thread++)
      data[32 * thread +: 32] = query_mask[id][thread] ?
        entry_operand[query_entry[id][thread]][beat] : next_random();
    return data;
  endfunction

  function automatic logic [1023:0] expected_data(input int id, input int pass, input int index);
    logic [1023:0] data = '0;
    for (int thread = 0; thread < 32; thread++)
      if (pass_served[id][pass][thread])
        data[32 * thread +: 32] = entry_result[query_entry[id][thread]][index];
    return data;
  endfunction

  // Checks the gap between two passes against the pass rules.
  task automatic check_pass_gap(input int id, input longint start);
    bit op = query_op[id];
    longint idle;
    longint earliest;
    if (!check_gaps || !gap_known)
      return;
    idle = start - previous_end - 1;
    earliest = beat0_offered > previous_end + 1 ? beat0_offered : previous_end + 1;
    if (previous_op == 1'b0 && op == 1'b0 && start != earliest)
      fail($sformatf("box pass started %0d cycles after it was offered, following a box pass",
                     start - earliest));
    // A triangle offered in time keeps the 20-cycle grid; one offered later
    // must leave the grid by GAP_TRI_TO_TRI.
    if (previous_op == 1'b1 && op == 1'b1 && previous_gapped) begin
      longint allowed = previous_end + 1 + GAP_TRI_TO_TRI;
      longint want = beat0_offered > allowed ? beat0_offered : allowed;
      if (idle < GAP_TRI_TO_TRI)
        fail($sformatf("triangle pass started %0d idle cycles after a pass with a gap, below %0d", idle,
                       GAP_TRI_TO_TRI));
      // Ready is 1 once the gap has passed, unless beat 0 came with its own
      // issue, when the top may wait for the larger gap.
      else if (start != want && query_issue_cycle[id] < beat0_offered)
        fail($sformatf("triangle pass offered at idle cycle %0d after a pass with a gap started at idle cycle %0d, expected %0d",
                       beat0_offered - previous_end - 1, idle, want - previous_end - 1));
    end else if (previous_op == 1'b1 && op == 1'b1) begin
      longint due = previous_end + 1 + TRI_IDLE;
      if (beat0_offered <= due && start != due)
        fail($sformatf("triangle pass started %0d idle cycles after a triangle pass, not %0d", idle, TRI_IDLE));
      if (beat0_offered > due && idle < GAP_TRI_TO_TRI)
        fail($sformatf("late triangle pass started %0d idle cycles after a triangle pass, below %0d", idle,
                       GAP_TRI_TO_TRI));
      if (exact_late && beat0_offered > due) begin
        longint allowed = previous_end + 1 + GAP_TRI_TO_TRI;
        longint want = beat0_offered > allowed ? beat0_offered : allowed;
        if (start != want)
          fail($sformatf("triangle pass offered at idle cycle %0d started at idle cycle %0d, expected %0d",
                         beat0_offered - previous_end - 1, idle, want - previous_end - 1));
      end
    end
    if (previous_op == 1'b0 && op == 1'b1 && idle < GAP_BOX_TO_TRI)
      fail($sformatf("triangle pass %0d idle cycles after a box pass, below %0d", idle, GAP_BOX_TO_TRI));
    if (previous_op == 1'b1 && op == 1'b0 && idle < GAP_TRI_TO_BOX)
      fail($sformatf("box pass %0d idle cycles after a triangle pass, below %0d", idle, GAP_TRI_TO_BOX));
  endtask

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------

  int burst_query = -1;

  task automatic check_result_beat();
    int id;
    int pass;
    int index;
    logic [7:0]    want_reg;
    logic [31:0]   want_mask;
    logic [1023:0] want_data;
    bit in_window = core_in_reset || (cycle <= reset_fall + RESULT_WINDOW);

    if (res_valid !== 1'b1) begin
      if (res_valid !== 1'b0)
        fail("res_valid is not 0 or 1");
      else if (burst_query >= 0 && !in_window)
        fail($sformatf("triangle result beats of tag %0d are not on consecutive cycles", query_tag[burst_query]));
      burst_query = -1;
      return;
    end

    if (core_in_reset && cycle > reset_fall + RESULT_WINDOW) begin
      fail($sformatf("result beat %0d cycles after core_rst_n fell", cycle - reset_fall));
      return;
    end

    id = tag_owner[res_tag];
    if (burst_query >= 0 && id != burst_query) begin
      fail($sformatf("triangle result beats of tag %0d interrupted by tag %0d", query_tag[burst_query], res_tag));
      burst_query = -1;
    end
    if (id < 0) begin
      fail($sformatf("result beat with tag %0d, which no query holds (reg %0d mask %08x)", res_tag, res_reg, res_mask));
      return;
    end
    if (query_unchecked[id]) begin
      result_beats++;
      query_received[id]++;
      burst_query = -1;
      return;
    end

    pass  = query_received[id] / results_of(query_op[id]);
    index = query_received[id] % results_of(query_op[id]);
    if (!pass_ended[id][pass]) begin
      fail($sformatf("result beat of tag %0d pass %0d before the pass's last operand beat", res_tag, pass));
      return;
    end
    want_reg  = query_dst[id] + 8'(index);
    want_mask = pass_served[id][pass];
    want_data = expected_data(id, pass, index);
    if (res_reg !== want_reg || res_mask !== want_mask)
      fail($sformatf("tag %0d pass %0d beat %0d: reg %0d mask %08x, expected reg %0d mask %08x",
                     res_tag, pass, index, res_reg, res_mask, want_reg, want_mask));
    if (res_data !== want_data) begin
      for (int thread = 0; thread < 32; thread++)
        if (res_data[32 * thread +: 32] !== want_data[32 * thread +: 32]) begin
          fail($sformatf("tag %0d pass %0d beat %0d thread %0d (kind %0d): data %08x, expected %08x",
                         res_tag, pass, index, thread,
                         want_mask[thread] ? entry_kind[query_entry[id][thread]] : -1,
                         res_data[32 * thread +: 32], want_data[32 * thread +: 32]));
          break;
        end
    end

    // box latency
    if (query_op[id] == 1'b0) begin
      int latency = int'(cycle - pass_end_cycle[id][pass]);
      assert (latency <= BOX_LIMIT)
      else $error("box result of tag %0d %0d cycles after its last operand beat, over %0d", res_tag, latency, BOX_LIMIT);
      if (popcount(query_mask[id]) <= 16) begin
        if (latency > box_latency_max)
          box_latency_max = latency;
        if (latency < box_latency_min)
          box_latency_min = latency;
      end
    end

    result_beats++;
    last_progress = cycle;
    query_received[id]++;
    burst_query = index < results_of(query_op[id]) - 1 ? id : -1;
    if (query_received[id] == query_passes[id] * results_of(query_op[id])) begin
      query_done[id] = 1'b1;
      tag_owner[query_tag[id]] = -1;
    end
  endtask

  // The passes that follow a gapped pass of the same query are served as
  // usual. Their beats are found by their fixed latency, because the number
  // of beats that the gapped pass writes is not known.
  task automatic check_after_gap();
    for (int id = 0; id < query_count; id++) begin
      if (!query_unchecked[id] || !query_issued[id] || query_done[id])
        continue;
      for (int pass = 1; pass < query_passes[id] && pass_ended[id][pass]; pass++) begin
        longint offset = cycle - pass_end_cycle[id][pass] - 6 -
                         (query_op[id] ? LANE_TRI_LATENCY : LANE_BOX_LATENCY);
        if (offset >= 0 && offset < results_of(query_op[id])) begin
          logic [7:0]    want_reg  = query_dst[id] + 8'(offset);
          logic [1023:0] want_data = expected_data(id, pass, int'(offset));
          if (res_valid !== 1'b1 || res_tag !== query_tag[id] || res_reg !== want_reg ||
              res_mask !== pass_served[id][pass])
            fail($sformatf("tag %0d pass %0d beat %0d after a gapped pass: valid %b tag %0d reg %0d mask %08x, expected tag %0d reg %0d mask %08x",
                           query_tag[id], pass, offset, res_valid, res_tag, res_reg, res_mask,
                           query_tag[id], want_reg, pass_served[id][pass]));
          else if (res_data !== want_data)
            for (int thread = 0; thread < 32; thread++)
              if (res_data[32 * thread +: 32] !== want_data[32 * thread +: 32]) begin
                fail($sformatf("tag %0d pass %0d beat %0d after a gapped pass, thread %0d: data %08x, expected %08x",
                               query_tag[id], pass, offset, thread, res_data[32 * thread +: 32],
                               want_data[32 * thread +: 32]));
                break;
              end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------

  task automatic check_status();
    bit mid_pass = stream_query >= 0 && stream_beat > 0;
    if (iss_ready !== 1'b0 && iss_ready !== 1'b1)
      fail("iss_ready is not 0 or 1");
    if (opd_ready !== 1'b0 && opd_ready !== 1'b1)
      fail("opd_ready is not 0 or 1");
    if (opd_replay !== 1'b0 && opd_replay !== 1'b1)
      fail("opd_replay is not 0 or 1");
    if (held >= 2 && iss_ready !== 1'b0)
      fail("iss_ready high while two queries are held");

    if (core_in_reset) begin
      if (cycle > reset_fall + RESULT_WINDOW) begin
        if (iss_ready !== 1'b0 || opd_ready !== 1'b0)
          fail("ready high during core reset");
        if (opd_replay !== 1'b0)
          fail("opd_replay high during core reset");
      end
      return;
    end
    if (cycle <= reset_fall + RESULT_WINDOW)
      return;

    // ready inside a pass, gap cycles included
    if (mid_pass && opd_ready !== 1'b1) begin
      ready_drops++;
      if (ready_drop_first < 0)
        ready_drop_first = cycle;
      ready_drop_last = cycle;
      fail($sformatf("opd_ready %b inside a pass (tag %0d pass %0d%s, beat %0d)", opd_ready,
                     query_tag[stream_query], stream_pass, pass_gapped ? ", gapped" : "", stream_beat));
    end

    if (mid_pass) begin
      bit want = stream_pass < query_passes[stream_query] - 1;
      if (opd_replay !== want)
        fail($sformatf("opd_replay %0b in pass %0d of %0d of tag %0d, beat %0d", opd_replay, stream_pass,
                       query_passes[stream_query], query_tag[stream_query], stream_beat));
    end else if (cycle != replay_skip && opd_replay !== 1'b0)
      fail("opd_replay high with no pass in progress");
  endtask

  // opd_ready in each idle cycle after a triangle pass, when the next pass is
  // known to the top: low until TRI_IDLE, high there for a triangle, then low
  // until the later gap of the next type has passed.
  task automatic check_ready_between_passes();
    int     next;
    longint idle;
    bit     want;
    if (!gap_known || previous_op != 1'b1 || core_in_reset)
      return;
    if (stream_query >= 0 && stream_beat != 0)
      return;
    next = stream_query >= 0 ? stream_query : stream_next;
    if (next >= query_count || !query_issued[next] || query_issue_cycle[next] >= previous_end)
      return;
    idle = cycle - previous_end - 1;
    if (query_op[next] == 1'b1 && previous_gapped)
      want = idle >= GAP_TRI_TO_TRI;
    else if (query_op[next] == 1'b1)
      want = idle == TRI_IDLE || idle >= GAP_TRI_TO_TRI;
    else
      want = idle >= GAP_TRI_TO_BOX;
    if (opd_ready !== want)
      fail($sformatf("opd_ready %b in idle cycle %0d after a triangle pass%s, next pass a %s (tag %0d), expected %b",
                     opd_ready, idle, previous_gapped ? " with a gap" : "", query_op[next] ? "triangle" : "box",
                     query_tag[next], want));
  endtask

  // Queries whose results are not specified close after a fixed window.
  task automatic close_unchecked();
    for (int id = 0; id < query_count; id++)
      if (query_unchecked[id] && !query_done[id] && query_release[id] >= 0 && cycle >= query_release[id]) begin
        query_done[id] = 1'b1;
        tag_owner[query_tag[id]] = -1;
        unchecked_open--;
      end
  endtask

  // --------------------------------------------------------------------------
  // One scheduler step per core cycle, at the falling edge
  // --------------------------------------------------------------------------

  task automatic drop_queries();
    for (int id = 0; id < query_count; id++)
      if (query_issued[id] && !query_done[id]) begin
        query_dropped[id] = 1'b1;
        query_done[id] = 1'b1;
        tag_owner[query_tag[id]] = -1;
        if (query_unchecked[id])
          unchecked_open--;
      end
    for (int id = 0; id < query_count; id++)
      if (query_issued[id] && !query_streamed[id])
        query_streamed[id] = 1'b1;
    stream_next  = issue_next;
    stream_query = -1;
    stream_wait  = -1;
    issue_wait   = -1;
    held         = 0;
    gap_known    = 1'b0;
    pass_gapped  = 1'b0;
    burst_query  = -1;
  endtask

  task automatic scheduler_step();
    bit issuing = 1'b0;
    bit issue_candidate;
    bit stream_candidate;

    if (unchecked_open > 0 && !core_in_reset)
      check_after_gap();
    check_result_beat();
    check_status();
    if (check_ready_trace)
      check_ready_between_passes();
    if (unchecked_open > 0)
      close_unchecked();

    if (core_in_reset && cycle == reset_fall + RESULT_WINDOW + 1 && !reset_dropped) begin
      drop_queries();
      reset_dropped = 1'b1;
    end

    iss_valid = 1'b0;
    opd_valid = 1'b0;
    opd_last  = 1'b0;

    // no traffic in the window after core_rst_n falls
    if (core_in_reset && cycle <= reset_fall + RESULT_WINDOW)
      return;

    // orphan beat
    if (orphan_request && stream_query < 0 && held == 0) begin
      opd_valid = 1'b1;
      opd_mask  = 32'hFFFF_FFFF;
      opd_last  = 1'b0;
      for (int thread = 0; thread < 32; thread++)
        opd_data[32 * thread +: 32] = next_random();
      if (opd_ready === 1'b1 && !core_in_reset) begin
        orphan_request = 1'b0;
        gap_known = 1'b0;
        last_progress = cycle;
      end
      return;
    end

    // issue
    issue_candidate = issue_next < query_count;
    if (issue_candidate) begin
      if (issue_wait < 0)
        issue_wait = query_issue_gap[issue_next];
      if (issue_wait > 0)
        issue_wait--;
      else begin
        if (tag_owner[query_tag[issue_next]] >= 0)
          fail($sformatf("bench issues tag %0d twice", query_tag[issue_next]));
        iss_valid = 1'b1;
        iss_op    = query_op[issue_next];
        iss_tag   = query_tag[issue_next];
        iss_dst   = query_dst[issue_next];
        if (iss_ready === 1'b1 && !core_in_reset) begin
          issuing = 1'b1;
          query_issued[issue_next] = 1'b1;
          query_issue_cycle[issue_next] = cycle;
          if (query_unchecked[issue_next])
            unchecked_open++;
          tag_owner[query_tag[issue_next]] = issue_next;
          held++;
          last_progress = cycle;
        end
      end
    end

    // operand stream
    if (stream_query < 0) begin
      stream_candidate = stream_next < query_count && !hold_starts &&
                         (query_issued[stream_next] && !query_dropped[stream_next]);
      if (stream_candidate) begin
        if (stream_wait < 0)
          stream_wait = query_stream_gap[stream_next];
        if (stream_wait > 0)
          stream_wait--;
        else begin
          stream_query = stream_next;
          stream_pass  = 0;
          stream_beat  = 0;
          beat0_offered = cycle;
          hole_left    = query_hole_cycles[stream_next];
        end
      end
    end

    // gap inside the first pass, before the hole beat
    if (stream_query >= 0 && stream_pass == 0 && stream_beat == query_hole_beat[stream_query] && hole_left > 0) begin
      hole_left--;
      pass_gapped = 1'b1;
      last_progress = cycle;
    end else if (stream_query >= 0) begin
      int id = stream_query;
      int last = registers_of(query_op[id]) - 1;
      opd_valid = 1'b1;
      opd_data  = beat_data(id, stream_beat);
      opd_mask  = stream_beat == query_mask_beat[id] && stream_pass == 0 ? query_other_mask[id] : query_mask[id];
      opd_last  = (stream_beat == last) ^ (stream_beat == query_last_beat[id]);

      // A low opd_ready inside a pass is failed by check_status.
      if (opd_ready === 1'b1 && !core_in_reset) begin
        last_progress = cycle;
        if (stream_beat == 0) begin
          // The top may drop opd_ready once more while it applies a new
          // lane vector, so the first query start after an update is not timed.
          if (stream_pass == 0) begin
            plan_passes(id);
            query_started[id] = 1'b1;
            if (vector_change)
              gap_known = 1'b0;
            vector_change = 1'b0;
          end
          check_pass_gap(id, cycle);
          pass_gapped = 1'b0;
          if (query_op[id] == 1'b0 && measure_box) begin
            if (box_first_beat < 0) begin
              box_first_beat = cycle;
              window_start = $realtime;
            end
          end
          if (query_op[id] == 1'b1 && measure_tri) begin
            if (tri_first_beat < 0)
              tri_first_beat = cycle;
          end
        end
        if (stream_beat == last) begin
          bit want = stream_pass < query_passes[id] - 1;
          pass_ended[id][stream_pass] = 1'b1;
          pass_end_cycle[id][stream_pass] = cycle;
          gap_known   = 1'b1;
          previous_gapped = pass_gapped;
          pass_gapped = 1'b0;
          previous_op = query_op[id];
          previous_end = cycle;
          replay_skip = cycle + 1;
          if (query_op[id] == 1'b0 && measure_box) begin
            box_last_beat = cycle;
            box_threads += popcount(pass_served[id][stream_pass]);
            box_passes++;
          end
          if (query_op[id] == 1'b1 && measure_tri) begin
            tri_last_beat = cycle;
            window_end = $realtime;
            tri_queries += popcount(pass_served[id][stream_pass]);
            tri_passes++;
          end
          if (opd_replay !== want)
            fail($sformatf("opd_replay %0b at the last beat of pass %0d of %0d (tag %0d)", opd_replay,
                           stream_pass, query_passes[id], query_tag[id]));
          if (opd_replay === 1'b1 && stream_pass < 31) begin
            stream_pass++;
            stream_beat = 0;
            beat0_offered = cycle + 1;
          end else begin
            query_streamed[id] = 1'b1;
            if (query_unchecked[id])
              query_release[id] = cycle + UNCHECKED_WINDOW;
            held--;
            stream_query = -1;
            stream_next++;
            stream_wait = -1;
          end
        end else
          stream_beat++;
      end
    end

    if (issuing) begin
      issue_next++;
      issue_wait = -1;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking && scheduler_on)
      scheduler_step();
    if (checking && scheduler_on && !core_in_reset && cycle - last_progress > STALL_LIMIT && !all_done()) begin
      $display("BENCH FAIL no progress for %0d cycles (issued %0d of %0d, streamed up to %0d)",
               STALL_LIMIT, issue_next, query_count, stream_next);
      $finish;
    end
  end

  function automatic bit all_done();
    if (orphan_request)
      return 1'b0;
    for (int id = 0; id < query_count; id++)
      if (!query_done[id])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_done();
    while (!all_done())
      @(negedge core_clk);
    repeat (4) @(negedge core_clk);
  endtask

  task automatic wait_streamed(input int id);
    while (!(query_streamed[id] || query_dropped[id]))
      @(negedge core_clk);
  endtask

  task automatic wait_started(input int id);
    while (!(query_started[id] || query_dropped[id]))
      @(negedge core_clk);
  endtask

  // ==========================================================================
  // Ring access
  // ==========================================================================

  bit ring_write [MAX_RING];
  bit ring_read  [MAX_RING];

  // Shifts the whole ring once: ring_write lands in the segments, ring_read
  // gets their previous contents. With release set, ring_rst_n rises with the
  // first shift, so the shift comes in the first ring cycle after reset.
  task automatic ring_exchange(input bit release_reset = 1'b0);
    for (int step = 0; step < ring_length; step++) begin
      @(negedge ring_clk);
      if (ring_out !== 1'b0 && ring_out !== 1'b1)
        fail("ring_out is not 0 or 1");
      ring_read[ring_length - 1 - step] = ring_out;
      if (step == 0 && release_reset)
        ring_rst_n = 1'b1;
      ring_shift  = 1'b1;
      ring_update = 1'b0;
      ring_in     = ring_write[ring_length - 1 - step];
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in    = 1'b0;
  endtask

  task automatic ring_command(input bit shift, input bit update);
    @(negedge ring_clk);
    ring_shift  = shift;
    ring_update = update;
    @(negedge ring_clk);
    ring_shift  = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic ring_wait(input int ring_cycles);
    repeat (ring_cycles) @(negedge ring_clk);
  endtask

  // Builds the update image: disable bits and the flags to clear.
  task automatic ring_image(input logic [15:0] disable_bits, input logic [3:0] top_clear,
                            input logic [15:0] invalid_clear, input logic [15:0] overflow_clear);
    for (int position = 0; position < MAX_RING; position++)
      ring_write[position] = 1'b0;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      ring_write[bit_index] = top_clear[bit_index];
    for (int lane = 0; lane < lanes; lane++) begin
      ring_write[lane_position(lane)]     = disable_bits[lane];
      ring_write[lane_position(lane) + 1] = invalid_clear[lane];
      ring_write[lane_position(lane) + 2] = overflow_clear[lane];
    end
  endtask

  logic [15:0] pending_disable;
  logic [3:0]  pending_top_clear;
  logic [15:0] pending_invalid_clear;
  logic [15:0] pending_overflow_clear;

  // Shifts the update image in; ring_apply then issues the update.
  task automatic ring_load(input logic [15:0] disable_bits, input logic [3:0] top_clear,
                           input logic [15:0] invalid_clear, input logic [15:0] overflow_clear);
    pending_disable        = disable_bits & all_lanes();
    pending_top_clear      = top_clear;
    pending_invalid_clear  = invalid_clear;
    pending_overflow_clear = overflow_clear;
    ring_image(disable_bits, top_clear, invalid_clear, overflow_clear);
    ring_exchange();
  endtask

  // Query starts are held around the update so that every query has one
  // known lane vector. A query already streaming goes on with its own.
  task automatic ring_apply();
    logic [15:0] enabled = ~pending_disable & all_lanes();
    hold_starts = 1'b1;
    ring_command(1'b0, 1'b1);
    held_disable  = pending_disable;
    repeat (24) @(negedge core_clk);
    if (enabled == '0)
      expect_no_lane = 1'b1;
    else
      applied_vector = enabled;
    if (pending_top_clear[0]) expect_orphan = 1'b0;
    if (pending_top_clear[1]) expect_mask_change = 1'b0;
    if (pending_top_clear[2]) expect_length_error = 1'b0;
    if (pending_top_clear[3] && enabled != '0) expect_no_lane = 1'b0;
    for (int lane = 0; lane < lanes; lane++) begin
      if (pending_invalid_clear[lane]) lane_invalid[lane] = 1'b0;
      if (pending_overflow_clear[lane]) lane_overflow[lane] = 1'b0;
      if (pending_invalid_clear[lane] && pending_overflow_clear[lane]) lane_uncertain[lane] = 1'b0;
      if (pending_invalid_clear[lane] && pending_overflow_clear[lane]) lane_unspecified[lane] = 1'b0;
    end
    gap_known     = 1'b0;
    vector_change = 1'b1;
    hold_starts   = 1'b0;
  endtask

  task automatic ring_write_update(input logic [15:0] disable_bits, input logic [3:0] top_clear,
                                   input logic [15:0] invalid_clear, input logic [15:0] overflow_clear);
    ring_load(disable_bits, top_clear, invalid_clear, overflow_clear);
    ring_apply();
  endtask

  // Captures the segments and checks flags and held disable bits.
  task automatic ring_check(input string where);
    bit top_want [4];
    ring_wait(6);
    ring_command(1'b1, 1'b1);
    for (int position = 0; position < MAX_RING; position++)
      ring_write[position] = 1'b0;
    ring_exchange();
    top_want[0] = expect_orphan;
    top_want[1] = expect_mask_change;
    top_want[2] = expect_length_error;
    top_want[3] = expect_no_lane;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      if (ring_read[bit_index] !== top_want[bit_index])
        fail($sformatf("%s: top flag %0d reads %0b, expected %0b", where, bit_index, ring_read[bit_index],
                       top_want[bit_index]));
    for (int lane = 0; lane < lanes; lane++) begin
      int position = lane_position(lane);
      bit loose = (lane_uncertain[lane] && !strict_flags) || lane_unspecified[lane];
      if (ring_read[position] !== held_disable[lane])
        fail($sformatf("%s: lane %0d disable reads %0b, expected %0b", where, lane, ring_read[position],
                       held_disable[lane]));
      if (ring_read[position + 1] !== lane_invalid[lane] && !(loose && !lane_invalid[lane]))
        fail($sformatf("%s: lane %0d invalid reads %0b, expected %0b", where, lane, ring_read[position + 1],
                       lane_invalid[lane]));
      if (ring_read[position + 2] !== lane_overflow[lane] && !(loose && !lane_overflow[lane]))
        fail($sformatf("%s: lane %0d overflow reads %0b, expected %0b", where, lane, ring_read[position + 2],
                       lane_overflow[lane]));
    end
  endtask

  // Ring length from a single one shifted through the zeros left by reset.
  task automatic ring_discover();
    ring_length = 0;
    @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_in    = 1'b1;
    for (int step = 1; step <= MAX_RING; step++) begin
      @(negedge ring_clk);
      ring_in = 1'b0;
      if (ring_out === 1'b1) begin
        ring_length = step;
        break;
      end
      if (ring_out !== 1'b0)
        fail("ring_out is not 0 or 1 after ring reset");
    end
    ring_shift = 1'b0;
    if (ring_length == 0 || (ring_length - 4) % 3 != 0) begin
      $display("BENCH FAIL ring length %0d does not fit a top segment and tile segments", ring_length);
      $finish;
    end
    lanes = (ring_length - 4) / 3;
    if (lanes != 12 && lanes != 14 && lanes != 16) begin
      $display("BENCH FAIL ring holds %0d tile segments", lanes);
      $finish;
    end
    applied_vector = all_lanes();
    for (int position = 0; position < MAX_RING; position++)
      ring_write[position] = 1'b0;
    ring_exchange();
  endtask

  // Shifts a pattern in and reads it back, so that no shift is lost.
  task automatic ring_pattern_check(input string where, input bit release_reset = 1'b0);
    bit pattern [MAX_RING];
    for (int position = 0; position < MAX_RING; position++) begin
      pattern[position] = next_random() % 2;
      ring_write[position] = pattern[position];
    end
    ring_exchange(release_reset);
    if (release_reset)
      for (int position = 0; position < ring_length; position++)
        if (ring_read[position] !== 1'b0)
          fail($sformatf("%s: ring bit %0d reads %0b after ring reset", where, position, ring_read[position]));
    for (int position = 0; position < MAX_RING; position++)
      ring_write[position] = 1'b0;
    ring_exchange();
    for (int position = 0; position < ring_length; position++)
      if (ring_read[position] !== pattern[position])
        fail($sformatf("%s: ring bit %0d reads %0b, shifted in %0b", where, position, ring_read[position],
                       pattern[position]));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(input int low_cycles);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_fall = cycle;
    reset_dropped = 1'b0;
    repeat (low_cycles) @(posedge core_clk);
    #(core_period * 0.71);
    if (cycle <= reset_fall + RESULT_WINDOW + 1) begin
      $display("BENCH FAIL core reset pulse shorter than the result window");
      $finish;
    end
    core_rst_n = 1'b1;
    expect_orphan = 1'b0;
    expect_mask_change = 1'b0;
    expect_length_error = 1'b0;
    expect_no_lane = 1'b0;
    clear_lane_flags();
    // The top takes the held vector again on its way out of reset.
    applied_vector = (~held_disable & all_lanes()) == '0 ? applied_vector : ~held_disable & all_lanes();
    @(negedge core_clk);
    core_in_reset = 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Whole passes, back to back: the measured windows.
  task automatic test_workload();
    logic [31:0] masks [4] = '{32'hFFFF_FFFF, 32'h0000_FFFF, 32'hFFFF_0000, 32'h5555_5555};
    int last;
    measure_box = 1'b1;
    for (int wave = 0; wave < 16; wave++)
      last = add_query(1'b0, masks[wave % 4], BOX_RANDOM);
    wait_streamed(last);
    measure_box = 1'b0;
    measure_tri = 1'b1;
    for (int wave = 0; wave < 16; wave++)
      last = add_query(1'b1, masks[(wave + 1) % 4], TRI_RANDOM);
    wait_streamed(last);
    measure_tri = 1'b0;
    for (int wave = 0; wave < 8; wave++)
      last = add_query(wave[0], masks[wave % 4], wave[0] ? TRI_RANDOM : BOX_RANDOM);
    wait_done();
    ring_check("after workload");
  endtask

  // Masks of 0, 1, 16, 17 and 32 threads.
  task automatic test_masks();
    logic [31:0] masks [12] = '{32'h0, 32'h0000_0001, 32'h8000_0000, 32'h0000_FFFF, 32'hAAAA_AAAA,
                               32'h0001_FFFF, 32'hFFFF_8000, 32'hFFFF_FFFF, 32'h0, 32'h0001_0000,
                               32'h1111_1111, 32'h7FFF_FFFF};
    int id;
    for (int op = 0; op < 2; op++)
      for (int index = 0; index < 12; index++) begin
        id = add_query(op[0], masks[index], op ? TRI_RANDOM : BOX_RANDOM, index % 3, (index / 3) % 2);
        if (index == 5) query_dst[id] = 8'd254;
        if (index == 6) query_dst[id] = 8'd253;
        if (index == 7) query_dst[id] = 8'd255;
      end
    wait_done();
    for (int index = 0; index < 12; index++)
      void'(add_query(index[0], masks[(index * 5) % 12], index[0] ? TRI_CORNER : BOX_CORNER));
    wait_done();
    ring_check("after masks");
  endtask

  // Every corner record once, in full waves.
  task automatic test_corners();
    int id;
    for (int pool = BOX_CORNER; pool <= TRI_CORNER; pool += 2) begin
      int entry = pool_first[pool];
      while (entry < pool_first[pool] + pool_size[pool]) begin
        id = add_query(pool == TRI_CORNER, 32'hFFFF_FFFF, pool);
        for (int thread = 0; thread < 32; thread++)
          if (entry < pool_first[pool] + pool_size[pool])
            query_entry[id][thread] = entry++;
      end
    end
    for (int wave = 0; wave < 12; wave++)
      void'(add_query(wave[0], next_random(), wave[0] ? TRI_CORNER : BOX_CORNER, below(3), below(3)));

    // Rounding edge records decide on one unit in the last place, so each
    // fills a whole wave and passes through every lane.
    for (int pool = BOX_EDGE; pool <= TRI_EDGE; pool++)
      for (int entry = pool_first[pool]; entry < pool_first[pool] + pool_size[pool]; entry++) begin
        id = add_query(pool == TRI_EDGE, 32'hFFFF_FFFF, pool);
        for (int thread = 0; thread < 32; thread++)
          query_entry[id][thread] = entry;
      end
    wait_done();
    ring_check("after corners");
  endtask

  task automatic add_random_queries(input int count, input int gap_limit);
    int id;
    for (int index = 0; index < count; index++) begin
      bit op = next_random() % 2;
      logic [31:0] mask;
      int pool;
      case (below(6))
        0: mask = 32'hFFFF_FFFF;
        1: mask = 32'h0;
        2: mask = 32'h1 << below(32);
        default: mask = next_random() & next_random() | (next_random() & 32'h0000_FFFF);
      endcase
      pool = below(4) == 0 ? (op ? TRI_CORNER : BOX_CORNER) : (op ? TRI_RANDOM : BOX_RANDOM);
      id = add_query(op, mask, pool, below(4) == 0 ? below(gap_limit) : 0, below(4) == 0 ? below(gap_limit) : 0);
    end
  endtask

  task automatic test_random();
    add_random_queries(48, 12);
    wait_done();
    ring_check("after random traffic");
  endtask

  // Lane disable in mid-traffic, a three-pass wave and the refused vector.
  task automatic test_disable();
    int id;
    int flagged;
    int          candidates [4] = '{3, 7, 12, 13};
    logic [15:0] three_pass = '0;
    logic [15:0] one_lane   = ~(16'h1 << 9);

    // twelve lanes left, so a full wave takes three passes
    foreach (candidates[index])
      if (lanes - popcount(32'(three_pass)) > 12)
        three_pass[candidates[index]] = 1'b1;

    // four lanes off while a two-pass wave streams
    for (int wave = 0; wave < 14; wave++)
      id = add_query(wave[0], 32'hFFFF_FFFF, wave[0] ? TRI_RANDOM : BOX_RANDOM);
    ring_load(three_pass, 4'h0, '0, '0);
    wait_started(id);
    repeat (8) @(negedge core_clk);
    ring_apply();
    for (int wave = 0; wave < 4; wave++)
      id = add_query(wave[0], 32'hFFFF_FFFF, wave[0] ? TRI_RANDOM : BOX_RANDOM);
    flagged = add_query(1'b0, 32'hFFFF_FFFF, BOX_CORNER);
    query_entry[flagged][4] = pick_flagged(BOX_CORNER, 1'b1, 1'b0);
    query_entry[flagged][27] = pick_flagged(BOX_CORNER, 1'b0, 1'b1);
    wait_done();
    if (query_passes[flagged] != 3)
      fail($sformatf("bench: full wave planned in %0d passes with four lanes off", query_passes[flagged]));
    ring_check("after three-pass waves");

    // one lane left, changed while a three-pass wave streams
    for (int wave = 0; wave < 16; wave++)
      id = add_query(wave[0], 32'hFFFF_FFFF, wave[0] ? TRI_RANDOM : BOX_RANDOM);
    ring_load(one_lane, 4'h0, '0, '0);
    wait_started(id);
    repeat (40) @(negedge core_clk);
    ring_apply();
    for (int wave = 0; wave < 3; wave++)
      id = add_query(wave[0], 32'h8000_0101 | (32'h1 << below(32)), wave[0] ? TRI_RANDOM : BOX_RANDOM);
    wait_done();

    // refused vector: no lane left, the previous one stays
    for (int wave = 0; wave < 20; wave++)
      id = add_query(wave[0], 32'h0000_0003, wave[0] ? TRI_RANDOM : BOX_RANDOM);
    ring_load(all_lanes(), 4'h0, '0, '0);
    wait_started(id);
    repeat (10) @(negedge core_clk);
    ring_apply();
    for (int wave = 0; wave < 2; wave++)
      id = add_query(wave[0], 32'h0004_0003, wave[0] ? TRI_RANDOM : BOX_RANDOM);
    wait_done();
    ring_check("after the refused vector");

    // One lane at a time takes every thread of a full wave in turn, which
    // the lanes above the first three otherwise never see for thread 0..2.
    for (int lane = 0; lane < lanes; lane++) begin
      ring_write_update(all_lanes() & ~(16'h1 << lane), 4'h0, '0, '0);
      id = add_query(1'b1, 32'hFFFF_FFFF, TRI_RANDOM);
      for (int thread = 0; thread < 32; thread++)
        query_entry[id][thread] = pick_hit(TRI_RANDOM);
      wait_done();
    end

    // all lanes back, no_lane cleared
    ring_write_update('0, 4'b1000, '0, '0);
    for (int wave = 0; wave < 4; wave++)
      id = add_query(wave[0], 32'hFFFF_FFFF, wave[0] ? TRI_RANDOM : BOX_RANDOM);
    wait_done();
    ring_check("after all lanes return");
  endtask

  // Each sticky error set and then cleared alone.
  task automatic test_errors();
    int id;
    int invalid_entry;
    int overflow_entry;

    // orphan beat
    orphan_request = 1'b1;
    while (orphan_request)
      @(negedge core_clk);
    expect_orphan = 1'b1;

    // mask change and length errors, results by the first mask and own count
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_RANDOM);
    query_mask_beat[id]  = 5;
    query_other_mask[id] = 32'h0000_FFFF;
    id = add_query(1'b1, 32'hFFFF_FFFF, TRI_RANDOM);
    query_last_beat[id]  = 7;
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_RANDOM);
    query_last_beat[id]  = 31;
    wait_done();
    expect_mask_change  = 1'b1;
    expect_length_error = 1'b1;

    // lane flags: thread t of the first pass runs in lane t
    invalid_entry  = pick_flagged(BOX_CORNER, 1'b1, 1'b0);
    overflow_entry = pick_flagged(BOX_CORNER, 1'b0, 1'b1);
    if (invalid_entry < 0 || overflow_entry < 0)
      fail("bench: no corner record raises one flag alone");
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_CORNER);
    for (int thread = 0; thread < 32; thread++)
      query_entry[id][thread] = pick_flagged(BOX_CORNER, 1'b0, 1'b0);
    query_entry[id][5]  = invalid_entry;
    query_entry[id][27] = overflow_entry;
    wait_done();
    ring_check("with every flag set");

    // clear them one at a time
    ring_write_update('0, 4'b0001, '0, '0);
    ring_check("after clearing orphan_beat");
    ring_write_update('0, 4'b0010, '0, '0);
    ring_check("after clearing mask_change");
    ring_write_update('0, 4'b0100, '0, '0);
    ring_check("after clearing length_error");
    ring_write_update('0, 4'b0000, 16'h1 << 5, '0);
    ring_check("after clearing lane 5 invalid");
    ring_write_update('0, 4'b0000, '0, 16'h1 << 11);
    ring_check("after clearing lane 11 overflow");

    // the flags come back after a clear
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_CORNER);
    for (int thread = 0; thread < 32; thread++)
      query_entry[id][thread] = pick_flagged(BOX_CORNER, 1'b0, 1'b0);
    query_entry[id][16 + 2] = invalid_entry;
    query_entry[id][16 + 9] = overflow_entry;
    query_last_beat[id] = 0;
    wait_done();
    expect_length_error = 1'b1;
    ring_check("with flags set again");
    ring_write_update('0, 4'b1111, all_lanes(), all_lanes());
    ring_check("after clearing everything");

    // The clear bits stay held after an update and the toggle now stands at
    // 1, so flags set from here on must stay set until the next update.
    ring_write_update('0, 4'b1111, all_lanes(), all_lanes());
    orphan_request = 1'b1;
    while (orphan_request)
      @(negedge core_clk);
    expect_orphan = 1'b1;
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_RANDOM);
    query_mask_beat[id]  = 9;
    query_other_mask[id] = 32'h00FF_00FF;
    query_last_beat[id]  = 30;
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_CORNER);
    for (int thread = 0; thread < 32; thread++)
      query_entry[id][thread] = thread < 16 ? invalid_entry : overflow_entry;
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_CORNER);
    for (int thread = 0; thread < 32; thread++)
      query_entry[id][thread] = thread < 16 ? overflow_entry : invalid_entry;
    wait_done();
    expect_mask_change  = 1'b1;
    expect_length_error = 1'b1;
    ring_check("with flags set after an update that held every clear bit");
  endtask

  // Core reset alone in mid-traffic, a ring update while it is low, and the
  // first access as soon as ready rises.
  task automatic test_core_reset();
    int id;
    logic [15:0] disable_bits = 16'b0000_1000_0010_0100 & all_lanes();
    orphan_request = 1'b1;
    while (orphan_request)
      @(negedge core_clk);
    expect_orphan = 1'b1;
    add_random_queries(10, 4);
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_RANDOM);
    add_random_queries(6, 0);
    wait_started(id);
    repeat (20) @(negedge core_clk);
    fork
      core_reset_pulse(800);
      begin
        repeat (30) @(negedge core_clk);
        ring_image(disable_bits, 4'h0, '0, '0);
        ring_exchange();
        ring_command(1'b0, 1'b1);
        held_disable  = disable_bits;
      end
    join
    add_random_queries(12, 3);
    wait_done();
    ring_check("after core reset");

    // second reset while a triangle burst is on the result port
    id = add_query(1'b1, 32'hFFFF_FFFF, TRI_RANDOM);
    void'(add_query(1'b0, 32'h0000_00FF, BOX_RANDOM));
    wait_streamed(id);
    while (!(res_valid === 1'b1 && tag_owner[res_tag] == id))
      @(negedge core_clk);
    core_reset_pulse(12);
    add_random_queries(8, 2);
    wait_done();
    ring_check("after the second core reset");

    // short resets at random points of dense traffic
    for (int pulse = 0; pulse < 6; pulse++) begin
      for (int wave = 0; wave < 6; wave++)
        void'(add_query(wave[0] ^ pulse[0], 32'hFFFF_FFFF, wave[0] ^ pulse[0] ? TRI_RANDOM : BOX_RANDOM));
      repeat (60 + below(200)) @(negedge core_clk);
      core_reset_pulse(6 + below(12));
    end
    add_random_queries(8, 0);
    wait_done();
    ring_check("after short core resets");
  endtask

  // Ring reset in mid-traffic, with the first shift right after it. The core
  // keeps its applied vector and flags whatever the toggle stood at, so
  // query starts go on through the reset.
  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    held_disable = '0;
    ring_pattern_check("after ring reset", 1'b1);
  endtask

  // Ring reset with an update in the first ring cycle after it. The update
  // writes the reset contents, so all lanes come back and nothing is cleared.
  task automatic ring_reset_then_update();
    hold_starts = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    held_disable = '0;
    repeat (24) @(negedge core_clk);
    applied_vector = all_lanes();
    gap_known = 1'b0;
    vector_change = 1'b1;
    hold_starts = 1'b0;
  endtask

  task automatic test_ring_reset();
    int id;
    orphan_request = 1'b1;
    while (orphan_request)
      @(negedge core_clk);
    expect_orphan = 1'b1;

    // toggle at 1: the two lanes stay off through the reset
    ring_write_update(16'b0100_0000_0000_0010, 4'h0, '0, '0);
    add_random_queries(14, 3);
    id = add_query(1'b0, 32'hFFFF_FFFF, BOX_RANDOM);
    add_random_queries(30, 2);
    wait_started(id);
    ring_reset_pulse();
    wait_done();
    add_random_queries(6, 0);
    for (int wave = 0; wave < 4; wave++)
      void'(add_query(wave[0], 32'hFFFF_FFFF, wave[0] ? TRI_RANDOM : BOX_RANDOM));
    wait_done();
    ring_check("after the first ring reset");

    // toggle at 0: the four lanes stay off as well
    ring_write_update(16'b0000_0011_0000_0000, 4'h0, '0, '0);
    ring_write_update(16'b0000_0000_1100_0000, 4'h0, '0, '0);
    add_random_queries(10, 3);
    id = add_query(1'b1, 32'hFFFF_FFFF, TRI_RANDOM);
    add_random_queries(30, 2);
    wait_started(id);
    ring_reset_pulse();
    for (int wave = 0; wave < 4; wave++)
      void'(add_query(wave[0], 32'hFFFF_FFFF, wave[0] ? TRI_RANDOM : BOX_RANDOM));
    wait_done();
    ring_check("after the second ring reset");
  endtask

  // --------------------------------------------------------------------------
  // Infinite slabs, domain resets, late and gapped passes
  // --------------------------------------------------------------------------

  // Full wave whose every thread raises invalid alone, so that each lane
  // serving a thread sets its flag and a lane left out reads 0.
  function automatic int add_invalid_wave();
    int id = add_query(1'b0, 32'hFFFF_FFFF, BOX_CORNER);
    for (int thread = 0; thread < 32; thread++)
      query_entry[id][thread] = pick_flagged(BOX_CORNER, 1'b1, 1'b0);
    return id;
  endfunction

  // Wave with no flag in any thread.
  function automatic int add_clean_wave(input bit op, input logic [31:0] mask);
    int pool = op ? TRI_RANDOM : BOX_RANDOM;
    int id = add_query(op, mask, pool);
    for (int thread = 0; thread < 32; thread++)
      query_entry[id][thread] = pick_flagged(pool, 1'b0, 1'b0);
    return id;
  endfunction

  // Box query whose wrong opd_last sets length_error, booked once it has run.
  function automatic int add_length_error();
    int id = add_clean_wave(1'b0, 32'h0000_00FF);
    query_last_beat[id] = 12;
    return id;
  endfunction

  task automatic wait_length_error();
    wait_done();
    expect_length_error = 1'b1;
  endtask

  // Slabs with r = +inf or -inf: each record in a full wave through every
  // lane, then all records mixed across the threads of one wave.
  task automatic test_slab_infinite();
    int id;
    int first = pool_first[BOX_SLAB];
    strict_flags = 1'b1;
    for (int entry = first; entry < first + pool_size[BOX_SLAB]; entry++) begin
      id = add_query(1'b0, 32'hFFFF_FFFF, BOX_SLAB);
      for (int thread = 0; thread < 32; thread++)
        query_entry[id][thread] = entry;
    end
    for (int wave = 0; wave < 4; wave++) begin
      id = add_query(1'b0, wave == 3 ? next_random() : 32'hFFFF_FFFF, BOX_SLAB);
      for (int thread = 0; thread < 32; thread++)
        query_entry[id][thread] = first + (thread * 5 + wave * 32) % pool_size[BOX_SLAB];
      void'(add_clean_wave(1'b1, 32'h0000_FFFF));
    end
    wait_done();
    ring_check("after infinite slabs");
  endtask

  // A core reset after an odd and after an even number of updates since the
  // ring reset: lane 5 stays off, flags clear with the reset and no update is
  // taken from it. Every update holds all clear bits, so a spurious one would
  // clear the flags set after the reset.
  task automatic core_reset_with_lane_5_off(input string where);
    int id;
    id = add_invalid_wave();
    void'(add_length_error());
    wait_length_error();
    ring_check({where, ", before the core reset"});
    core_reset_pulse(20);
    ring_check({where, ", right after the core reset"});
    id = add_invalid_wave();
    void'(add_clean_wave(1'b1, 32'hFFFF_FFFF));
    void'(add_length_error());
    wait_length_error();
    repeat (300) @(negedge core_clk);
    ring_check({where, ", flags set after the core reset"});
    if (query_passes[id] != 3)
      fail($sformatf("bench: full wave planned in %0d passes with lane 5 off", query_passes[id]));
  endtask

  task automatic test_reset_toggles();
    logic [15:0] lane_5 = 16'h1 << 5;
    logic [15:0] lane_9 = 16'h1 << 9;
    strict_flags = 1'b1;

    // one update since the ring reset: toggles at 1
    ring_write_update(lane_5, 4'hF, all_lanes(), all_lanes());
    core_reset_with_lane_5_off("odd update count");

    // the second update writes the same word: toggles back at 0
    ring_write_update(lane_5, 4'hF, all_lanes(), all_lanes());
    core_reset_with_lane_5_off("even update count");

    // two updates while the core is held in reset, the second one applies
    ring_write_update('0, 4'hF, all_lanes(), all_lanes());
    void'(add_invalid_wave());
    wait_done();
    fork
      core_reset_pulse(1400);
      begin
        repeat (30) @(negedge core_clk);
        ring_image(lane_9, 4'hF, all_lanes(), all_lanes());
        ring_exchange();
        ring_command(1'b0, 1'b1);
        held_disable = lane_9;
        ring_image(lane_5, 4'hF, all_lanes(), all_lanes());
        ring_exchange();
        ring_command(1'b0, 1'b1);
        held_disable = lane_5;
        if (!core_in_reset)
          fail("bench: the two updates did not fit inside the core reset");
      end
    join
    ring_check("after two updates inside a core reset");
    void'(add_invalid_wave());
    void'(add_length_error());
    wait_length_error();
    repeat (300) @(negedge core_clk);
    ring_check("flags set after two updates inside a core reset");

    ring_write_update('0, 4'hF, all_lanes(), all_lanes());
    void'(add_invalid_wave());
    wait_done();
    ring_check("after all lanes return");
  endtask

  // Ring reset alone with lane 5 off: the vector and every flag stay, the
  // ring reads 0 disable bits, and the next update may come in the first ring
  // cycle after the reset.
  task automatic ring_reset_with_lane_5_off(input string where);
    int id;
    for (int wave = 0; wave < 6; wave++)
      id = add_clean_wave(wave[0], 32'hFFFF_FFFF);
    wait_started(id);
    ring_reset_pulse();
    ring_check({where, ", right after the ring reset"});
    for (int wave = 0; wave < 4; wave++)
      void'(add_clean_wave(wave[0], 32'hFFFF_FFFF));
    id = add_invalid_wave();
    wait_done();
    if (query_passes[id] != 3)
      fail($sformatf("bench: full wave planned in %0d passes with lane 5 off", query_passes[id]));
    ring_check({where, ", traffic after the ring reset"});
  endtask

  task automatic test_ring_reset_alone();
    int id;
    logic [15:0] lane_5 = 16'h1 << 5;
    strict_flags = 1'b1;

    // a top flag and a tile flag set first
    void'(add_length_error());
    id = add_clean_wave(1'b0, 32'h0000_FFFF);
    query_entry[id][6] = pick_flagged(BOX_CORNER, 1'b1, 1'b0);
    wait_length_error();
    ring_check("flags set before the ring resets");

    // even update count: lane 9, then lane 5
    ring_write_update(16'h1 << 9, 4'h0, '0, '0);
    ring_write_update(lane_5, 4'h0, '0, '0);
    ring_reset_with_lane_5_off("even update count");

    // odd update count
    ring_write_update(lane_5, 4'h0, '0, '0);
    ring_reset_with_lane_5_off("odd update count");

    // update in the first ring cycle after a reset, with the toggle at 0
    // before the reset and then at 1
    ring_reset_then_update();
    ring_check("update right after a ring reset, toggle at 0");
    id = add_invalid_wave();
    wait_done();
    ring_check("lane 5 back after the update right after a ring reset");
    ring_write_update(lane_5, 4'h0, lane_5, '0);
    ring_reset_then_update();
    ring_check("update right after a ring reset, toggle at 1");
    id = add_invalid_wave();
    wait_done();
    if (query_passes[id] != 2)
      fail($sformatf("bench: full wave planned in %0d passes with every lane on", query_passes[id]));
    ring_check("lane 5 back after the second update right after a ring reset");
  endtask

  // Single-pass triangles whose beat 0 comes at every idle cycle from 0 to
  // past GAP_TRI_TO_TRI, each after an on-time triangle, then late
  // two-pass triangles and a box after each kind.
  task automatic test_late_start();
    int id;
    exact_late = 1'b1;
    check_ready_trace = 1'b1;
    for (int offset = 0; offset <= GAP_TRI_TO_TRI + 6; offset++) begin
      void'(add_clean_wave(1'b1, 32'h0000_FFFF));
      id = add_clean_wave(1'b1, offset[0] ? 32'hFFFF_0000 : 32'h0F0F_0F0F);
      query_stream_gap[id] = offset;
    end
    for (int offset = TRI_IDLE + 1; offset <= TRI_IDLE + 9; offset++) begin
      id = add_clean_wave(1'b1, 32'hFFFF_FFFF);
      query_stream_gap[id] = offset;
    end
    for (int offset = TRI_IDLE; offset <= TRI_IDLE + 9; offset += 3) begin
      id = add_clean_wave(1'b1, 32'h00FF_00FF);
      query_stream_gap[id] = offset;
      void'(add_clean_wave(1'b0, 32'h0000_FFFF));
      void'(add_clean_wave(1'b1, 32'hFFFF_FFFF));
    end
    wait_done();
    ring_check("after late triangle starts");
  endtask

  // A gap of 1 to 9 cycles inside a box pass, then inside a triangle pass.
  // Each sets length_error, which the ring then clears. The results and lane
  // flags of the gapped pass are not specified, those of the passes after it
  // are checked, the next one included. A triangle pass after a gapped
  // triangle pass starts GAP_TRI_TO_TRI idle cycles after it, or when offered
  // if later, and is offered from 0 to 22 idle cycles after it.
  task automatic test_pass_gap();
    int id;
    strict_flags = 1'b1;
    stop_at_limit = 1'b0;
    check_ready_trace = 1'b1;
    for (int step = 0; step < 18; step++) begin
      bit op = step >= 9;
      int length = 1 + step % 9;
      int last = registers_of(op) - 1;
      id = add_clean_wave(op, length == 5 ? 32'hFFFF_FFFF : 32'h0000_FFFF);
      query_hole_beat[id]   = 1 + (length * 7) % last;
      query_hole_cycles[id] = length;
      query_unchecked[id]   = 1'b1;
      id = add_clean_wave(op, 32'hFFFF_FFFF);
      if (op)
        query_stream_gap[id] = (length * 5) % 23;
      void'(add_clean_wave(~op, 32'hFFFF_FFFF));
      wait_done();
      expect_length_error = 1'b1;
      ring_check($sformatf("after a %0d-cycle gap before beat %0d of a %s pass", length, query_hole_beat[id],
                           op ? "triangle" : "box"));
      ring_write_update('0, 4'b0100, all_lanes(), all_lanes());
      ring_check($sformatf("after clearing the %0d-cycle gap", length));
    end

    // gaps right after beat 0 and right before the last beat
    for (int op = 0; op < 2; op++) begin
      id = add_clean_wave(op[0], 32'h0000_0FFF);
      query_hole_beat[id]   = 1;
      query_hole_cycles[id] = 2;
      query_unchecked[id]   = 1'b1;
      id = add_clean_wave(op[0], 32'h0000_0FFF);
      query_hole_beat[id]   = registers_of(op[0]) - 1;
      query_hole_cycles[id] = 9;
      query_unchecked[id]   = 1'b1;
      for (int wave = 0; wave < 3; wave++)
        void'(add_clean_wave(wave[0], 32'hFFFF_FFFF));
    end
    wait_done();
    expect_length_error = 1'b1;
    ring_check("after gaps at the ends of a pass");
    ring_write_update('0, 4'b0100, all_lanes(), all_lanes());
    for (int wave = 0; wave < 4; wave++)
      void'(add_clean_wave(wave[0], 32'hFFFF_FFFF));
    wait_done();
    ring_check("after the last clear and clean traffic");
  endtask

  // Lane 5 sets invalid and overflow, is disabled until its clocks stop, and
  // its flags are cleared there by one or two updates.
  task automatic set_lane_5_flags();
    int id;
    id = add_clean_wave(1'b0, 32'hFFFF_FFFF);
    query_entry[id][5] = pick_flagged(BOX_CORNER, 1'b1, 1'b0);
    id = add_clean_wave(1'b0, 32'h0000_FFFF);
    query_entry[id][5] = pick_flagged(BOX_CORNER, 1'b0, 1'b1);
    wait_done();
    if (!lane_invalid[5] || !lane_overflow[5])
      fail("bench: lane 5 flags not booked");
    ring_check("lane 5 flags set");
  endtask

  task automatic test_disabled_clear();
    logic [15:0] lane_5 = 16'h1 << 5;
    strict_flags = 1'b1;

    // one clear while disabled
    set_lane_5_flags();
    ring_write_update(lane_5, 4'h0, '0, '0);
    repeat (400) @(negedge core_clk);
    ring_write_update(lane_5, 4'h0, lane_5, lane_5);
    ring_check("one clear in disabled lane 5");

    // two clears while disabled, then enabled with no traffic
    ring_write_update('0, 4'h0, '0, '0);
    set_lane_5_flags();
    ring_write_update(lane_5, 4'h0, '0, '0);
    repeat (400) @(negedge core_clk);
    ring_write_update(lane_5, 4'h0, lane_5, lane_5);
    ring_write_update(lane_5, 4'h0, lane_5, lane_5);
    ring_check("two clears in disabled lane 5");
    ring_write_update('0, 4'h0, '0, '0);
    repeat (200) @(negedge core_clk);
    ring_check("lane 5 enabled again after two clears");

    // the same, then clean traffic through lane 5
    set_lane_5_flags();
    ring_write_update(lane_5, 4'h0, '0, '0);
    repeat (400) @(negedge core_clk);
    ring_write_update(lane_5, 4'h0, lane_5, lane_5);
    ring_write_update(lane_5, 4'h0, lane_5, lane_5);
    ring_write_update('0, 4'h0, '0, '0);
    for (int wave = 0; wave < 6; wave++)
      void'(add_clean_wave(wave[0], 32'hFFFF_FFFF));
    wait_done();
    ring_check("clean traffic through lane 5 after two clears");
  endtask

  // ==========================================================================
  // Parts of a run
  // ==========================================================================

  // Expectations, query table and scheduler go back to their values at time
  // 0. The totals of the closing summary carry over.
  task automatic clear_bench_state();
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;
    for (int tag = 0; tag < 256; tag++)
      tag_owner[tag] = -1;
    queries_before += query_count;
    query_count = 0;
    for (int id = 0; id < MAX_QUERIES; id++) begin
      query_issued[id]   = 1'b0;
      query_started[id]  = 1'b0;
      query_streamed[id] = 1'b0;
      query_done[id]     = 1'b0;
      query_dropped[id]  = 1'b0;
      query_passes[id]   = 1;
      query_received[id] = 0;
      for (int pass = 0; pass < 32; pass++) begin
        pass_ended[id][pass] = 1'b0;
        pass_end_cycle[id][pass] = 0;
        pass_served[id][pass] = '0;
      end
    end
    clear_lane_flags();

    // expectations
    stop_at_limit       = 1'b1;
    applied_vector      = 16'hFFFF;
    held_disable        = 16'h0;
    hold_starts         = 1'b0;
    expect_orphan       = 1'b0;
    expect_mask_change  = 1'b0;
    expect_length_error = 1'b0;
    expect_no_lane      = 1'b0;
    strict_flags        = 1'b0;

    // scheduler
    check_gaps        = 1'b1;
    exact_late        = 1'b0;
    check_ready_trace = 1'b0;
    hole_left         = 0;
    unchecked_open    = 0;
    issue_next        = 0;
    issue_wait        = -1;
    held              = 0;
    stream_next       = 0;
    stream_wait       = -1;
    stream_query      = -1;
    stream_pass       = 0;
    stream_beat       = 0;
    beat0_offered     = -1;
    gap_known         = 1'b0;
    pass_gapped       = 1'b0;
    previous_gapped   = 1'b0;
    vector_change     = 1'b0;
    previous_op       = 1'b0;
    previous_end      = 0;
    replay_skip       = -1;
    burst_query       = -1;
    orphan_request    = 1'b0;
    core_in_reset     = 1'b0;
    reset_fall        = -100;
    reset_dropped     = 1'b1;
    measure_box       = 1'b0;
    measure_tri       = 1'b0;
  endtask

  // Both domains in reset, then the ring length. Checking is off meanwhile,
  // as at the start of the simulation.
  task automatic start_part();
    while (!all_done())
      @(negedge core_clk);
    checking     = 1'b0;
    scheduler_on = 1'b0;
    iss_valid    = 1'b0;
    opd_valid    = 1'b0;
    opd_last     = 1'b0;
    ring_shift   = 1'b0;
    ring_update  = 1'b0;
    ring_in      = 1'b0;
    clear_bench_state();

    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_discover();
    @(negedge core_clk);
    checking = 1'b1;
    last_progress = cycle;
    scheduler_on = 1'b1;
  endtask

  task automatic run_part(input string name);
    start_part();
    case (name)
      "workload":         test_workload();
      "masks":            test_masks();
      "corners":          test_corners();
      "disable":          test_disable();
      "errors":           test_errors();
      "core_reset":       test_core_reset();
      "ring_reset":       test_ring_reset();
      "random":           test_random();
      "slab_infinite":    test_slab_infinite();
      "reset_toggles":    test_reset_toggles();
      "ring_reset_alone": test_ring_reset_alone();
      "late_start":       test_late_start();
      "pass_gap":         test_pass_gap();
      "disabled_clear":   test_disabled_clear();
      default:            fail($sformatf("unknown test %s", name));
    endcase
    $display("part %s done at cycle %0d, %0d errors so far", name, cycle, errors);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  string parts [$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    load_pool(BOX_RANDOM, "tests/cases/box_random.hex", 1'b0);
    load_pool(BOX_CORNER, "tests/cases/box_corner.hex", 1'b0);
    load_pool(TRI_RANDOM, "tests/cases/triangle_random.hex", 1'b1);
    load_pool(TRI_CORNER, "tests/cases/triangle_corner.hex", 1'b1);
    load_pool(BOX_EDGE, "tests/cases/box_edge.hex", 1'b0);
    load_pool(TRI_EDGE, "tests/cases/triangle_edge.hex", 1'b1);
    load_pool(BOX_SLAB, "tests/cases/box_slab.hex", 1'b0);

    // A folded run takes its parts in turn, each from both resets. pass_gap
    // comes first in its run, because it counts every failing cycle and a
    // stop at MAX_ERRORS in an earlier part would cut that short. run_part is
    // called from one place only, because the compiled bench inlines every
    // call of it with all the tests.
    case (test_name)
      "reset_domains": parts = '{"core_reset", "reset_toggles"};
      "ring_resets":   parts = '{"ring_reset", "ring_reset_alone"};
      "stream_gaps":   parts = '{"pass_gap", "late_start"};
      "flag_clears":   parts = '{"errors", "disabled_clear"};
      default:         parts = '{test_name};
    endcase
    foreach (parts[index])
      run_part(parts[index]);

    if (test_name == "workload") begin
      $display("FIGURE lanes %0d", lanes);
      if (box_threads == 0 || tri_queries == 0 || box_latency_max == 0)
        fail("workload measured nothing");
      else begin
        $display("FIGURE box_cycles_per_node %0.4f", real'(box_last_beat - box_first_beat + 1) / real'(box_threads));
        $display("FIGURE triangle_cycles_per_query %0.4f",
                 real'(tri_last_beat - tri_first_beat + 1 + TRI_IDLE) / real'(tri_queries));
        $display("FIGURE box_latency_cycles %0d", box_latency_max);
        // The windows hold only back to back passes of one type.
        if (box_last_beat - box_first_beat + 1 != 32 * box_passes)
          fail($sformatf("box window of %0d passes took %0d cycles, not %0d", box_passes,
                         box_last_beat - box_first_beat + 1, 32 * box_passes));
        if (tri_last_beat - tri_first_beat + 1 + TRI_IDLE != (17 + TRI_IDLE) * tri_passes)
          fail($sformatf("triangle window of %0d passes took %0d cycles, not %0d", tri_passes,
                         tri_last_beat - tri_first_beat + 1 + TRI_IDLE, (17 + TRI_IDLE) * tri_passes));
        $display("FIGURE window_start_ns %0.1f", window_start);
        $display("FIGURE window_end_ns %0.1f", window_end);
      end
    end
    if (ready_drops > 0)
      $display("opd_ready low in %0d cycles inside passes, first at cycle %0d, last at cycle %0d", ready_drops,
               ready_drop_first, ready_drop_last);
    else
      $display("opd_ready high in every cycle inside a pass");
    $display("FIGURE cycles %0d", cycle);
    $display("queries %0d, result beats %0d", queries_before + query_count, result_beats);
    if (box_latency_max > 0)
      $display("box latency %0d to %0d cycles", box_latency_min, box_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #400us;
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
