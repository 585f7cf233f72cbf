// =============================================================================
// top_reset_tb.sv : four-state reset of each domain of rtu_top
// =============================================================================

`timescale 1ns/1ps

module top_reset_tb;

  localparam realtime CORE_PERIOD = 1.0666;
  localparam realtime RING_PERIOD = 10.0;

  // The interface holds the control outputs at 0 from the fifth core edge of
  // a reset on, so checks start with the sixth.
  localparam int CORE_ACTED = 5;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic          core_clk    = 1'b0;
  logic          core_rst_n  = 1'b1;
  logic          iss_valid   = 1'b0;
  wire           iss_ready;
  logic          iss_op      = 1'b0;
  logic [7:0]    iss_tag     = '0;
  logic [7:0]    iss_dst     = '0;
  logic          opd_valid   = 1'b0;
  wire           opd_ready;
  logic [1023:0] opd_data    = '0;
  logic [31:0]   opd_mask    = '0;
  logic          opd_last    = 1'b0;
  wire           opd_replay;
  wire           res_valid;
  wire  [31:0]   res_mask;
  wire  [1023:0] res_data;
  wire  [7:0]    res_tag;
  wire  [7:0]    res_reg;
  logic          ring_clk    = 1'b0;
  logic          ring_rst_n  = 1'b1;
  logic          ring_in     = 1'b0;
  wire           ring_out;
  logic          ring_shift  = 1'b0;
  logic          ring_update = 1'b0;
  logic          scan_en     = 1'b0;
  logic [29:0]   scan_in     = '0;
  wire  [29:0]   scan_out;

  rtu_top dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------
  bit check_core = 1'b0;
  bit check_ring = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknown = 0;

  int      unknown_cycles [string];
  realtime last_unknown [string];

  task automatic report(input string name, input int width, input bit has_x);
    if (has_x) begin
      if (!unknown_cycles.exists(name)) begin
        $display("%0.1f ns: %s (%0d bits) is unknown", $realtime, name, width);
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
      last_unknown[name] = $realtime;
      unknown++;
    end
  endtask

  always @(posedge core_clk) begin
    if (check_core) begin
      #(CORE_PERIOD / 4);
      core_checks++;
      report("iss_ready", 1, $isunknown(iss_ready));
      report("opd_ready", 1, $isunknown(opd_ready));
      report("opd_replay", 1, $isunknown(opd_replay));
      report("res_valid", 1, $isunknown(res_valid));
      report("res_mask", 32, $isunknown(res_mask));
      report("res_tag", 8, $isunknown(res_tag));
      report("res_reg", 8, $isunknown(res_reg));
    end
  end

  always @(posedge ring_clk) begin
    if (check_ring) begin
      #(RING_PERIOD / 4);
      ring_checks++;
      report("ring_out", 1, $isunknown(ring_out));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic reset_core(input bit judged);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(CORE_ACTED);
    check_core = judged;
    core_cycles(12 - CORE_ACTED);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_ring(input bit judged);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(1);
    ring_rst_n = 1'b1;
    check_ring = judged;
  endtask

  // One box query of sixteen threads once the ports are ready
  task automatic box_query();
    int waited = 0;
    while (iss_ready !== 1'b1 || opd_ready !== 1'b1) begin
      core_cycles(1);
      if (++waited > 64) begin
        $display("%0.1f ns: ready outputs still low 64 cycles after reset", $realtime);
        unknown++;
        return;
      end
    end
    iss_valid = 1'b1;
    iss_tag   = 8'h5a;
    iss_dst   = 8'd40;
    for (int beat = 0; beat < 32; beat++) begin
      opd_valid = 1'b1;
      opd_mask  = 32'h0000_ffff;
      opd_last  = beat == 31;
      for (int thread = 0; thread < 32; thread++) begin
        opd_data[32 * thread +: 32] = 32'h3f80_0000 + (beat << 16) + thread;
      end
      core_cycles(1);
      iss_valid = 1'b0;
    end
    opd_valid = 1'b0;
    opd_last  = 1'b0;
  endtask

  // The ring shifts a known frame, captures, shifts it out and updates.
  task automatic ring_traffic();
    for (int bit_index = 0; bit_index < 60; bit_index++) begin
      ring_shift = 1'b1;
      ring_in    = bit_index[0] ^ bit_index[2];
      ring_cycles(1);
    end
    ring_in    = 1'b0;
    ring_shift = 1'b1;
    ring_update = 1'b1;
    ring_cycles(1);
    ring_update = 1'b0;
    ring_cycles(60);
    ring_shift  = 1'b0;
    ring_update = 1'b1;
    ring_cycles(1);
    ring_update = 1'b0;
    ring_cycles(4);
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  // core: the ring is reset and keeps shifting while the core domain, left
  // unknown, gets its own reset alone.
  // ring: both domains are reset at power-up, the ring shifts ones in, and
  // then the ring alone is reset while the core runs.
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "";

    if (test == "core") begin
      reset_ring(1'b0);
      fork
        ring_traffic();
        begin
          core_cycles(20);
          reset_core(1'b1);
          box_query();
          core_cycles(60);
        end
      join
    end else if (test == "ring") begin
      // Power-up resets the ring before the core leaves reset, as the
      // interface requires, so the core never captures an unknown vector.
      reset_ring(1'b0);
      reset_core(1'b0);
      ring_shift = 1'b1;
      ring_in    = 1'b1;
      ring_cycles(6);
      reset_ring(1'b1);
      ring_traffic();
    end else begin
      $display("RESET FAIL no scenario: +test=core or +test=ring");
      $fatal(1, "no scenario");
    end

    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d checks, last at %0.1f ns", name, unknown_cycles[name], last_unknown[name]);
    end
    if (unknown != 0 || (test == "core" ? core_checks : ring_checks) == 0) begin
      $display("RESET FAIL %s: %0d unknown outputs in %0d core and %0d ring checks", test, unknown,
               core_checks, ring_checks);
      $fatal(1, "unknown control outputs after reset");
    end
    $display("RESET PASS %s: %0d core and %0d ring checks", test, core_checks, ring_checks);
    $finish;
  end

  initial begin
    #50us;
    $display("RESET FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
