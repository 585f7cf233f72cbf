// ----------------------------------------------------------------------------
// rtu_addcmp.sv : binary32 adder and comparator
// ----------------------------------------------------------------------------

module rtu_addcmp (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] x,
  input  logic [31:0] y,
  input  logic        subtract,
  input  logic        scan_en,
  output logic        out_valid,
  output logic [31:0] sum,
  output logic        invalid,
  output logic        overflow,
  output logic        lt,
  output logic        eq,
  output logic        unordered
);

  // ===========================================================================
  // Valid pipe and stage clocks
  // ===========================================================================

  logic valid_1;
  logic valid_2;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    valid_2 <= valid_1;
  end

  assign out_valid = valid_2;

  logic clock_1;
  logic clock_2;

  rtu_clock_gate gate_1 (.clock(clk), .enable(in_valid), .test_enable(scan_en), .gated_clock(clock_1));
  rtu_clock_gate gate_2 (.clock(clk), .enable(valid_1),  .test_enable(scan_en), .gated_clock(clock_2));

  // ===========================================================================
  // Stage 1: decode, alignment, exact sum, compare
  // ===========================================================================

  // operand classes
  logic [7:0]  exponent_x;
  logic [7:0]  exponent_y;
  logic        sign_x;
  logic        sign_y;
  logic        addend_sign;
  logic        zero_x;
  logic        zero_y;
  logic        inf_x;
  logic        inf_y;
  logic        nan_x;
  logic        nan_y;

  assign exponent_x = x[30:23];
  assign exponent_y = y[30:23];
  assign sign_x = x[31];
  assign sign_y = y[31];
  assign addend_sign = y[31] ^ subtract;
  assign zero_x = ~|exponent_x;
  assign zero_y = ~|exponent_y;
  assign inf_x = (&exponent_x) & ~|x[22:0];
  assign inf_y = (&exponent_y) & ~|y[22:0];
  assign nan_x = (&exponent_x) & |x[22:0];
  assign nan_y = (&exponent_y) & |y[22:0];

  // special results
  logic special_nan;
  logic special_inf;
  logic special_zero;
  logic special_sign;
  logic special_invalid;

  assign special_invalid = inf_x & inf_y & (sign_x ^ addend_sign);
  assign special_nan = nan_x | nan_y | special_invalid;
  assign special_inf = inf_x | inf_y;
  assign special_zero = zero_x & zero_y;
  assign special_sign = special_inf ? (inf_x ? sign_x : addend_sign) : (sign_x & addend_sign);

  // alignment
  logic [7:0]  x_over_y;
  logic [7:0]  y_over_x;
  logic        swap;
  logic [7:0]  distance;
  logic        smaller_zero;
  logic [4:0]  shift;
  logic [23:0] larger;
  logic [23:0] smaller;
  logic [25:0] aligned;
  logic [4:0]  smaller_trailing;
  logic        sticky;

  assign x_over_y = exponent_x - exponent_y;
  assign y_over_x = exponent_y - exponent_x;
  assign swap = exponent_y > exponent_x;
  assign distance = swap ? y_over_x : x_over_y;
  assign smaller_zero = swap ? zero_x : zero_y;
  assign shift = (|distance[7:5] || smaller_zero) ? 5'd31 : distance[4:0];
  assign larger = swap ? {1'b1, y[22:0]} : {1'b1, x[22:0]};
  assign smaller = swap ? {1'b1, x[22:0]} : {1'b1, y[22:0]};
  assign aligned = {smaller, 2'b00} >> shift;

  // A zero operand is shifted out of the window, and the sticky bit comes
  // from the trailing zero count as in the dot product.
  logic [23:0] reversed;

  assign reversed = {<<{smaller}};

  rtu_lzc #(.WIDTH(24)) trailing_zeros (
    .value (reversed),
    .count (smaller_trailing),
    .zero  ()
  );

  assign sticky = ~smaller_zero & ((6'(smaller_trailing) + 6'd2) < 6'(shift));

  // exact sum, bit 0 is the sticky position
  logic [27:0] larger_window;
  logic [27:0] smaller_window;
  logic [27:0] total;
  logic [27:0] difference;
  logic [27:0] reverse;
  logic        effective_subtract;
  logic        negative;
  logic [27:0] magnitude;

  assign larger_window = {1'b0, larger, 3'b000};
  assign smaller_window = {1'b0, aligned, sticky};
  assign total = larger_window + smaller_window;
  assign difference = larger_window - smaller_window;
  assign reverse = smaller_window - larger_window;
  assign effective_subtract = sign_x ^ addend_sign;
  assign negative = effective_subtract & difference[27];
  assign magnitude = effective_subtract ? (negative ? reverse : difference) : total;

  // compare, subnormals read as zero
  logic [30:0] magnitude_x;
  logic [30:0] magnitude_y;
  logic        both_zero;
  logic        same_magnitude;
  logic        x_below_y;
  logic        x_above_y;
  logic        compare_lt;
  logic        compare_eq;

  assign magnitude_x = zero_x ? 31'd0 : x[30:0];
  assign magnitude_y = zero_y ? 31'd0 : y[30:0];
  assign both_zero = zero_x & zero_y;
  assign same_magnitude = magnitude_x == magnitude_y;
  assign x_below_y = magnitude_x < magnitude_y;
  assign x_above_y = magnitude_x > magnitude_y;

  always_comb begin
    if (sign_x != sign_y) begin
      compare_lt = sign_x & ~both_zero;
      compare_eq = both_zero;
    end else begin
      compare_lt = sign_x ? x_above_y : x_below_y;
      compare_eq = same_magnitude;
    end
  end

  // stage 1 registers
  logic [27:0] s1_magnitude;
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic        s1_special_sign;
  logic        s1_invalid;
  logic        s1_lt;
  logic        s1_eq;
  logic        s1_unordered;

  always_ff @(posedge clock_1) begin
    s1_magnitude <= magnitude;
    s1_sign <= negative ? (swap ? sign_x : addend_sign) : (swap ? addend_sign : sign_x);
    s1_exponent <= swap ? exponent_y : exponent_x;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_zero <= special_zero;
    s1_special_sign <= special_sign;
    s1_invalid <= special_invalid & ~(nan_x | nan_y);
    s1_lt <= compare_lt & ~(nan_x | nan_y);
    s1_eq <= compare_eq & ~(nan_x | nan_y);
    s1_unordered <= nan_x | nan_y;
  end

  // ===========================================================================
  // Stage 2: normalize, round to nearest even, pack
  // ===========================================================================

  logic [4:0]  leading;
  logic        cancelled;
  logic [27:0] normalized;
  logic [23:0] kept;
  logic        guard;
  logic        rest;
  logic        increment;
  logic [24:0] rounded;
  logic        carry_out;
  logic [9:0]  exponent;
  logic        overflow_case;
  logic        underflow_case;
  logic [7:0]  exponent_field;
  logic [31:0] packed_sum;

  rtu_lzc #(.WIDTH(28)) leading_zeros (
    .value (s1_magnitude),
    .count (leading),
    .zero  (cancelled)
  );

  assign normalized = s1_magnitude << leading;
  assign kept = normalized[27:4];
  assign guard = normalized[3];
  assign rest = |normalized[2:0];
  assign increment = guard & (rest | kept[0]);
  assign rounded = {1'b0, kept} + 25'(increment);
  assign carry_out = rounded[24];

  assign exponent = {2'b00, s1_exponent} + 10'd1 - 10'(leading);
  assign overflow_case = $signed(exponent) > 10'sd254 || (exponent == 10'd254 && carry_out);
  assign underflow_case = $signed(exponent) < 10'sd0 || (exponent == 10'd0 && !carry_out);
  assign exponent_field = exponent[7:0] + 8'(carry_out);

  always_comb begin
    if (s1_nan) begin
      packed_sum = 32'h7FC0_0000;
    end else if (s1_inf) begin
      packed_sum = {s1_special_sign, 8'hFF, 23'd0};
    end else if (s1_zero) begin
      packed_sum = {s1_special_sign, 31'd0};
    end else if (cancelled) begin
      packed_sum = 32'd0;
    end else if (overflow_case) begin
      packed_sum = {s1_sign, 8'hFF, 23'd0};
    end else if (underflow_case) begin
      packed_sum = {s1_sign, 31'd0};
    end else begin
      packed_sum = {s1_sign, exponent_field, rounded[22:0]};
    end
  end

  // output registers
  logic invalid_result;
  logic overflow_result;

  always_ff @(posedge clock_2) begin
    sum <= packed_sum;
    invalid_result <= s1_invalid;
    overflow_result <= ~(s1_nan | s1_inf | s1_zero | cancelled) & overflow_case;
    lt <= s1_lt;
    eq <= s1_eq;
    unordered <= s1_unordered;
  end

  assign invalid = out_valid & invalid_result;
  assign overflow = out_valid & overflow_result;

endmodule
