// ----------------------------------------------------------------------------
// rtu_sort4.sv : order four hit children by entry distance
// ----------------------------------------------------------------------------

module rtu_sort4
(
  input  logic        clock,
  input  logic        control_clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [31:0] key_0,
  input  logic [31:0] key_1,
  input  logic [31:0] key_2,
  input  logic [31:0] key_3,
  input  logic [3:0]  hit,

  output logic        out_valid,
  output logic [14:0] result,
  output logic        busy
);

  // ==========================================================================
  // Stage 1: rank of every hit child
  // ==========================================================================

  logic [3:0][31:0] key;
  logic [3:0][3:0]  ahead;
  logic [3:0][1:0]  rank;

  // keys order like the entry distances
  assign key[0] = key_0;
  assign key[1] = key_1;
  assign key[2] = key_2;
  assign key[3] = key_3;

  // ahead[i][j]: hit child j takes a slot before child i, ties by index
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (j < i)
          ahead[i][j] = hit[j] && key[j] <= key[i];
        else if (j > i)
          ahead[i][j] = hit[j] && key[j] < key[i];
        else
          ahead[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++)
      rank[i] = 2'(ahead[i][0]) + 2'(ahead[i][1]) + 2'(ahead[i][2]) + 2'(ahead[i][3]);
  end

  logic            valid_1;
  logic [3:0][1:0] rank_1;
  logic [3:0]      hit_1;
  logic            clock_1;

  rtu_clock_gate gate_1 (.clock(clock), .enable(in_valid), .test_enable(scan_en), .gated_clock(clock_1));

  always_ff @(posedge clock_1) begin
    rank_1 <= rank;
    hit_1  <= hit;
  end

  // ==========================================================================
  // Stage 2: slots, mask and count
  // ==========================================================================

  logic [3:0][1:0] slot;
  logic [2:0]      count;
  logic            clock_2;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot[s] = 2'd0;
      for (int i = 0; i < 4; i++)
        slot[s] = slot[s] | ((hit_1[i] && rank_1[i] == 2'(s)) ? 2'(i) : 2'd0);
    end
  end

  assign count = 3'(hit_1[0]) + 3'(hit_1[1]) + 3'(hit_1[2]) + 3'(hit_1[3]);

  rtu_clock_gate gate_2 (.clock(clock), .enable(valid_1), .test_enable(scan_en), .gated_clock(clock_2));

  always_ff @(posedge clock_2)
    result <= {count, hit_1, slot[3], slot[2], slot[1], slot[0]};

  always_ff @(posedge control_clock) begin
    if (!reset_n) begin
      valid_1   <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_1   <= in_valid;
      out_valid <= valid_1;
    end
  end

  assign busy = valid_1 || out_valid;

endmodule
