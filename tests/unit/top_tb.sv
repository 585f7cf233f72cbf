// ----------------------------------------------------------------------------
// top_tb.sv : block testbench that plays a script and logs the ports
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module top_tb #(
  parameter int LANES = 16
) ();

  localparam int MAX_QUERIES = 512;
  localparam int MAX_EVENTS  = 64;
  localparam int RING_BITS   = 4 + 3 * LANES;

  // query flags
  localparam int FLAG_ORPHAN      = 1;
  localparam int FLAG_BAD_LAST    = 2;
  localparam int FLAG_MASK_CHANGE = 4;
  localparam int FLAG_SAME_CYCLE  = 8;

  // event kinds
  localparam int EVENT_RING_WRITE = 1;
  localparam int EVENT_RING_READ  = 2;
  localparam int EVENT_CORE_RESET = 3;
  localparam int EVENT_RING_RESET = 4;
  localparam int EVENT_RING_SHIFT = 5;

  // ==========================================================================
  // Clocks and block
  // ==========================================================================

  logic          core_clk    = 1'b0;
  logic          ring_clk    = 1'b0;
  logic          core_rst_n  = 1'b0;
  logic          ring_rst_n  = 1'b0;
  logic          iss_valid   = 1'b0;
  logic          iss_op      = 1'b0;
  logic [7:0]    iss_tag     = '0;
  logic [7:0]    iss_dst     = '0;
  logic          iss_ready;
  logic          opd_valid   = 1'b0;
  logic [1023:0] opd_data    = '0;
  logic [31:0]   opd_mask    = '0;
  logic          opd_last    = 1'b0;
  logic          opd_ready;
  logic          opd_replay;
  logic          res_valid;
  logic [31:0]   res_mask;
  logic [1023:0] res_data;
  logic [7:0]    res_tag;
  logic [7:0]    res_reg;
  logic          ring_in     = 1'b0;
  logic          ring_out;
  logic          ring_shift  = 1'b0;
  logic          ring_update = 1'b0;
  logic [29:0]   scan_out;

  always #533 core_clk = ~core_clk;
  always #5167 ring_clk = ~ring_clk;

  rtu_top #(
    .LANES (LANES)
  ) dut (
    .core_clk, .core_rst_n,
    .iss_valid, .iss_ready, .iss_op, .iss_tag, .iss_dst,
    .opd_valid, .opd_ready, .opd_data, .opd_mask, .opd_last, .opd_replay,
    .res_valid, .res_mask, .res_data, .res_tag, .res_reg,
    .ring_clk, .ring_rst_n, .ring_in, .ring_out, .ring_shift, .ring_update,
    .scan_en (1'b0), .scan_in (30'd0), .scan_out
  );

  // ==========================================================================
  // Script
  // ==========================================================================

  int            query_count;
  int            query_op       [MAX_QUERIES];
  int            query_tag      [MAX_QUERIES];
  int            query_dst      [MAX_QUERIES];
  logic [31:0]   query_mask     [MAX_QUERIES];
  int            query_wait     [MAX_QUERIES];
  int            query_gap      [MAX_QUERIES];
  int            query_flags    [MAX_QUERIES];
  logic [1023:0] query_data     [MAX_QUERIES*32];
  int            event_count;
  int            event_cycle    [MAX_EVENTS];
  int            event_kind     [MAX_EVENTS];
  logic [63:0]   event_value    [MAX_EVENTS];
  int            end_cycle;
  int            log_file;

  initial begin
    string script_name;
    string log_name;
    int    script;
    int    scanned;

    if (!$value$plusargs("script=%s", script_name)) begin
      $fatal(1, "no +script");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    script = $fopen(script_name, "r");
    if (script == 0) begin
      $fatal(1, "cannot open %s", script_name);
    end
    log_file = $fopen(log_name, "w");

    scanned = $fscanf(script, "%d %d %d\n", query_count, event_count, end_cycle);
    if (scanned != 3 || query_count > MAX_QUERIES || event_count > MAX_EVENTS) begin
      $fatal(1, "bad script header");
    end
    for (int i = 0; i < query_count; i++) begin
      scanned = $fscanf(script, "%d %d %d %h %d %d %d\n", query_op[i], query_tag[i], query_dst[i],
                        query_mask[i], query_wait[i], query_gap[i], query_flags[i]);
      if (scanned != 7) begin
        $fatal(1, "bad query %0d", i);
      end
      for (int b = 0; b < (query_op[i] == 1 ? 17 : 32); b++) begin
        scanned = $fscanf(script, "%h\n", query_data[32*i+b]);
        if (scanned != 1) begin
          $fatal(1, "bad data of query %0d", i);
        end
      end
    end
    for (int i = 0; i < event_count; i++) begin
      scanned = $fscanf(script, "%d %d %h\n", event_cycle[i], event_kind[i], event_value[i]);
      if (scanned != 3) begin
        $fatal(1, "bad event %0d", i);
      end
    end
    $fclose(script);
  end

  // ==========================================================================
  // Core side: issue and operand drivers, port log
  // ==========================================================================

  int   cycle = 0;
  int   issue_next = 0;
  int   stream_query = 0;
  int   stream_pass = 0;
  int   stream_beat = 0;
  logic streaming = 1'b0;
  int   gap_left = 0;
  logic issued [MAX_QUERIES];
  int   reset_left = 0;
  int   reset_cycle = -100;
  int   wait_left = 0;
  logic issue_waits_for_stream;

  initial begin
    for (int i = 0; i < MAX_QUERIES; i++) begin
      issued[i] = 1'b0;
    end
  end

  // sample at the edge, drive 100 ps after it
  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // handshakes of this edge
    if (core_rst_n && iss_valid && iss_ready) begin
      $fdisplay(log_file, "I %0d %0d", cycle, issue_next);
      issued[issue_next] = 1'b1;
      issue_next = issue_next + 1;
      wait_left = issue_next < query_count ? query_wait[issue_next] : 0;
    end
    if (core_rst_n && opd_valid && opd_ready) begin
      $fdisplay(log_file, "B %0d %0d %0d %0d %0d", cycle, stream_query, stream_pass, stream_beat,
                opd_replay);
      if (stream_beat == 0) begin
        $fdisplay(log_file, "Q %0d %0d %h", cycle, stream_query, dut.lane_enable);
      end
      if (opd_last_expected(stream_query, stream_beat)) begin
        if (opd_replay && (query_flags[stream_query] & FLAG_ORPHAN) == 0) begin
          stream_pass = stream_pass + 1;
          stream_beat = 0;
        end else begin
          streaming = 1'b0;
          gap_left = stream_query + 1 < query_count ? query_gap[stream_query+1] : 0;
          stream_query = stream_query + 1;
          stream_pass = 0;
          stream_beat = 0;
        end
      end else begin
        stream_beat = stream_beat + 1;
      end
    end else if (core_rst_n && opd_valid && !opd_ready) begin
      if (stream_beat != 0 && (query_flags[stream_query] & FLAG_ORPHAN) == 0) begin
        $fdisplay(log_file, "X %0d ready_low_in_pass", cycle);
      end
    end
    if (res_valid) begin
      $fdisplay(log_file, "R %0d %h %0d %0d %h", cycle, res_mask, res_tag, res_reg, res_data);
    end
    if (opd_replay && !streaming && core_rst_n && cycle > reset_cycle + 8) begin
      $fdisplay(log_file, "X %0d replay_outside_pass", cycle);
    end
    $fdisplay(log_file, "P %0d %0d %0d %0d %0d %0d %h %0d", cycle, iss_ready, opd_ready, core_rst_n, opd_replay,
              res_valid, res_mask, ring_out);
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.lane_valid[lane] && dut.lane_beat[lane] == 5'd0) begin
        $fdisplay(log_file, "L %0d %0d %0d %h", cycle, lane, dut.lane_active[lane], dut.lane_data[lane]);
      end
    end

    #100;
    drive();
  end

  function automatic logic opd_last_expected(input int query, input int beat);
    return beat == (query_op[query] == 1 ? 16 : 31);
  endfunction

  task automatic drive();
    int event_index;

    // core reset events
    for (event_index = 0; event_index < event_count; event_index++) begin
      if (event_kind[event_index] == EVENT_CORE_RESET && event_cycle[event_index] == cycle) begin
        reset_left = int'(event_value[event_index]);
        reset_cycle = cycle;
        $fdisplay(log_file, "C %0d reset", cycle);
        // queries in flight are dropped: restart after the last issued one
        if (streaming) begin
          stream_query = stream_query + 1;
        end
        while (stream_query < issue_next) begin
          stream_query = stream_query + 1;
        end
        streaming = 1'b0;
        stream_pass = 0;
        stream_beat = 0;
        gap_left = 0;
      end
    end
    if (reset_left > 0) begin
      core_rst_n = 1'b0;
      reset_left = reset_left - 1;
    end else begin
      core_rst_n = 1'b1;
    end
    if (cycle < 8) begin
      core_rst_n = 1'b0;
    end

    // issue
    issue_waits_for_stream = 1'b0;
    if (issue_next < query_count && (query_flags[issue_next] & FLAG_ORPHAN) != 0) begin
      issued[issue_next] = 1'b1;
      issue_next = issue_next + 1;
      wait_left = issue_next < query_count ? query_wait[issue_next] : 0;
    end
    if (issue_next < query_count && (query_flags[issue_next] & FLAG_SAME_CYCLE) != 0) begin
      issue_waits_for_stream = !(stream_query == issue_next && !streaming && gap_left == 0 && opd_ready
                                 && iss_ready);
    end
    if (issue_next < query_count && wait_left == 0 && !issue_waits_for_stream) begin
      iss_valid = 1'b1;
      iss_op    = query_op[issue_next][0];
      iss_tag   = 8'(query_tag[issue_next]);
      iss_dst   = 8'(query_dst[issue_next]);
    end else begin
      iss_valid = 1'b0;
      if (wait_left > 0) begin
        wait_left = wait_left - 1;
      end
    end

    // operands
    if (!streaming && stream_query < query_count) begin
      if (gap_left > 0) begin
        gap_left = gap_left - 1;
      end else if (issued[stream_query] || (iss_valid && iss_ready && issue_next == stream_query)) begin
        streaming = 1'b1;
      end
    end
    if (streaming) begin
      opd_valid = 1'b1;
      opd_data  = query_data[32*stream_query+stream_beat];
      opd_mask  = query_mask[stream_query];
      opd_last  = opd_last_expected(stream_query, stream_beat);
      if ((query_flags[stream_query] & FLAG_MASK_CHANGE) != 0 && stream_beat == 5) begin
        opd_mask = ~query_mask[stream_query];
      end
      if ((query_flags[stream_query] & FLAG_BAD_LAST) != 0 && stream_beat == 3) begin
        opd_last = 1'b1;
      end
    end else begin
      opd_valid = 1'b0;
      opd_last  = 1'b0;
    end

    if (cycle >= end_cycle) begin
      $fdisplay(log_file, "E %0d", cycle);
      $fclose(log_file);
      $finish;
    end
  endtask

  // ==========================================================================
  // Ring side
  // ==========================================================================

  int ring_event = 0;

  task automatic ring_step(input logic shift, input logic update, input logic data);
    ring_shift  <= shift;
    ring_update <= update;
    ring_in     <= data;
    @(posedge ring_clk);
    ring_shift  <= 1'b0;
    ring_update <= 1'b0;
  endtask

  initial begin
    logic [RING_BITS-1:0] vector;
    logic [RING_BITS-1:0] readout;
    logic                 found;

    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    forever begin
      // events that are due run back to back, so a shift can follow a ring
      // reset in the first ring cycle
      found = 1'b0;
      if (ring_event < event_count && event_kind[ring_event] == EVENT_CORE_RESET) begin
        ring_event = ring_event + 1;
        found = 1'b1;
      end else if (ring_event < event_count && event_cycle[ring_event] <= cycle) begin
        found = 1'b1;
        vector = RING_BITS'(event_value[ring_event]);
        $fdisplay(log_file, "S %0d %0d %h", cycle, event_kind[ring_event], vector);
        if (event_kind[ring_event] == EVENT_RING_WRITE) begin
          // first bit shifted travels farthest
          for (int b = RING_BITS - 1; b >= 0; b--) begin
            ring_step(1'b1, 1'b0, vector[b]);
          end
          ring_step(1'b0, 1'b1, 1'b0);
          $fdisplay(log_file, "U %0d", cycle);
        end else if (event_kind[ring_event] == EVENT_RING_READ) begin
          ring_step(1'b1, 1'b1, 1'b0);
          for (int b = RING_BITS - 1; b >= 0; b--) begin
            readout[b] = ring_out;
            ring_step(1'b1, 1'b0, 1'b0);
          end
          $fdisplay(log_file, "G %0d %h", cycle, readout);
        end else if (event_kind[ring_event] == EVENT_RING_RESET) begin
          ring_rst_n <= 1'b0;
          repeat (int'(event_value[ring_event])) @(posedge ring_clk);
          ring_rst_n <= 1'b1;
          $fdisplay(log_file, "T %0d", cycle);
        end else if (event_kind[ring_event] == EVENT_RING_SHIFT) begin
          // a pattern shifted straight through the whole ring
          for (int b = 0; b < RING_BITS; b++) begin
            ring_step(1'b1, 1'b0, vector[b]);
          end
          for (int b = 0; b < RING_BITS; b++) begin
            readout[b] = ring_out;
            ring_step(1'b1, 1'b0, 1'b0);
          end
          $fdisplay(log_file, "H %0d %h", cycle, readout);
        end
        ring_event = ring_event + 1;
      end
      if (!found) begin
        @(posedge ring_clk);
      end
    end
  end

endmodule
