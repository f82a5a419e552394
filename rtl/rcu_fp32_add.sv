module rcu_fp32_add (
  input  logic        clk,
  input  logic [2:0]  stage_enable,
  input  logic        maximum,
  input  logic        take_b,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] sum
);

  // unpack and flush subnormals to zero
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        special_a;
  logic        special_b;
  logic        nan_a;
  logic        nan_b;
  logic        infinity_a;
  logic        infinity_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign exponent_a = operand_a[30:23];
  assign exponent_b = operand_b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign special_a = &exponent_a;
  assign special_b = &exponent_b;
  assign nan_a = special_a & (|operand_a[22:0]);
  assign nan_b = special_b & (|operand_b[22:0]);
  assign infinity_a = special_a & ~(|operand_a[22:0]);
  assign infinity_b = special_b & ~(|operand_b[22:0]);
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, operand_a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, operand_b[22:0]};

  // order by magnitude
  // the raw fields are compared: a flushed operand has exponent 0, so it never wins against a normal one
  logic       a_larger;
  logic [7:0] difference_ab;
  logic [7:0] difference_ba;
  logic [7:0] difference;

  assign a_larger = operand_a[30:0] >= operand_b[30:0];
  assign difference_ab = exponent_a - exponent_b;
  assign difference_ba = exponent_b - exponent_a;
  assign difference = a_larger ? difference_ab : difference_ba;

  // maximum
  // the winner passes through the adder with a zero second operand, which leaves it exact and gives a zero its own sign
  logic b_wins;
  logic maximum_nan;

  assign b_wins = take_b | nan_a | (~nan_b & ((operand_a[31] ^ operand_b[31]) ? operand_a[31] : ~(a_larger ^ operand_a[31])));
  assign maximum_nan = take_b ? nan_b : (nan_a & nan_b);

  // stage 1 register
  logic [23:0] s1_large_mantissa;
  logic [23:0] s1_small_mantissa;
  logic [4:0]  s1_shift;
  logic [7:0]  s1_exponent;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_zero_sign;
  logic        s1_nan;
  logic        s1_infinity;
  logic        s1_infinity_sign;

  always_ff @(posedge clk) begin
    if (stage_enable[0] & maximum) begin
      s1_large_mantissa <= b_wins ? mantissa_b : mantissa_a;
      s1_small_mantissa <= 24'd0;
      s1_shift <= 5'd0;
      s1_exponent <= b_wins ? exponent_b : exponent_a;
      s1_sign <= b_wins ? operand_b[31] : operand_a[31];
      s1_subtract <= 1'b0;
      s1_zero_sign <= b_wins ? operand_b[31] : operand_a[31];
      s1_nan <= maximum_nan;
      s1_infinity <= b_wins ? infinity_b : infinity_a;
      s1_infinity_sign <= b_wins ? operand_b[31] : operand_a[31];
    end else if (stage_enable[0]) begin
      s1_large_mantissa <= a_larger ? mantissa_a : mantissa_b;
      s1_small_mantissa <= a_larger ? mantissa_b : mantissa_a;
      s1_shift <= (|difference[7:5]) ? 5'd31 : difference[4:0];
      s1_exponent <= a_larger ? exponent_a : exponent_b;
      s1_sign <= a_larger ? operand_a[31] : operand_b[31];
      s1_subtract <= operand_a[31] ^ operand_b[31];
      s1_zero_sign <= operand_a[31] & operand_b[31];
      s1_nan <= nan_a | nan_b | (infinity_a & infinity_b & (operand_a[31] ^ operand_b[31]));
      s1_infinity <= infinity_a | infinity_b;
      s1_infinity_sign <= infinity_a ? operand_a[31] : operand_b[31];
    end
  end

  // align the smaller operand
  // bits shifted below the round position are collected as sticky straight from the mantissa and the shift
  logic [25:0] shifted;
  logic [23:0] lost;
  logic        sticky;

  assign shifted = {s1_small_mantissa, 2'b00} >> s1_shift;

  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      lost[bit_index] = s1_small_mantissa[bit_index] & (s1_shift > 5'(bit_index + 2));
    end
  end

  assign sticky = |lost;

  // the three bits below the large mantissa are zero, so they only pass the small operand's bits and a borrow into the sum
  logic [2:0]  low_bits;
  logic [24:0] high_bits;
  logic        carry_in;

  assign low_bits = {shifted[1:0], sticky};
  assign high_bits = {1'b0, shifted[25:2]} ^ {25{s1_subtract}};
  assign carry_in = s1_subtract & ~(|low_bits);

  // stage 2 register
  logic [27:0] s2_sum;
  logic [7:0]  s2_exponent;
  logic        s2_sign;
  logic        s2_zero_sign;
  logic        s2_nan;
  logic        s2_infinity;
  logic        s2_infinity_sign;

  always_ff @(posedge clk) begin
    if (stage_enable[1]) begin
      s2_sum[27:3] <= {1'b0, s1_large_mantissa} + high_bits + {24'd0, carry_in};
      s2_sum[2:0] <= s1_subtract ? 3'd0 - low_bits : low_bits;
      s2_exponent <= s1_exponent;
      s2_sign <= s1_sign;
      s2_zero_sign <= s1_zero_sign;
      s2_nan <= s1_nan;
      s2_infinity <= s1_infinity;
      s2_infinity_sign <= s1_infinity_sign;
    end
  end

  // far path: at most one position of normalisation, then round to nearest even
  // range flags and the all-ones test are taken per window straight from the register, so they do not wait for the round
  logic [22:0] far_mantissa;
  logic        guard;
  logic        round_sticky;
  logic        round_up;
  logic        all_ones;
  logic        round_carry;
  logic [7:0]  far_exponent;
  logic [22:0] far_fraction;
  logic [7:0]  far_result_exponent;
  logic        exponent_1;
  logic        exponent_253;
  logic        exponent_254;
  logic        far_underflow;
  logic        far_overflow;

  always_comb begin
    if (s2_sum[27]) begin
      far_mantissa = s2_sum[26:4];
      guard = s2_sum[3];
      round_sticky = |s2_sum[2:0];
      all_ones = &s2_sum[26:4];
      far_exponent = s2_exponent + 8'd1;
    end else if (s2_sum[26]) begin
      far_mantissa = s2_sum[25:3];
      guard = s2_sum[2];
      round_sticky = |s2_sum[1:0];
      all_ones = &s2_sum[25:3];
      far_exponent = s2_exponent;
    end else begin
      far_mantissa = s2_sum[24:2];
      guard = s2_sum[1];
      round_sticky = s2_sum[0];
      all_ones = &s2_sum[24:2];
      far_exponent = s2_exponent - 8'd1;
    end
  end

  assign round_up = guard & (round_sticky | far_mantissa[0]);
  assign round_carry = round_up & all_ones;
  assign far_fraction = far_mantissa + {22'd0, round_up};
  assign far_result_exponent = far_exponent + {7'd0, round_carry};

  // a result below 2^-126 is exact here, so rounding can never lift it into the normal range
  assign exponent_1 = s2_exponent == 8'd1;
  assign exponent_253 = s2_exponent == 8'd253;
  assign exponent_254 = s2_exponent == 8'd254;
  assign far_underflow = ~s2_sum[27] & ~s2_sum[26] & exponent_1;
  assign far_overflow = s2_sum[27] ? (exponent_254 | (exponent_253 & round_carry)) : (s2_sum[26] & exponent_254 & round_carry);

  // near path: cancellation of two or more positions, which only an exponent difference of 0 or 1 gives, so the sum is exact
  // the result underflows when no bit of the sum lies above position 26 minus the exponent
  logic [4:0]  lead;
  logic [22:0] near_fraction;
  logic [7:0]  near_exponent;
  logic [24:0] above;
  logic        near_underflow;
  logic        sum_zero;

  always_comb begin
    lead = 5'd24;
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      if (s2_sum[bit_index]) begin
        lead = 5'(26 - bit_index);
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 25; bit_index++) begin
      above[bit_index] = {1'b0, s2_exponent} > 9'(26 - bit_index);
    end
  end

  assign near_fraction = 23'({s2_sum[25:0] << lead} >> 3);
  assign near_exponent = s2_exponent - {3'd0, lead};
  assign near_underflow = ~(|(s2_sum[24:0] & above));
  assign sum_zero = s2_sum == 28'd0;

  // result select
  logic        near;
  logic [31:0] result;

  assign near = ~(|s2_sum[27:25]);

  always_comb begin
    if (s2_nan) begin
      result = 32'h7fc00000;
    end else if (s2_infinity) begin
      result = {s2_infinity_sign, 8'hff, 23'd0};
    end else if (sum_zero) begin
      result = {s2_zero_sign, 31'd0};
    end else if (near) begin
      result = near_underflow ? {s2_sign, 31'd0} : {s2_sign, near_exponent, near_fraction};
    end else if (far_underflow) begin
      result = {s2_sign, 31'd0};
    end else if (far_overflow) begin
      result = {s2_sign, 8'hff, 23'd0};
    end else begin
      result = {s2_sign, far_result_exponent, far_fraction};
    end
  end

  // stage 3 register
  always_ff @(posedge clk) begin
    if (stage_enable[2]) begin
      sum <= result;
    end
  end

endmodule
