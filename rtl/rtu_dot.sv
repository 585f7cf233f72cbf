// ----------------------------------------------------------------------------
// rtu_dot.sv : single-rounding dot product a*b + c*d
// ----------------------------------------------------------------------------

module rtu_dot (
  input  logic        clk,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [31:0] d,
  input  logic [1:0]  mode,
  input  logic        scan_en,
  output logic        out_valid,
  output logic [31:0] result,
  output logic        invalid,
  output logic        overflow
);

  localparam logic [1:0] MODE_RD = 2'd1;
  localparam logic [1:0] MODE_RU = 2'd2;

  // Kogge-Stone carry network of first + second. Bit i of row 0 is the carry
  // out of bits i:0 with no carry in, and of row 1 the same with a carry in.
  // Synthesis keeps a network written out in gates, where it built the sum
  // window of stage 3 as a carry chain. Bits above a narrower operand are
  // constant and fall away.
  function automatic logic [1:0][63:0] prefix_carries(
    input logic [63:0] first,
    input logic [63:0] second
  );
    logic [63:0] group_generate;
    logic [63:0] group_propagate;

    group_generate = first & second;
    group_propagate = first ^ second;
    for (int span = 1; span < 64; span = 2 * span) begin
      for (int index = 63; index >= span; index--) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index-span]);
        group_propagate[index] = group_propagate[index] & group_propagate[index-span];
      end
    end
    return {group_generate | group_propagate, group_generate};
  endfunction

  // ===========================================================================
  // Valid pipe and stage clocks
  // ===========================================================================

  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;

  always_ff @(posedge clk) begin
    valid_1 <= in_valid;
    valid_2 <= valid_1;
    valid_3 <= valid_2;
    valid_4 <= valid_3;
  end

  assign out_valid = valid_4;

  logic clock_1;
  logic clock_2;
  logic clock_3;
  logic clock_4;

  rtu_clock_gate gate_1 (.clock(clk), .enable(in_valid), .test_enable(scan_en), .gated_clock(clock_1));
  rtu_clock_gate gate_2 (.clock(clk), .enable(valid_1),  .test_enable(scan_en), .gated_clock(clock_2));
  rtu_clock_gate gate_3 (.clock(clk), .enable(valid_2),  .test_enable(scan_en), .gated_clock(clock_3));
  rtu_clock_gate gate_4 (.clock(clk), .enable(valid_3),  .test_enable(scan_en), .gated_clock(clock_4));

  // ===========================================================================
  // Stage 1: decode, exponents, carry-save products
  // ===========================================================================

  // operand classes
  logic [3:0][31:0] operand;
  logic [3:0]       operand_zero;
  logic [3:0]       operand_inf;
  logic [3:0]       operand_nan;
  logic [3:0][23:0] significand;
  logic [3:0][4:0]  trailing;

  assign operand = {d, c, b, a};

  for (genvar index = 0; index < 4; index++) begin : decode
    logic [7:0]  exponent_field;
    logic [22:0] fraction;
    logic        saturated;
    logic        fraction_zero;
    logic [23:0] reversed;

    assign exponent_field = operand[index][30:23];
    assign fraction = operand[index][22:0];
    assign saturated = &exponent_field;
    assign fraction_zero = ~|fraction;
    assign operand_zero[index] = ~|exponent_field;
    assign operand_inf[index] = saturated & fraction_zero;
    assign operand_nan[index] = saturated & ~fraction_zero;
    assign significand[index] = {1'b1, fraction};
    assign reversed = {<<{significand[index]}};

    rtu_lzc #(.WIDTH(24)) trailing_zeros (
      .value (reversed),
      .count (trailing[index]),
      .zero  ()
    );
  end

  // product classes
  logic       sign_first;
  logic       sign_second;
  logic       zero_first;
  logic       zero_second;
  logic       inf_first;
  logic       inf_second;
  logic       invalid_product;
  logic       nan_input;
  logic       special_nan;
  logic       special_inf;
  logic       special_zero;
  logic       special_sign;
  logic       mode_rd;

  assign sign_first = a[31] ^ b[31];
  assign sign_second = c[31] ^ d[31];
  assign zero_first = operand_zero[0] | operand_zero[1];
  assign zero_second = operand_zero[2] | operand_zero[3];
  assign inf_first = operand_inf[0] | operand_inf[1];
  assign inf_second = operand_inf[2] | operand_inf[3];
  assign invalid_product = (inf_first & zero_first) | (inf_second & zero_second) | (inf_first & inf_second & (sign_first ^ sign_second));
  assign nan_input = |operand_nan;
  assign mode_rd = mode == MODE_RD;

  assign special_nan = nan_input | invalid_product;
  assign special_inf = inf_first | inf_second;
  assign special_zero = zero_first & zero_second;
  assign special_sign = special_inf ? (inf_first ? sign_first : sign_second) : ((sign_first == sign_second) ? sign_first : mode_rd);

  // exponent sums
  logic [8:0] exponent_first;
  logic [8:0] exponent_second;
  logic [9:0] first_over_second;

  assign exponent_first = {1'b0, a[30:23]} + {1'b0, b[30:23]};
  assign exponent_second = {1'b0, c[30:23]} + {1'b0, d[30:23]};
  assign first_over_second = {2'b00, a[30:23]} + {2'b00, b[30:23]} - {2'b00, c[30:23]} - {2'b00, d[30:23]};

  // products
  logic [47:0] first_sum;
  logic [47:0] first_carry;
  logic [47:0] second_sum;
  logic [47:0] second_carry;

  rtu_multiplier #(.WIDTH(24)) first_multiplier (
    .multiplicand (significand[0]),
    .multiplier   (significand[1]),
    .sum          (first_sum),
    .carry        (first_carry)
  );

  rtu_multiplier #(.WIDTH(24)) second_multiplier (
    .multiplicand (significand[2]),
    .multiplier   (significand[3]),
    .sum          (second_sum),
    .carry        (second_carry)
  );

  // stage 1 registers
  logic [47:0]     s1_first_sum;
  logic [47:0]     s1_first_carry;
  logic [47:0]     s1_second_sum;
  logic [47:0]     s1_second_carry;
  logic [8:0]      s1_exponent_first;
  logic [8:0]      s1_exponent_second;
  logic [9:0]      s1_first_over_second;
  logic [3:0][4:0] s1_trailing;
  logic            s1_zero_first;
  logic            s1_zero_second;
  logic            s1_sign_first;
  logic            s1_sign_second;
  logic [1:0]      s1_mode;
  logic            s1_nan;
  logic            s1_inf;
  logic            s1_zero;
  logic            s1_special_sign;
  logic            s1_invalid;

  always_ff @(posedge clock_1) begin
    s1_first_sum <= first_sum;
    s1_first_carry <= first_carry;
    s1_second_sum <= second_sum;
    s1_second_carry <= second_carry;
    s1_exponent_first <= exponent_first;
    s1_exponent_second <= exponent_second;
    s1_first_over_second <= first_over_second;
    s1_trailing <= trailing;
    s1_zero_first <= zero_first;
    s1_zero_second <= zero_second;
    s1_sign_first <= sign_first;
    s1_sign_second <= sign_second;
    s1_mode <= mode;
    s1_nan <= special_nan;
    s1_inf <= special_inf;
    s1_zero <= special_zero;
    s1_special_sign <= special_sign;
    s1_invalid <= invalid_product & ~nan_input;
  end

  // ===========================================================================
  // Stage 2: product carry-propagate adds, alignment
  // ===========================================================================

  // order and distance, beside the adds
  // A zero product keeps its garbage significand and is shifted out of the
  // window instead, which keeps the exponent decode off the multiplier inputs.
  logic       swap;
  logic [9:0] distance;
  logic       smaller_zero;
  logic [5:0] shift;

  assign swap = s1_zero_first | (~s1_zero_second & s1_first_over_second[9]);
  assign distance = swap ? (10'd0 - s1_first_over_second) : s1_first_over_second;
  assign smaller_zero = swap ? s1_zero_first : s1_zero_second;
  assign shift = (|distance[8:6] || smaller_zero) ? 6'd63 : distance[5:0];

  // products and alignment
  logic [47:0] first_product;
  logic [47:0] second_product;
  logic [47:0] larger;
  logic [47:0] smaller;
  logic [49:0] aligned;
  logic [5:0]  smaller_trailing;
  logic        sticky;

  assign first_product = s1_first_sum + s1_first_carry;
  assign second_product = s1_second_sum + s1_second_carry;
  assign larger = swap ? second_product : first_product;
  assign smaller = swap ? first_product : second_product;
  assign aligned = {smaller, 2'b00} >> shift;

  // The smaller product loses bits below the window exactly when its
  // trailing zero count is under shift - 2, so the sticky bit needs no wide OR.
  assign smaller_trailing = swap ? (6'(s1_trailing[0]) + 6'(s1_trailing[1])) : (6'(s1_trailing[2]) + 6'(s1_trailing[3]));
  assign sticky = ~smaller_zero & ((smaller_trailing + 6'd2) < shift);

  // stage 2 registers
  logic [47:0] s2_larger;
  logic [49:0] s2_aligned;
  logic        s2_sticky;
  logic        s2_subtract;
  logic        s2_sign_larger;
  logic        s2_sign_smaller;
  logic [9:0]  s2_exponent;
  logic [1:0]  s2_mode;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic        s2_special_sign;
  logic        s2_invalid;

  always_ff @(posedge clock_2) begin
    s2_larger <= larger;
    s2_aligned <= aligned;
    s2_sticky <= sticky;
    s2_subtract <= s1_sign_first ^ s1_sign_second;
    s2_sign_larger <= swap ? s1_sign_second : s1_sign_first;
    s2_sign_smaller <= swap ? s1_sign_first : s1_sign_second;
    s2_exponent <= {1'b0, swap ? s1_exponent_second : s1_exponent_first} - 10'd125;
    s2_mode <= s1_mode;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
    s2_special_sign <= s1_special_sign;
    s2_invalid <= s1_invalid;
  end

  // ===========================================================================
  // Stage 3: exact sum, leading zero count
  // ===========================================================================

  // Window bit 0 is the sticky position and bits 2:1 guard the larger product.
  // Deep cancellation needs a shift of 2 or less, where no bit is lost, and a
  // lost bit implies a result of at least 2^47, far above the sticky position.
  logic [51:0]      larger_window;
  logic [51:0]      smaller_window;
  logic [51:0]      addend;
  logic [51:0]      half_sum;
  logic [1:0][63:0] window_carries;
  logic [51:0]      plain_sum;
  logic [51:0]      sum_plus_one;
  logic             negative;
  logic [51:0]      magnitude;
  logic [5:0]       leading;
  logic             cancelled;

  assign larger_window = {1'b0, s2_larger, 3'b000};
  assign smaller_window = {1'b0, s2_aligned, s2_sticky};

  // One carry network serves all three results. With the smaller window
  // inverted, the sum plus one is the difference and the inverted sum is
  // the reverse difference.
  assign addend = s2_subtract ? ~smaller_window : smaller_window;
  assign half_sum = larger_window ^ addend;
  assign window_carries = prefix_carries(64'(larger_window), 64'(addend));
  assign plain_sum = half_sum ^ {window_carries[0][50:0], 1'b0};
  assign sum_plus_one = half_sum ^ {window_carries[1][50:0], 1'b1};
  assign negative = s2_subtract & sum_plus_one[51];
  assign magnitude = s2_subtract ? (negative ? ~plain_sum : sum_plus_one) : plain_sum;

  rtu_lzc #(.WIDTH(52)) leading_zeros (
    .value (magnitude),
    .count (leading),
    .zero  (cancelled)
  );

  // stage 3 registers
  logic [51:0] s3_magnitude;
  logic [5:0]  s3_leading;
  logic        s3_cancelled;
  logic        s3_sign;
  logic [9:0]  s3_exponent;
  logic [1:0]  s3_mode;
  logic        s3_nan;
  logic        s3_inf;
  logic        s3_zero;
  logic        s3_special_sign;
  logic        s3_invalid;

  always_ff @(posedge clock_3) begin
    s3_magnitude <= magnitude;
    s3_leading <= leading;
    s3_cancelled <= cancelled;
    s3_sign <= negative ? s2_sign_smaller : s2_sign_larger;
    s3_exponent <= s2_exponent;
    s3_mode <= s2_mode;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_zero <= s2_zero;
    s3_special_sign <= s2_special_sign;
    s3_invalid <= s2_invalid;
  end

  // ===========================================================================
  // Stage 4: normalize, round, pack
  // ===========================================================================

  logic [51:0] normalized;
  logic [23:0] kept;
  logic        guard;
  logic        rest;
  logic        inexact;
  logic        round_rd;
  logic        round_ru;
  logic        increment;
  logic [24:0] rounded;
  logic        carry_out;
  logic [9:0]  exponent;
  logic        exponent_high;
  logic        exponent_low;
  logic [7:0]  exponent_field;
  logic        overflow_case;
  logic        underflow_case;
  logic        toward_infinity;
  logic [31:0] packed_result;

  assign normalized = s3_magnitude << s3_leading;
  assign kept = normalized[51:28];
  assign guard = normalized[27];
  assign rest = |normalized[26:0];
  assign inexact = guard | rest;
  assign round_rd = s3_mode == MODE_RD;
  assign round_ru = s3_mode == MODE_RU;
  assign increment = round_rd ? (s3_sign & inexact) : (round_ru ? (~s3_sign & inexact) : (guard & (rest | kept[0])));
  assign rounded = {1'b0, kept} + 25'(increment);
  assign carry_out = rounded[24];

  // exponent checks run beside the shifter and take the carry last
  assign exponent = s3_exponent - 10'(s3_leading);
  assign exponent_high = $signed(exponent) > 10'sd254 || (exponent == 10'd254 && carry_out);
  assign exponent_low = $signed(exponent) < 10'sd0 || (exponent == 10'd0 && !carry_out);
  assign exponent_field = exponent[7:0] + 8'(carry_out);
  assign overflow_case = exponent_high;
  assign underflow_case = exponent_low;
  assign toward_infinity = round_rd ? s3_sign : (round_ru ? ~s3_sign : 1'b1);

  always_comb begin
    if (s3_nan) begin
      packed_result = 32'h7FC0_0000;
    end else if (s3_inf) begin
      packed_result = {s3_special_sign, 8'hFF, 23'd0};
    end else if (s3_zero) begin
      packed_result = {s3_special_sign, 31'd0};
    end else if (s3_cancelled) begin
      packed_result = {round_rd, 31'd0};
    end else if (overflow_case) begin
      packed_result = toward_infinity ? {s3_sign, 8'hFF, 23'd0} : {s3_sign, 8'hFE, 23'h7F_FFFF};
    end else if (underflow_case) begin
      packed_result = {s3_sign, 31'd0};
    end else begin
      packed_result = {s3_sign, exponent_field, rounded[22:0]};
    end
  end

  // output registers
  logic invalid_result;
  logic overflow_result;

  always_ff @(posedge clock_4) begin
    result <= packed_result;
    invalid_result <= s3_invalid;
    overflow_result <= ~(s3_nan | s3_inf | s3_zero | s3_cancelled) & overflow_case;
  end

  assign invalid = out_valid & invalid_result;
  assign overflow = out_valid & overflow_result;

endmodule
