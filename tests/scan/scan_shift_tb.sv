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
  `include "scan_held.svh"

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

  // Captures go on after the pattern while the chains still shift, so the
  // stream runs on for as many bits as there are captures at most.
  localparam int CAPTURES = 32;
  localparam int TAIL     = CAPTURES;

  bit stream [CHAINS][STEPS + TAIL];
  int checked [CHAINS];
  int errors [CHAINS];
  int core_step = 0;
  int ring_step = 0;
  bit running = 1'b0;

  // A bit put on scan_in before edge n leaves the chain of length L after
  // edge n + L - 1, inverted once for every flop.
  task automatic shift(input bit ring, input int step);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ON_RING[chain] != ring || step >= STEPS + TAIL) continue;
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
  // Held outputs
  // ---------------------------------------------------------------------------
  // Each held output is sampled one nanosecond after every shift edge and at
  // every falling edge, of both clocks, while scan_en is high.
  localparam int SLOTS = HELD > 0 ? HELD : 1;

  int      held_samples = 0;
  int      held_high [SLOTS];
  realtime held_first [SLOTS];
  logic    held_value [SLOTS];

  task automatic sample_held();
    if (!running || scan_en !== 1'b1) return;
    held_samples++;
    for (int index = 0; index < HELD; index++) begin
      if (held_port[index] !== 1'b0) begin
        if (held_high[index] == 0) begin
          held_first[index] = $realtime;
          held_value[index] = held_port[index];
        end
        held_high[index]++;
      end
    end
  endtask

  always @(posedge core_clk) #1 sample_held();
  always @(posedge ring_clk) #1 sample_held();
  always @(negedge core_clk) sample_held();
  always @(negedge ring_clk) sample_held();

  // Scan input of each held register's chain at every edge of its clock.
  // Flop p then holds the bit of p edges before, inverted p times.
  bit loaded [SLOTS][$];

  always @(posedge core_clk) begin
    if (running) begin
      for (int index = 0; index < HELD; index++)
        if (!ON_RING[HELD_CHAIN[index]]) loaded[index].push_back(scan_in[HELD_CHAIN[index]]);
    end
  end

  always @(posedge ring_clk) begin
    if (running) begin
      for (int index = 0; index < HELD; index++)
        if (ON_RING[HELD_CHAIN[index]]) loaded[index].push_back(scan_in[HELD_CHAIN[index]]);
    end
  end

  function automatic logic shifted_in(int index);
    int edges = loaded[index].size();
    int position = HELD_POSITION[index];
    if (edges <= position) return 1'bx;
    return loaded[index][edges - 1 - position] ^ position[0];
  endfunction

  // A capture drops scan_en a nanosecond after a falling core edge, reads
  // ports and registers half a nanosecond later and raises it again before
  // any edge. Captures go on until every register has been seen at 0 and 1.
  int      captures = 0;
  bit      seen [SLOTS][2];
  string   capture_error [SLOTS];

  function automatic bit all_seen();
    for (int index = 0; index < HELD; index++)
      if (capture_error[index] == "" && !(seen[index][0] && seen[index][1])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic capture_held();
    while (captures < CAPTURES && !all_seen()) begin
      @(negedge core_clk);
      #1 scan_en = 1'b0;
      #0.5;
      captures++;
      for (int index = 0; index < HELD; index++) begin
        logic state = held_state[index];
        logic want  = shifted_in(index);
        if (capture_error[index] != "") continue;
        if (state !== want)
          capture_error[index] = $sformatf("finds %s at %b at %0.3f ns where the chain loaded %b",
                                           HELD_FLOP[index], state, $realtime, want);
        else if (held_port[index] !== state)
          capture_error[index] = $sformatf("reads %b at %0.3f ns where %s holds %b",
                                           held_port[index], $realtime, HELD_FLOP[index], state);
        else
          seen[index][state] = 1'b1;
      end
      #0.5 scan_en = 1'b1;
    end
  endtask

  function automatic int report_held();
    int failed = 0;
    for (int index = 0; index < HELD; index++) begin
      string shift;
      string capture;
      bit    good;
      if (held_samples == 0)
        shift = "not sampled";
      else if (held_high[index] == 0)
        shift = $sformatf("0 in all %0d samples", held_samples);
      else
        shift = $sformatf("not 0 in %0d of %0d samples, first %b at %0.3f ns", held_high[index], held_samples,
                          held_value[index], held_first[index]);
      if (capture_error[index] != "")
        capture = capture_error[index];
      else if (seen[index][0] && seen[index][1])
        capture = $sformatf("follows %s (chain %0d flop %0d) at 0 and 1 in %0d captures", HELD_FLOP[index],
                            HELD_CHAIN[index], HELD_POSITION[index], captures);
      else if (seen[index][0] || seen[index][1])
        capture = $sformatf("saw %s only at %0d in %0d captures", HELD_FLOP[index], seen[index][1], captures);
      else
        capture = $sformatf("saw %s in none of %0d captures", HELD_FLOP[index], captures);
      good = held_samples > 0 && held_high[index] == 0 && capture_error[index] == "" &&
             seen[index][0] && seen[index][1];
      if (!good) failed++;
      $display("held %s: %s shift %s; capture %s", HELD_NAME[index], good ? "PASS" : "FAIL", shift, capture);
    end
    return failed;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int failed;
    int held_failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = 0; step < STEPS; step++) stream[chain][step] = 1'($urandom);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int step = STEPS; step < STEPS + TAIL; step++) stream[chain][step] = 1'($urandom);
    end

    running = 1'b1;
    wait (core_step >= STEPS && ring_step >= STEPS);
    if (HELD > 0) capture_held();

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
    held_failed = report_held();
    if (failed != 0) $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    if (held_failed != 0) $display("SCAN FAIL %0d of %0d held outputs", held_failed, HELD);
    if (failed != 0 || held_failed != 0) $fatal(1, "scan shift failed");
    if (HELD > 0)
      $display("SCAN PASS %0d chains, %0d steps, %0d outputs held low", CHAINS, STEPS, HELD);
    else
      $display("SCAN PASS %0d chains, %0d steps", CHAINS, STEPS);
    $finish;
  end

endmodule
