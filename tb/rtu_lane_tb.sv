// ----------------------------------------------------------------------------
// rtu_lane_tb.sv : self-checking testbench of one lane tile
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rtu_lane_tb;

  import rtu_pkg::*;

  // ==========================================================================
  // Limits of the bench
  // ==========================================================================

  localparam int MAX_PASSES    = 1024;
  localparam int MAX_ENTRIES   = 2048;
  localparam int POOL_WORDS    = 16384;
  localparam int MAX_ERRORS    = 10;
  localparam int RESET_WINDOW  = 3;
  localparam real RING_PERIOD  = 10.0;

  localparam int BOX_RANDOM    = 0;
  localparam int BOX_CORNER    = 1;
  localparam int TRI_RANDOM    = 2;
  localparam int TRI_CORNER    = 3;
  localparam int BOX_EDGE      = 4;
  localparam int TRI_EDGE      = 5;
  localparam int BOX_SLAB      = 6;

  // expectation of one output cycle
  localparam int SLOT_IDLE     = 0;
  localparam int SLOT_RESULT   = 1;
  localparam int SLOT_FREE     = 2;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  real core_period = 1.0666;

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        ring_clk    = 1'b0;
  logic        ring_rst_n  = 1'b0;
  logic        lane_enable = 1'b1;
  logic        in_valid    = 1'b0;
  logic        in_op       = 1'b0;
  logic [4:0]  in_beat     = '0;
  logic        in_active   = 1'b0;
  logic [31:0] in_data     = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic        ring_in     = 1'b0;
  logic        ring_out;
  logic        ring_shift  = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_disable;
  logic        scan_en     = 1'b0;
  logic [2:0]  scan_in     = '0;
  logic [2:0]  scan_out;

  rtu_lane dut (.*);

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
  int unsigned random_state = 32'h1234_5678;

  always @(posedge core_clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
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

  function automatic int pick_flagged(input int pool, input bit invalid, input bit overflow);
    int start = below(pool_size[pool]);
    for (int step = 0; step < pool_size[pool]; step++) begin
      int entry = pool_first[pool] + (start + step) % pool_size[pool];
      if (entry_invalid[entry] == invalid && entry_overflow[entry] == overflow)
        return entry;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Passes
  // ==========================================================================

  int pass_count = 0;
  bit pass_op       [MAX_PASSES];
  bit pass_active   [MAX_PASSES];
  int pass_entry    [MAX_PASSES];
  int pass_gap      [MAX_PASSES];
  bit pass_enable   [MAX_PASSES];
  bit pass_done     [MAX_PASSES];
  bit previous_op   = 1'b0;
  bit any_pass      = 1'b0;

  // Least idle cycles between two passes; a late triangle after a triangle
  // must leave the 20-cycle grid by GAP_TRI_TO_TRI.
  function automatic int least_gap(input bit from_op, input bit to_op, input bit late);
    if (!from_op && !to_op) return 0;
    if (!from_op && to_op)  return GAP_BOX_TO_TRI;
    if (from_op && !to_op)  return GAP_TRI_TO_BOX;
    return late ? GAP_TRI_TO_TRI : TRI_IDLE;
  endfunction

  // Adds a pass with the least gap plus extra idle cycles.
  function automatic int add_pass(input bit op, input bit active, input int pool, input int extra = 0,
                                  input bit enable = 1'b1);
    int id = pass_count;
    if (id >= MAX_PASSES) begin
      $display("BENCH FAIL pass table full");
      $finish;
    end
    pass_count++;
    pass_op[id]     = op;
    pass_active[id] = active;
    pass_entry[id]  = active ? pick(pool) : pick_flagged(pool, 1'b0, 1'b0);
    pass_gap[id]    = any_pass ? least_gap(previous_op, op, extra > 0) + extra : extra;
    pass_enable[id] = enable;
    pass_done[id]   = 1'b0;
    previous_op = op;
    any_pass = 1'b1;
    return id;
  endfunction

  // ==========================================================================
  // Expected outputs and flags
  // ==========================================================================

  int          slot_kind [longint];
  logic [31:0] slot_word [longint];
  int          slot_pass [longint];
  bit          expect_invalid  = 1'b0;
  bit          expect_overflow = 1'b0;
  longint      last_result_cycle = 0;
  int          results_seen = 0;

  task automatic book_slot(input longint at, input int kind, input logic [31:0] word, input int id);
    if (slot_kind.exists(at) && slot_kind[at] != SLOT_IDLE)
      fail($sformatf("bench: two passes share result cycle %0d", at));
    slot_kind[at] = kind;
    slot_word[at] = word;
    slot_pass[at] = id;
  endtask

  // ==========================================================================
  // Lane bus driver and output checks
  // ==========================================================================

  bit     driver_on    = 1'b0;
  int     drive_pass   = 0;
  int     drive_beat   = 0;
  int     drive_wait   = -1;
  bit     core_in_reset = 1'b0;
  longint reset_fall   = -100;

  task automatic check_output();
    int kind = slot_kind.exists(cycle) ? slot_kind[cycle] : SLOT_IDLE;
    if (core_in_reset || cycle <= reset_fall + RESET_WINDOW) begin
      if (cycle > reset_fall + RESET_WINDOW && out_valid !== 1'b0)
        fail("out_valid high during core reset");
      return;
    end
    if (out_valid !== 1'b0 && out_valid !== 1'b1)
      fail("out_valid is not 0 or 1");
    else if (kind == SLOT_RESULT) begin
      int id = slot_pass[cycle];
      if (out_valid !== 1'b1)
        fail($sformatf("pass %0d (%s, kind %0d): out_valid low where a result is due", id,
                       pass_op[id] ? "triangle" : "box", entry_kind[pass_entry[id]]));
      else if (out_data !== slot_word[cycle])
        fail($sformatf("pass %0d (%s, kind %0d): out_data %08x, expected %08x", id,
                       pass_op[id] ? "triangle" : "box", entry_kind[pass_entry[id]], out_data, slot_word[cycle]));
      results_seen++;
    end else if (kind == SLOT_IDLE && out_valid !== 1'b0)
      fail($sformatf("out_valid high with no result due (out_data %08x)", out_data));
    if (slot_kind.exists(cycle)) begin
      slot_kind.delete(cycle);
      slot_word.delete(cycle);
      slot_pass.delete(cycle);
    end
  endtask

  task automatic drive_step();
    int id;
    int last;
    check_output();
    in_valid = 1'b0;
    if (core_in_reset || drive_pass >= pass_count)
      return;
    id = drive_pass;
    if (drive_beat == 0) begin
      if (drive_wait < 0)
        drive_wait = pass_gap[id];
      if (drive_wait > 0) begin
        drive_wait--;
        return;
      end
      lane_enable = pass_enable[id];
    end
    last = pass_op[id] ? 16 : 31;
    in_valid  = 1'b1;
    in_op     = pass_op[id];
    in_beat   = 5'(drive_beat);
    in_active = pass_active[id];
    in_data   = entry_operand[pass_entry[id]][drive_beat];
    if (drive_beat == last) begin
      int entry = pass_entry[id];
      int latency = pass_op[id] ? LANE_TRI_LATENCY : LANE_BOX_LATENCY;
      for (int index = 0; index < (pass_op[id] ? 4 : 1); index++)
        book_slot(cycle + latency + index, pass_active[id] ? SLOT_RESULT : SLOT_FREE,
                  entry_result[entry][index], id);
      if (pass_active[id]) begin
        expect_invalid  |= entry_invalid[entry];
        expect_overflow |= entry_overflow[entry];
      end
      last_result_cycle = cycle + latency + 4;
      pass_done[id] = 1'b1;
      drive_pass++;
      drive_beat = 0;
      drive_wait = -1;
    end else
      drive_beat++;
  endtask

  always @(negedge core_clk)
    if (checking && driver_on)
      drive_step();

  task automatic wait_done();
    while (drive_pass < pass_count || cycle <= last_result_cycle)
      @(negedge core_clk);
  endtask

  task automatic wait_pass(input int id);
    while (!pass_done[id])
      @(negedge core_clk);
  endtask

  // ==========================================================================
  // Ring segment
  // ==========================================================================

  // The shadow holds the segment after the ring edge that the bench has just
  // set up, so the monitor compares it shortly after that edge.
  logic [2:0] shadow = '0;
  bit         shadow_known = 1'b1;
  bit         disable_shadow = 1'b0;
  bit         toggle_shadow = 1'b0;
  bit         ring_checking = 1'b0;

  always @(posedge ring_clk) begin
    #2;
    if (ring_checking) begin
      if (ring_disable !== disable_shadow)
        fail($sformatf("ring_disable %b, expected %b", ring_disable, disable_shadow));
      if (shadow_known && ring_out !== shadow[2])
        fail($sformatf("ring_out %b, expected %b (segment %b)", ring_out, shadow[2], shadow));
    end
  end

  task automatic ring_step(input bit shift, input bit update, input bit data);
    @(negedge ring_clk);
    ring_shift  = shift;
    ring_update = update;
    ring_in     = data;
    if (shift && !update)
      shadow = {shadow[1:0], data};
    else if (!shift && update) begin
      disable_shadow = shadow[0];
      toggle_shadow  = ~toggle_shadow;
    end else if (shift && update) begin
      shadow = {expect_overflow, expect_invalid, disable_shadow};
      shadow_known = 1'b1;
    end
  endtask

  task automatic ring_idle(input int ring_cycles);
    repeat (ring_cycles) ring_step(1'b0, 1'b0, 1'b0);
  endtask

  // Writes {overflow clear, invalid clear, disable} and updates.
  task automatic ring_write_update(input bit disable_bit, input bit invalid_clear, input bit overflow_clear);
    ring_step(1'b1, 1'b0, overflow_clear);
    ring_step(1'b1, 1'b0, invalid_clear);
    ring_step(1'b1, 1'b0, disable_bit);
    ring_step(1'b0, 1'b1, 1'b0);
    ring_idle(1);
    repeat (16) @(negedge core_clk);
    if (invalid_clear)  expect_invalid  = 1'b0;
    if (overflow_clear) expect_overflow = 1'b0;
  endtask

  // Captures and shifts the segment out; the monitor checks every bit.
  task automatic ring_check();
    ring_idle(6);
    ring_step(1'b1, 1'b1, 1'b0);
    for (int step = 0; step < 3; step++)
      ring_step(1'b1, 1'b0, 1'b0);
    ring_idle(1);
  endtask

  task automatic ring_reset(input bit first_shift);
    @(negedge ring_clk);
    ring_rst_n  = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    shadow = '0;
    disable_shadow = 1'b0;
    toggle_shadow = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_shift = first_shift;
    ring_in    = 1'b1;
    if (first_shift)
      shadow = {shadow[1:0], 1'b1};
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  task automatic core_reset_pulse(input int low_cycles, input int restart_delay);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_fall = cycle;
    in_valid = 1'b0;
    slot_kind.delete();
    slot_word.delete();
    slot_pass.delete();
    // passes cut in the middle are dropped
    if (drive_beat != 0) begin
      drive_pass++;
      drive_beat = 0;
    end
    drive_wait = -1;
    repeat (low_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    expect_invalid  = 1'b0;
    expect_overflow = 1'b0;
    core_in_reset = 1'b0;
    if (drive_pass < pass_count)
      pass_gap[drive_pass] = restart_delay;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  function automatic int pool_of(input bit op, input bit corner);
    return op ? (corner ? TRI_CORNER : TRI_RANDOM) : (corner ? BOX_CORNER : BOX_RANDOM);
  endfunction

  // Back to back passes and every type change at its least gap.
  task automatic test_workload();
    int id;
    for (int index = 0; index < 8; index++)
      id = add_pass(1'b0, 1'b1, BOX_RANDOM);
    for (int index = 0; index < 8; index++)
      id = add_pass(1'b1, 1'b1, TRI_RANDOM);
    for (int index = 0; index < 12; index++)
      id = add_pass(index[0], 1'b1, pool_of(index[0], 1'b0));
    for (int index = 0; index < 6; index++)
      id = add_pass(1'b1, 1'b1, TRI_RANDOM, index[0] ? 0 : below(3));
    for (int index = 0; index < 24; index++) begin
      bit op = next_random() % 2;
      id = add_pass(op, 1'b1, pool_of(op, 1'b0), below(3) == 0 ? below(5) : 0);
    end
    wait_done();
    ring_check();
  endtask

  task automatic test_corners();
    int id;
    int pools [4] = '{BOX_CORNER, TRI_CORNER, BOX_EDGE, TRI_EDGE};
    foreach (pools[index])
      for (int entry = pool_first[pools[index]]; entry < pool_first[pools[index]] + pool_size[pools[index]]; entry++) begin
        id = add_pass(entry_op[entry], 1'b1, pools[index]);
        pass_entry[id] = entry;
      end
    wait_done();
    ring_check();
  endtask

  task automatic test_inactive();
    int id;
    for (int index = 0; index < 60; index++) begin
      bit op = next_random() % 2;
      id = add_pass(op, below(3) != 0, pool_of(op, below(4) == 0), below(4) == 0 ? below(4) : 0);
    end
    wait_done();
    ring_check();
  endtask

  // Every corner record alone, its flags read and cleared before the next,
  // so that each flag is traced to the operation that should raise it.
  task automatic test_flags();
    int id;
    int pools [4] = '{BOX_CORNER, TRI_CORNER, TRI_RANDOM, TRI_EDGE};
    int quiet = 0;
    foreach (pools[index])
      for (int entry = pool_first[pools[index]]; entry < pool_first[pools[index]] + pool_size[pools[index]]; entry++) begin
        bit flagged = entry_invalid[entry] || entry_overflow[entry];
        if (!flagged) begin
          quiet++;
          if (quiet % 8 != 1)
            continue;
        end
        id = add_pass(entry_op[entry], 1'b1, pools[index]);
        pass_entry[id] = entry;
        wait_done();
        ring_check();
        if (flagged)
          ring_write_update(1'b0, 1'b1, 1'b1);
      end
  endtask

  // lane_enable low with passes in flight, inactive traffic while low, and
  // the return with the first beat of a pass.
  task automatic test_enable();
    int id;
    for (int index = 0; index < 4; index++)
      id = add_pass(index[0], 1'b1, pool_of(index[0], 1'b0));
    id = add_pass(1'b0, 1'b1, BOX_RANDOM);
    id = add_pass(1'b0, 1'b0, BOX_RANDOM, 0, 1'b0);
    id = add_pass(1'b1, 1'b0, TRI_RANDOM, 0, 1'b0);
    id = add_pass(1'b1, 1'b0, TRI_RANDOM, 0, 1'b0);
    wait_done();
    repeat (60) @(negedge core_clk);
    id = add_pass(1'b0, 1'b1, BOX_RANDOM, 1, 1'b1);
    id = add_pass(1'b1, 1'b1, TRI_RANDOM);
    id = add_pass(1'b1, 1'b1, TRI_RANDOM);
    id = add_pass(1'b1, 1'b0, TRI_RANDOM, 0, 1'b0);
    wait_done();
    repeat (80) @(negedge core_clk);
    id = add_pass(1'b1, 1'b1, TRI_RANDOM, 1, 1'b1);
    id = add_pass(1'b0, 1'b1, BOX_CORNER);
    id = add_pass(1'b0, 1'b1, BOX_RANDOM);
    wait_done();
    // disabled, idle, then back with a box right after a triangle gap
    lane_enable = 1'b0;
    repeat (40) @(negedge core_clk);
    for (int index = 0; index < 6; index++)
      id = add_pass(index[0], 1'b1, pool_of(index[0], 1'b1));
    wait_done();
    ring_check();
  endtask

  // Segment shifts, updates, captures, flag clears and a ring reset.
  task automatic test_ring();
    int id;
    int invalid_entry  = pick_flagged(BOX_CORNER, 1'b1, 1'b0);
    int overflow_entry = pick_flagged(BOX_CORNER, 1'b0, 1'b1);
    if (invalid_entry < 0 || overflow_entry < 0)
      fail("bench: no corner record raises one flag alone");

    // plain shifts and a hold
    shadow_known = 1'b1;
    for (int step = 0; step < 9; step++)
      ring_step(1'b1, 1'b0, next_random() % 2);
    ring_idle(3);
    ring_check();

    // disable bit through an update
    ring_write_update(1'b1, 1'b0, 1'b0);
    ring_check();

    // each flag set, then cleared alone
    id = add_pass(1'b0, 1'b1, BOX_CORNER);
    pass_entry[id] = invalid_entry;
    id = add_pass(1'b1, 1'b1, TRI_RANDOM);
    pass_entry[id] = pick_flagged(TRI_RANDOM, 1'b0, 1'b0);
    wait_done();
    ring_check();
    id = add_pass(1'b0, 1'b1, BOX_CORNER);
    pass_entry[id] = overflow_entry;
    wait_done();
    ring_check();
    ring_write_update(1'b1, 1'b1, 1'b0);
    ring_check();
    ring_write_update(1'b0, 1'b0, 1'b1);
    ring_check();

    // both set in one pass each, cleared together
    id = add_pass(1'b0, 1'b1, BOX_CORNER);
    pass_entry[id] = invalid_entry;
    id = add_pass(1'b0, 1'b1, BOX_CORNER);
    pass_entry[id] = overflow_entry;
    wait_done();
    ring_check();

    // ring reset in mid-traffic with the toggle at 1: one more update that
    // clears nothing, then the first shift in the next ring cycle
    ring_write_update(1'b0, 1'b0, 1'b0);
    ring_write_update(1'b1, 1'b0, 1'b0);
    if (toggle_shadow != 1'b1)
      fail("bench: update toggle not at 1 before the ring reset");
    for (int index = 0; index < 10; index++)
      id = add_pass(index[0], 1'b1, pool_of(index[0], 1'b0));
    wait_pass(2);
    ring_reset(1'b1);
    ring_step(1'b1, 1'b0, 1'b0);
    ring_step(1'b1, 1'b0, 1'b1);
    ring_idle(2);
    wait_done();
    ring_check();
    ring_write_update(1'b0, 1'b1, 1'b1);
    ring_check();

    test_flags();
  endtask

  // Core reset in a pass and with results in flight, flags cleared by it.
  task automatic test_core_reset();
    int id;
    id = add_pass(1'b0, 1'b1, BOX_CORNER);
    pass_entry[id] = pick_flagged(BOX_CORNER, 1'b1, 1'b0);
    for (int index = 0; index < 6; index++)
      id = add_pass(index[0], 1'b1, pool_of(index[0], 1'b0));
    wait_pass(3);
    repeat (5) @(negedge core_clk);
    core_reset_pulse(20, 0);
    for (int index = 0; index < 6; index++)
      id = add_pass(index[0], 1'b1, pool_of(index[0], 1'b0));
    wait_done();
    ring_check();

    // reset with a triangle in flight and lane_enable low
    id = add_pass(1'b1, 1'b1, TRI_CORNER);
    pass_entry[id] = pick_flagged(TRI_CORNER, 1'b1, 1'b1);
    if (pass_entry[id] < 0)
      fail("bench: no triangle corner record raises both flags");
    id = add_pass(1'b1, 1'b1, TRI_RANDOM);
    wait_pass(id);
    lane_enable = 1'b0;
    repeat (10) @(negedge core_clk);
    core_reset_pulse(8, 1);
    id = add_pass(1'b1, 1'b1, TRI_RANDOM, 0, 1'b1);
    id = add_pass(1'b0, 1'b1, BOX_RANDOM);
    wait_done();
    ring_check();
  endtask

  // Slabs with an infinite inverse direction, every record once back to
  // back, then each again after a triangle and after an idle pass.
  task automatic test_slab_infinite();
    int id;
    for (int entry = pool_first[BOX_SLAB]; entry < pool_first[BOX_SLAB] + pool_size[BOX_SLAB]; entry++) begin
      id = add_pass(1'b0, 1'b1, BOX_SLAB);
      pass_entry[id] = entry;
    end
    for (int entry = pool_first[BOX_SLAB]; entry < pool_first[BOX_SLAB] + pool_size[BOX_SLAB]; entry++) begin
      id = add_pass(entry[0], 1'b1, entry[0] ? TRI_RANDOM : BOX_RANDOM);
      id = add_pass(1'b0, 1'b1, BOX_SLAB);
      pass_entry[id] = entry;
      id = add_pass(1'b0, 1'b0, BOX_RANDOM);
    end
    wait_done();
    ring_check();
  endtask

  task automatic test_random();
    int id;
    for (int index = 0; index < 80; index++) begin
      bit op = next_random() % 2;
      bit active = below(5) != 0;
      id = add_pass(op, active, pool_of(op, below(3) == 0), below(3) == 0 ? below(8) : 0);
    end
    wait_done();
    ring_check();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;

    load_pool(BOX_RANDOM, "tests/cases/box_random.hex", 1'b0);
    load_pool(BOX_CORNER, "tests/cases/box_corner.hex", 1'b0);
    load_pool(TRI_RANDOM, "tests/cases/triangle_random.hex", 1'b1);
    load_pool(TRI_CORNER, "tests/cases/triangle_corner.hex", 1'b1);
    load_pool(BOX_EDGE, "tests/cases/box_edge.hex", 1'b0);
    load_pool(TRI_EDGE, "tests/cases/triangle_edge.hex", 1'b1);
    load_pool(BOX_SLAB, "tests/cases/box_slab.hex", 1'b0);

    // both resets are synchronous at the tile
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge core_clk);
    checking = 1'b1;
    ring_checking = 1'b1;
    driver_on = 1'b1;

    case (test_name)
      "workload":   test_workload();
      "corners":    test_corners();
      "inactive":   test_inactive();
      "enable":     test_enable();
      "ring":       test_ring();
      "core_reset": test_core_reset();
      "random":     test_random();
      "slab_infinite": test_slab_infinite();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    if (results_seen == 0)
      fail("no result was checked");
    $display("FIGURE cycles %0d", cycle);
    $display("passes %0d, result words %0d", pass_count, results_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
