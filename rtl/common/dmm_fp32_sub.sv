// FP32 subtraction a - b, round to nearest even, in two stages
//
// Denormal inputs are read as zero and a denormal result becomes zero of its
// sign. Stage 1 orders the operands by exponent and aligns the smaller one
// with guard, round and sticky bits; beside that it forms the exact
// difference for the near case, an effective subtraction with exponents at
// most one apart. Stage 2 either normalizes the near difference, which needs
// no rounding, or adds the aligned operands and rounds by picking the sum or
// the sum plus one. A NaN result is the quiet NaN 0x7fc00000.
module dmm_fp32_sub (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] difference
);

  // Unpack, with b negated
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic        a_special;
  logic        b_special;

  assign a_sign = a[31];
  assign b_sign = ~b[31];
  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_mant = a_exp == 8'd0 ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_exp == 8'd0 ? 24'd0 : {1'b1, b[22:0]};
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
  logic        big_sign;
  logic        subtract;

  assign a_less_b = {1'b0, a_exp} - {1'b0, b_exp};
  assign b_less_a = b_exp - a_exp;
  assign a_first = ~a_less_b[8];
  assign gap = a_first ? a_less_b[7:0] : b_less_a;
  assign big_exp = a_first ? a_exp : b_exp;
  assign big_mant = a_first ? a_mant : b_mant;
  assign small_mant = a_first ? b_mant : a_mant;
  assign big_sign = a_first ? a_sign : b_sign;
  assign subtract = a_sign ^ b_sign;

  // Align the smaller operand: 24 bits, guard, round, sticky
  logic [4:0]  align_shift;
  logic [50:0] spread;
  logic [26:0] aligned;

  assign align_shift = gap > 8'd27 ? 5'd27 : gap[4:0];
  assign spread = {small_mant, 27'd0} >> align_shift;
  assign aligned = {spread[50:25], |spread[24:0]};

  // Near case: exact difference in units of half the big operand's lsb
  logic [24:0] a_minus_b;
  logic [23:0] b_minus_a;
  logic [24:0] twice_minus;
  logic [24:0] near_diff;
  logic        near_sign;
  logic        near;

  assign a_minus_b = {1'b0, a_mant} - {1'b0, b_mant};
  assign b_minus_a = b_mant - a_mant;
  assign twice_minus = {big_mant, 1'b0} - {1'b0, small_mant};
  assign near_diff = gap == 8'd0 ? {(a_minus_b[24] ? b_minus_a : a_minus_b[23:0]), 1'b0} : twice_minus;
  assign near_sign = gap == 8'd0 ? (a_minus_b[24] ? b_sign : a_sign) : big_sign;
  assign near = subtract & (gap == 8'd0 | (gap == 8'd1 & ~twice_minus[24]));

  // Infinities and NaNs
  logic        nan;
  logic        infinite;
  logic        inf_sign;

  assign nan = (a_special & a[22:0] != 23'd0) | (b_special & b[22:0] != 23'd0) | (a_special & b_special & subtract);
  assign infinite = a_special | b_special;
  assign inf_sign = a_special ? a_sign : b_sign;

  // Stage 1 register
  logic [7:0]  s1_exp;
  logic [23:0] s1_mant;
  logic [26:0] s1_aligned;
  logic        s1_sign;
  logic        s1_subtract;
  logic [24:0] s1_near_diff;
  logic        s1_near_sign;
  logic        s1_near;
  logic        s1_nan;
  logic        s1_infinite;
  logic        s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_exp <= big_exp;
    s1_mant <= big_mant;
    s1_aligned <= aligned;
    s1_sign <= big_sign;
    s1_subtract <= subtract;
    s1_near_diff <= near_diff;
    s1_near_sign <= near_sign;
    s1_near <= near;
    s1_nan <= nan;
    s1_infinite <= infinite;
    s1_inf_sign <= inf_sign;
  end

  // Far case: sum and sum plus one
  logic [23:0] addend;
  logic        low_nonzero;
  logic        carry_in;
  logic [24:0] sum0;
  logic [25:0] sum1;
  logic [2:0]  low_neg;

  assign addend = s1_subtract ? ~s1_aligned[26:3] : s1_aligned[26:3];
  assign low_nonzero = |s1_aligned[2:0];
  assign carry_in = s1_subtract & ~low_nonzero;
  assign sum0 = {1'b0, s1_mant} + {1'b0, addend} + {24'd0, carry_in};
  assign sum1 = {2'b00, s1_mant} + {2'b00, addend} + {25'd0, carry_in} + 26'd1;
  assign low_neg = 3'd0 - s1_aligned[2:0];

  // Far case: pick the rounded fraction; a carry out of the significand moves the exponent
  logic        round_up;
  logic        far_carry;
  logic [22:0] far_frac;
  logic [1:0]  far_case;

  always_comb begin
    if (!s1_subtract && !sum0[24]) begin
      far_case = 2'd1;
      round_up = s1_aligned[2] & (|s1_aligned[1:0] | sum0[0]);
      far_carry = round_up & sum1[24];
      far_frac = round_up ? sum1[22:0] : sum0[22:0];
    end else if (!s1_subtract) begin
      far_case = 2'd2;
      round_up = sum0[0] & (low_nonzero | sum0[1]);
      far_carry = round_up & sum1[25];
      far_frac = round_up ? sum1[23:1] : sum0[23:1];
    end else if (sum0[23]) begin
      far_case = 2'd1;
      round_up = low_neg[2] & (|low_neg[1:0] | sum0[0]);
      far_carry = round_up & sum1[25];
      far_frac = round_up ? sum1[22:0] : sum0[22:0];
    end else begin
      far_case = 2'd0;
      round_up = low_neg[1] & (low_neg[0] | low_neg[2]);
      far_carry = low_neg[2] & round_up & sum1[23];
      far_frac = (low_neg[2] & round_up) ? {sum1[21:0], 1'b0} : {sum0[21:0], low_neg[2] | round_up};
    end
  end

  // Far case: exponent, from big_exp - 1 + far_case + carry
  logic [9:0]  exp_less;
  logic [9:0]  exp_same;
  logic [9:0]  exp_more;
  logic [9:0]  exp_most;
  logic [9:0]  far_exp;
  logic [31:0] far_result;

  assign exp_less = {2'b00, s1_exp} - 10'd1;
  assign exp_same = {2'b00, s1_exp};
  assign exp_more = {2'b00, s1_exp} + 10'd1;
  assign exp_most = {2'b00, s1_exp} + 10'd2;

  always_comb begin
    case ({far_case, far_carry})
      3'b000: far_exp = exp_less;
      3'b001: far_exp = exp_same;
      3'b010: far_exp = exp_same;
      3'b011: far_exp = exp_more;
      3'b100: far_exp = exp_more;
      default: far_exp = exp_most;
    endcase
    if (far_exp[9] || far_exp == 10'd0) begin
      far_result = {s1_sign, 31'd0};
    end else if (far_exp >= 10'd255) begin
      far_result = {s1_sign, 8'hff, 23'd0};
    end else begin
      far_result = {s1_sign, far_exp[7:0], far_frac};
    end
  end

  // Near case: normalize
  logic [4:0]  lead_zeros;
  logic [22:0] near_frac;
  logic [9:0]  near_exp;
  logic [31:0] near_result;

  always_comb begin
    lead_zeros = 5'd24;
    for (int k = 0; k < 24; k++) begin
      if (s1_near_diff[k]) begin
        lead_zeros = 5'(23 - k);
      end
    end
  end

  assign near_frac = 23'(s1_near_diff[23:0] << lead_zeros);
  assign near_exp = {2'b00, s1_exp} - 10'd1 - {5'd0, lead_zeros};

  always_comb begin
    if (s1_near_diff == 25'd0) begin
      near_result = 32'd0;
    end else if (near_exp[9] || near_exp == 10'd0) begin
      near_result = {s1_near_sign, 31'd0};
    end else begin
      near_result = {s1_near_sign, near_exp[7:0], near_frac};
    end
  end

  // Stage 2 register
  always_ff @(posedge clk) begin
    if (s1_nan) begin
      difference <= 32'h7fc0_0000;
    end else if (s1_infinite) begin
      difference <= {s1_inf_sign, 8'hff, 23'd0};
    end else if (s1_near) begin
      difference <= near_result;
    end else begin
      difference <= far_result;
    end
  end

endmodule
