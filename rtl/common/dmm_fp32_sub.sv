// FP32 subtraction a - b, round to nearest even, in four stages
//
// Denormal inputs are read as zero and a denormal result becomes zero of its
// sign. Stage 1 registers the operands with their exponent differences.
// Stage 2 orders the operands by exponent and forms the exact difference for
// the near case, an effective subtraction with exponents at most one apart.
// Stage 3 aligns the smaller operand with guard, round and sticky bits, and
// normalizes the near difference, which needs no rounding. Stage 4 adds the
// aligned operands and rounds by picking the sum or the sum plus one, or
// takes the near result. A NaN result is the quiet NaN 0x7fc00000.
module dmm_fp32_sub (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] difference
);

  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    trailing_zeros = 5'd31;
    for (int k = 23; k >= 0; k--) begin
      if (value[k]) begin
        trailing_zeros = 5'(k);
      end
    end
  endfunction

  function automatic logic [4:0] leading_zeros(input logic [23:0] value);
    leading_zeros = 5'd24;
    for (int k = 0; k < 24; k++) begin
      if (value[k]) begin
        leading_zeros = 5'(23 - k);
      end
    end
  endfunction

  // Stage 1: exponent differences beside the operands
  logic [31:0] s1_a;
  logic [31:0] s1_b;
  logic [8:0]  s1_a_less_b;
  logic [7:0]  s1_b_less_a;

  always_ff @(posedge clk) begin
    s1_a <= a;
    s1_b <= b;
    s1_a_less_b <= {1'b0, a[30:23]} - {1'b0, b[30:23]};
    s1_b_less_a <= b[30:23] - a[30:23];
  end

  // Unpack, with b negated
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic        a_special;
  logic        b_special;

  assign a_sign = s1_a[31];
  assign b_sign = ~s1_b[31];
  assign a_exp = s1_a[30:23];
  assign b_exp = s1_b[30:23];
  assign a_mant = a_exp == 8'd0 ? 24'd0 : {1'b1, s1_a[22:0]};
  assign b_mant = b_exp == 8'd0 ? 24'd0 : {1'b1, s1_b[22:0]};
  assign a_special = a_exp == 8'hff;
  assign b_special = b_exp == 8'hff;

  // Order by exponent
  logic [8:0]  a_less_b;
  logic [7:0]  b_less_a;
  logic        a_first;
  logic [7:0]  gap;
  logic [7:0]  big_exp;
  logic [23:0] big_mant;
  logic [23:0] small_mant;
  logic [4:0]  small_zeros;
  logic        big_sign;
  logic        subtract;

  assign a_less_b = s1_a_less_b;
  assign b_less_a = s1_b_less_a;
  assign a_first = ~a_less_b[8];
  assign gap = a_first ? a_less_b[7:0] : b_less_a;
  assign big_exp = a_first ? a_exp : b_exp;
  assign big_mant = a_first ? a_mant : b_mant;
  assign small_mant = a_first ? b_mant : a_mant;
  assign small_zeros = a_first ? trailing_zeros(b_mant) : trailing_zeros(a_mant);
  assign big_sign = a_first ? a_sign : b_sign;
  assign subtract = a_sign ^ b_sign;

  logic [4:0]  align_shift;

  assign align_shift = gap > 8'd27 ? 5'd27 : gap[4:0];

  // Near case: exact difference in units of half the big operand's lsb
  logic        a_below;
  logic [22:0] a_minus_b;
  logic [22:0] b_minus_a;
  logic [24:0] twice_a;
  logic [24:0] twice_b;
  logic        exp_equal;
  logic        a_above;
  logic        b_above;
  logic [23:0] near_diff;
  logic        near_sign;
  logic        near;

  assign a_below = a_mant < b_mant;
  assign a_minus_b = 23'(a_mant - b_mant);
  assign b_minus_a = 23'(b_mant - a_mant);
  assign twice_a = {a_mant, 1'b0} - {1'b0, b_mant};
  assign twice_b = {b_mant, 1'b0} - {1'b0, a_mant};
  assign exp_equal = a_exp == b_exp;
  assign a_above = a_less_b == 9'd1;
  assign b_above = b_less_a == 8'd1;

  always_comb begin
    if (exp_equal) begin
      near_diff = {(a_below ? b_minus_a : a_minus_b), 1'b0};
      near_sign = a_below ? b_sign : a_sign;
    end else if (a_above) begin
      near_diff = twice_a[23:0];
      near_sign = a_sign;
    end else begin
      near_diff = twice_b[23:0];
      near_sign = b_sign;
    end
  end

  assign near = subtract & (exp_equal | (a_above & ~twice_a[24]) | (b_above & ~twice_b[24]));

  // Infinities and NaNs
  logic        nan;
  logic        infinite;
  logic        inf_sign;

  assign nan = (a_special & s1_a[22:0] != 23'd0) | (b_special & s1_b[22:0] != 23'd0) | (a_special & b_special & subtract);
  assign infinite = a_special | b_special;
  assign inf_sign = a_special ? a_sign : b_sign;

  // Stage 2 register
  logic [7:0]  s2_exp;
  logic [23:0] s2_mant;
  logic [23:0] s2_small_mant;
  logic [4:0]  s2_small_zeros;
  logic [4:0]  s2_align_shift;
  logic        s2_sign;
  logic        s2_subtract;
  logic [23:0] s2_near_diff;
  logic        s2_near_sign;
  logic        s2_near;
  logic        s2_nan;
  logic        s2_infinite;
  logic        s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_exp <= big_exp;
    s2_mant <= big_mant;
    s2_small_mant <= small_mant;
    s2_small_zeros <= small_zeros;
    s2_align_shift <= align_shift;
    s2_sign <= big_sign;
    s2_subtract <= subtract;
    s2_near_diff <= near_diff;
    s2_near_sign <= near_sign;
    s2_near <= near;
    s2_nan <= nan;
    s2_infinite <= infinite;
    s2_inf_sign <= inf_sign;
  end

  // Align the smaller operand: 24 bits, then guard and round by shifting;
  // sticky from its trailing zeros, so that it does not wait for the shifter
  logic [25:0] upper;
  logic        sticky;
  logic [23:0] addend;
  logic [2:0]  low;

  assign upper = {s2_small_mant, 2'b00} >> s2_align_shift;
  assign sticky = {1'b0, s2_align_shift} >= {1'b0, s2_small_zeros} + 6'd3;
  assign addend = s2_subtract ? ~upper[25:2] : upper[25:2];
  assign low = {upper[1:0], sticky};

  // Near case: normalize, no rounding
  logic [4:0]  lead;
  logic [22:0] near_frac;
  logic [7:0]  near_exp;
  logic        near_under;
  logic [31:0] near_result;

  assign lead = leading_zeros(s2_near_diff);
  assign near_frac = 23'(s2_near_diff << lead);
  assign near_exp = s2_exp - 8'd1 - {3'd0, lead};
  assign near_under = {4'd0, lead} + 9'd1 >= {1'b0, s2_exp};

  always_comb begin
    if (lead == 5'd24) begin
      near_result = 32'd0;
    end else if (near_under) begin
      near_result = {s2_near_sign, 31'd0};
    end else begin
      near_result = {s2_near_sign, near_exp, near_frac};
    end
  end

  // Borrow of the guard bits and the rounding bits that follow from them
  logic        low_nonzero;
  logic        carry_in;
  logic [2:0]  low_neg;
  logic        up_sub_left;
  logic        lift_sub_left;

  assign low_nonzero = |low;
  assign carry_in = s2_subtract & ~low_nonzero;
  assign low_neg = 3'd0 - low;
  assign up_sub_left = low_neg[1] & (low_neg[0] | low_neg[2]);
  assign lift_sub_left = low_neg[2] & up_sub_left;

  // Stage 3 register
  logic [7:0]  s3_exp;
  logic [23:0] s3_mant;
  logic [23:0] s3_addend;
  logic [2:0]  s3_low;
  logic        s3_low_nonzero;
  logic        s3_carry_in;
  logic [2:0]  s3_low_neg;
  logic        s3_up_sub_left;
  logic        s3_lift_sub_left;
  logic        s3_sign;
  logic        s3_subtract;
  logic [31:0] s3_near_result;
  logic        s3_near;
  logic        s3_nan;
  logic        s3_infinite;
  logic        s3_inf_sign;

  always_ff @(posedge clk) begin
    s3_exp <= s2_exp;
    s3_mant <= s2_mant;
    s3_addend <= addend;
    s3_low <= low;
    s3_low_nonzero <= low_nonzero;
    s3_carry_in <= carry_in;
    s3_low_neg <= low_neg;
    s3_up_sub_left <= up_sub_left;
    s3_lift_sub_left <= lift_sub_left;
    s3_sign <= s2_sign;
    s3_subtract <= s2_subtract;
    s3_near_result <= near_result;
    s3_near <= s2_near;
    s3_nan <= s2_nan;
    s3_infinite <= s2_infinite;
    s3_inf_sign <= s2_inf_sign;
  end

  // Far case: sum and sum plus one; for a subtraction the addend is
  // inverted and the borrow of the guard bits comes in as a missing carry
  logic [24:0] sum0;
  logic [25:0] sum1;

  assign sum0 = {1'b0, s3_mant} + {1'b0, s3_addend} + {24'd0, s3_carry_in};
  assign sum1 = {2'b00, s3_mant} + {2'b00, s3_addend} + {24'd0, s3_carry_in, ~s3_carry_in};

  // Far case: round each normalization candidate, then pick by the sum's top bits
  logic        up_add;
  logic        up_add_carry;
  logic        up_sub;
  logic [22:0] frac_add;
  logic [22:0] frac_add_carry;
  logic [22:0] frac_sub;
  logic [22:0] frac_sub_left;

  assign up_add = s3_low[2] & (s3_low[1] | s3_low[0] | sum0[0]);
  assign up_add_carry = sum0[0] & (s3_low_nonzero | sum0[1]);
  assign up_sub = s3_low_neg[2] & (s3_low_neg[1] | s3_low_neg[0] | sum0[0]);

  assign frac_add = up_add ? sum1[22:0] : sum0[22:0];
  assign frac_add_carry = up_add_carry ? sum1[23:1] : sum0[23:1];
  assign frac_sub = up_sub ? sum1[22:0] : sum0[22:0];
  assign frac_sub_left = s3_lift_sub_left ? {sum1[21:0], 1'b0} : {sum0[21:0], s3_low_neg[2] | s3_up_sub_left};

  // Far case: exponent is big_exp - 1 + shift + carry. The four candidates
  // are formed and classed beside the sum, and the pick comes last.
  logic [3:0][9:0] far_exps;
  logic [3:0]      far_zero;
  logic [3:0]      far_huge;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      far_exps[k] = {2'b00, s3_exp} + 10'(k) - 10'd1;
      far_zero[k] = far_exps[k] == 10'd0;
      far_huge[k] = far_exps[k] >= 10'd255;
    end
  end

  logic [1:0]  far_shift;
  logic        far_carry;
  logic [22:0] far_frac;
  logic [1:0]  far_pick;
  logic [31:0] far_result;

  always_comb begin
    if (!s3_subtract && !sum0[24]) begin
      far_shift = 2'd1;
      far_carry = up_add & sum1[24];
      far_frac = frac_add;
    end else if (!s3_subtract) begin
      far_shift = 2'd2;
      far_carry = up_add_carry & sum1[25];
      far_frac = frac_add_carry;
    end else if (sum0[23]) begin
      far_shift = 2'd1;
      far_carry = up_sub & sum1[25];
      far_frac = frac_sub;
    end else begin
      far_shift = 2'd0;
      far_carry = s3_lift_sub_left & sum1[23];
      far_frac = frac_sub_left;
    end
  end

  always_comb begin
    case ({far_shift, far_carry})
      3'b000: far_pick = 2'd0;
      3'b001: far_pick = 2'd1;
      3'b010: far_pick = 2'd1;
      3'b011: far_pick = 2'd2;
      3'b100: far_pick = 2'd2;
      default: far_pick = 2'd3;
    endcase
    if (far_zero[far_pick]) begin
      far_result = {s3_sign, 31'd0};
    end else if (far_huge[far_pick]) begin
      far_result = {s3_sign, 8'hff, 23'd0};
    end else begin
      far_result = {s3_sign, far_exps[far_pick][7:0], far_frac};
    end
  end

  // Stage 4 register
  always_ff @(posedge clk) begin
    if (s3_nan) begin
      difference <= 32'h7fc0_0000;
    end else if (s3_infinite) begin
      difference <= {s3_inf_sign, 8'hff, 23'd0};
    end else if (s3_near) begin
      difference <= s3_near_result;
    end else begin
      difference <= far_result;
    end
  end

endmodule
