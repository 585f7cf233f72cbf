// =============================================================================
// scan_shift_tb.sv : scan shift of a placed or final netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN = 128;

  // ---------------------------------------------------------------------------
  // Shift mode
  // ---------------------------------------------------------------------------
  // Both clocks at 100 MHz. The ring clock runs a quarter period behind, since
  // the two are asynchronous and no chain mixes them.
  logic                core_clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                scan_en  = 1'b1;
  logic [CHAINS-1:0]   scan_in  = '0;
  wire  [CHAINS-1:0]   scan_out;

  `include "scan_dut.svh"

  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  localparam int STEPS = longest() + PATTERN;

  bit stream [CHAINS][STEPS];
  int checked [CHAINS];
  int errors [CHAINS];
  int core_step = 0;
  int ring_step = 0;
  bit running = 1'b0;

  // A bit put on scan_in before edge n leaves the chain of length L after
  // edge n + L - 1, inverted once for every flop.
  task automatic shift(input bit ring, input int step);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_RING[chain] != ring || step >= STEPS) continue;
      if (step >= LENGTH[chain] && step < LENGTH[chain] + PATTERN) begin
        checked[chain]++;
        if (scan_out[chain] !== (stream[chain][step - LENGTH[chain]] ^ LENGTH[chain][0])) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: bit %0d left as %b, %b expected", chain, step - LENGTH[chain],
                     scan_out[chain], stream[chain][step - LENGTH[chain]] ^ LENGTH[chain][0]);
          end
          errors[chain]++;
        end
      end
      scan_in[chain] = stream[chain][step];
    end
  endtask

  always @(negedge core_clk) begin
    if (running) begin
      shift(1'b0, core_step);
      core_step++;
    end
  end

  always @(negedge ring_clk) begin
    if (running) begin
      shift(1'b1, ring_step);
      ring_step++;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < STEPS; step++) stream[chain][step] = 1'($urandom);
    end

    running = 1'b1;
    wait (core_step >= STEPS && ring_step >= STEPS);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != PATTERN || errors[chain] != 0) begin
        failed++;
        $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, LENGTH[chain],
                 ON_RING[chain] ? "ring_clk" : "core_clk", errors[chain], checked[chain]);
      end else begin
        $display("chain %0d: %0d flops, %s, %0d bits out as expected", chain, LENGTH[chain],
                 ON_RING[chain] ? "ring_clk" : "core_clk", PATTERN);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS %0d chains, %0d steps", CHAINS, STEPS);
    $finish;
  end

endmodule
