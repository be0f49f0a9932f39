// Pipelined divider for q = fp32(numerator / determinant)
//
// The first stage takes the numerator's magnitude, counts its leading sign bits and
// normalizes the determinant (and the barycentric operands with it). The second
// normalizes the numerator. The next thirteen run a radix-2 SRT recurrence with a
// carry-save residual, two quotient digits per stage, for 26 digits in all;
// the numerator bits below the divisor are shifted in one per digit. The last
// resolves the residual's sign and zero, corrects the quotient, and returns the
// 24-bit mantissa with its round-up decision (nearest even) and exponent.
module dmm_divider
  import dmm_pkg::*;
(
  input  logic                   clk,

  input  logic [NUM_W-1:0]       numerator,
  input  logic [DET_W-2:0]       det_abs,
  input  logic [5:0]             det_zeros,
  input  logic                   det_negative,
  input  logic                   candidate,
  input  logic [1:0][EDGE_W-2:0] bary,

  output logic                   q_negative_q,
  output logic                   q_zero_q,
  output logic [7:0]             q_exponent_q,
  output logic [23:0]            q_mantissa_q,
  output logic                   q_round_up_q,
  output logic                   candidate_q,
  output logic [DET_W-2:0]       divisor_q,
  output logic [1:0][DET_W-2:0]  bary_q
);

  localparam int D_W = DET_W - 1;
  localparam int MAG_W = NUM_W - 1;
  localparam int RES_W = D_W + 3;
  localparam int DIGITS = 26;
  localparam int STEPS = 2;
  localparam int STAGES = DIGITS / STEPS;
  localparam int SHIFT = MAG_W - DIGITS - D_W + 1;

  // Magnitude, leading sign bits, divisor normalization
  logic                 num_negative;
  logic [MAG_W-1:0]     num_abs;
  logic [6:0]           num_lead;
  logic [D_W-1:0]       divisor;
  logic [1:0][D_W-1:0]  bary_norm;

  assign num_negative = numerator[NUM_W-1];
  assign num_abs = num_negative ? MAG_W'(-numerator) : numerator[MAG_W-1:0];

  // Counting below the top magnitude bit leaves the shift at most one short
  dmm_leading_zeros #(
    .W(MAG_W - 1),
    .COUNT_W(7)
  ) u_num_lead (
    .value(numerator[MAG_W-2:0] ^ {(MAG_W - 1){num_negative}}),
    .count(num_lead)
  );

  // A negative numerator of -2^k is the only case where the count is not one
  // short; it is found here so that the next stage's fix-up select starts at a register
  logic [MAG_W-1:0] num_inverse;
  logic             exact_count;

  assign num_inverse = ~numerator[MAG_W-1:0];
  assign exact_count = num_negative & ~|(num_inverse[MAG_W-1:1] & ~num_inverse[MAG_W-2:0]);

  assign divisor = det_abs << det_zeros;
  assign bary_norm[0] = D_W'(bary[0]) << det_zeros;
  assign bary_norm[1] = D_W'(bary[1]) << det_zeros;

  logic [MAG_W-1:0]     num_abs_q;
  logic [6:0]           num_lead_q;
  logic                 exact_count_q;
  logic [5:0]           det_zeros_q;
  logic                 q_negative_s9_q;
  logic                 q_zero_s9_q;
  logic                 candidate_s9_q;
  logic [D_W-1:0]       divisor_s9_q;
  logic [1:0][D_W-1:0]  bary_s9_q;

  always_ff @(posedge clk) begin
    num_abs_q <= num_abs;
    num_lead_q <= num_lead;
    exact_count_q <= exact_count;
    det_zeros_q <= det_zeros;
    q_negative_s9_q <= num_negative ^ det_negative;
    q_zero_s9_q <= (numerator == '0);
    candidate_s9_q <= candidate;
    divisor_s9_q <= divisor;
    bary_s9_q <= bary_norm;
  end

  // Numerator normalization and the exponent for a quotient in [2^25, 2^26)
  logic [MAG_W-1:0] shifted;
  logic [MAG_W-1:0] normalized;
  logic [6:0]       num_zeros;
  logic [7:0]       exponent_high;

  assign shifted = num_abs_q << num_lead_q;
  assign normalized = exact_count_q ? shifted : shifted << 1;
  assign num_zeros = num_lead_q + (exact_count_q ? 7'd0 : 7'd1);
  assign exponent_high = 8'(127 + DIGITS - 1 + SHIFT) + 8'(det_zeros_q) - 8'(num_zeros);

  // Payload carried unchanged through the recurrence
  localparam int SIDE_W = 8 + 1 + 1 + 1 + 1 + 2 * D_W;

  logic [D_W-1:0]      residual_start_q;
  logic [DIGITS-1:0]   shift_bits_q;
  logic [D_W-1:0]      divisor_s10_q;
  logic [SIDE_W-1:0]   side_s10_q;

  always_ff @(posedge clk) begin
    residual_start_q <= D_W'(normalized[MAG_W-1:DIGITS+SHIFT]);
    shift_bits_q <= normalized[DIGITS+SHIFT-1:SHIFT];
    divisor_s10_q <= divisor_s9_q;
    side_s10_q <= {exponent_high, |normalized[SHIFT-1:0], q_negative_s9_q, q_zero_s9_q, candidate_s9_q, bary_s9_q};
  end

  // One SRT digit on the residual y = 2r + b in carry-save form. The digit
  // comes from the estimate, the sum of the top four bits of both rows; the
  // residual's top bit is shifted out, which is safe because |y| < 2^(RES_W-2).
  // The function also returns the next digit's estimate for each of the three
  // digits, so that a stage's second digit does not wait for the first one's
  // select to fan out across the residual.
  function automatic logic [3:0] next_estimate(input logic [4:0] y_sum, input logic [4:0] y_carry,
                                               input logic [4:0] addend);
    logic [3:0] top_sum;
    logic [3:0] top_majority;
    top_sum = y_sum[4:1] ^ y_carry[4:1] ^ addend[4:1];
    top_majority = (y_sum[3:0] & y_carry[3:0]) | (y_sum[3:0] & addend[3:0]) | (y_carry[3:0] & addend[3:0]);
    return top_sum + top_majority;
  endfunction

  function automatic logic [2*RES_W+5:0] srt_digit(input logic [RES_W-2:0] sum, input logic [RES_W-2:0] carry,
                                                   input logic [RES_W-1:0] divisor_wide, input logic bit_in,
                                                   input logic [3:0] estimate);
    logic [RES_W-1:0] y_sum;
    logic [RES_W-1:0] y_carry;
    logic             plus;
    logic             minus;
    logic [RES_W-1:0] addend;
    logic [RES_W-2:0] majority;
    logic [3:0]       estimate_plus;
    logic [3:0]       estimate_minus;
    logic [3:0]       estimate_zero;
    logic [3:0]       estimate_next;

    y_sum = {sum, bit_in};
    y_carry = {carry, 1'b0};
    plus = ~estimate[3];
    minus = estimate[3] & (estimate != 4'b1111);
    addend = plus ? ~divisor_wide : (minus ? divisor_wide : '0);
    majority = (y_sum[RES_W-2:0] & y_carry[RES_W-2:0]) | (y_sum[RES_W-2:0] & addend[RES_W-2:0]) | (y_carry[RES_W-2:0] & addend[RES_W-2:0]);
    estimate_plus = next_estimate(y_sum[RES_W-2-:5], y_carry[RES_W-2-:5], ~divisor_wide[RES_W-2-:5]);
    estimate_minus = next_estimate(y_sum[RES_W-2-:5], y_carry[RES_W-2-:5], divisor_wide[RES_W-2-:5]);
    estimate_zero = next_estimate(y_sum[RES_W-2-:5], y_carry[RES_W-2-:5], 5'd0);
    estimate_next = plus ? estimate_plus : (minus ? estimate_minus : estimate_zero);
    return {y_sum ^ y_carry ^ addend, majority, plus, estimate_next, plus, minus};
  endfunction

  // Recurrence stages
  for (genvar j = 0; j < STAGES; j++) begin : g_srt
    localparam int DONE = STEPS * (j + 1);
    localparam int LEFT = DIGITS - DONE;

    logic [RES_W-1:0]    sum_in;
    logic [RES_W-1:0]    carry_in;
    logic [STEPS-1:0]    bits_in;
    logic [D_W-1:0]      divisor_in;
    logic [SIDE_W-1:0]   side_in;
    logic [RES_W-1:0]    divisor_wide;
    logic [RES_W-1:0]    sum_out;
    logic [RES_W-1:0]    carry_out;
    logic [STEPS-1:0]    plus;
    logic [STEPS-1:0]    minus;

    logic [RES_W-1:0]    sum_q;
    logic [RES_W-1:0]    carry_q;
    logic [DONE-1:0]     plus_q;
    logic [DONE-1:0]     minus_q;
    logic [D_W-1:0]      stage_divisor_q;
    logic [SIDE_W-1:0]   side_q;

    if (j == 0) begin : g_first
      assign sum_in = RES_W'(residual_start_q);
      assign carry_in = '0;
      assign bits_in = shift_bits_q[DIGITS-1-:STEPS];
      assign divisor_in = divisor_s10_q;
      assign side_in = side_s10_q;
    end else begin : g_next
      assign sum_in = g_srt[j-1].sum_q;
      assign carry_in = g_srt[j-1].carry_q;
      assign bits_in = g_srt[j-1].g_bits.bits_q[LEFT+STEPS-1-:STEPS];
      assign divisor_in = g_srt[j-1].stage_divisor_q;
      assign side_in = g_srt[j-1].side_q;
    end

    assign divisor_wide = RES_W'(divisor_in);

    always_comb begin
      logic [RES_W-1:0]    sum;
      logic [RES_W-1:0]    carry;
      logic [3:0]          estimate;
      logic [2*RES_W+5:0]  step;

      sum = sum_in;
      carry = carry_in;
      estimate = {sum_in[RES_W-2:RES_W-5]} + {carry_in[RES_W-2:RES_W-5]};
      for (int k = 0; k < STEPS; k++) begin
        step = srt_digit(sum[RES_W-2:0], carry[RES_W-2:0], divisor_wide, bits_in[STEPS-1-k], estimate);
        sum = step[2*RES_W+5-:RES_W];
        carry = step[RES_W+5-:RES_W];
        estimate = step[5:2];
        plus[STEPS-1-k] = step[1];
        minus[STEPS-1-k] = step[0];
      end
      sum_out = sum;
      carry_out = carry;
    end

    always_ff @(posedge clk) begin
      sum_q <= sum_out;
      carry_q <= carry_out;
      stage_divisor_q <= divisor_in;
      side_q <= side_in;
    end

    if (j == 0) begin : g_first_digits
      always_ff @(posedge clk) begin
        plus_q <= plus;
        minus_q <= minus;
      end
    end else begin : g_more_digits
      always_ff @(posedge clk) begin
        plus_q <= {g_srt[j-1].plus_q, plus};
        minus_q <= {g_srt[j-1].minus_q, minus};
      end
    end

    if (LEFT > 0) begin : g_bits
      logic [LEFT-1:0] bits_q;

      if (j == 0) begin : g_from_start
        always_ff @(posedge clk) begin
          bits_q <= shift_bits_q[LEFT-1:0];
        end
      end else begin : g_from_stage
        always_ff @(posedge clk) begin
          bits_q <= g_srt[j-1].g_bits.bits_q[LEFT-1:0];
        end
      end
    end
  end

  // Quotient correction and rounding
  localparam int LAST = STAGES - 1;

  logic [RES_W-1:0]  final_sum;
  logic [RES_W-1:0]  final_carry;
  logic [RES_W-1:0]  final_divisor;
  logic [SIDE_W-1:0] final_side;
  logic [RES_W-1:0]  residual;
  logic [RES_W-1:0]  restored_sum;
  logic [RES_W-1:0]  restored_majority;
  logic [RES_W-1:0]  restored_carry;
  logic [RES_W-1:0]  residual_spread;
  logic [RES_W-1:0]  restored_spread;
  logic              residual_negative;
  logic              residual_zero;
  logic              restored_zero;
  logic [1:0][DIGITS-1:0] quotient;

  assign final_sum = g_srt[LAST].sum_q;
  assign final_carry = g_srt[LAST].carry_q;
  assign final_divisor = RES_W'(g_srt[LAST].stage_divisor_q);
  assign final_side = g_srt[LAST].side_q;

  assign residual = final_sum + final_carry;
  assign residual_negative = residual[RES_W-1];

  // Zero tests without a carry chain: a + b == 0 exactly when a ^ b == (a | b) << 1
  assign restored_sum = final_sum ^ final_carry ^ final_divisor;
  assign restored_majority = (final_sum & final_carry) | (final_sum & final_divisor) | (final_carry & final_divisor);
  assign restored_carry = restored_majority << 1;
  assign residual_spread = (final_sum | final_carry) << 1;
  assign restored_spread = (restored_sum | restored_carry) << 1;
  assign residual_zero = ((final_sum ^ final_carry) == residual_spread);
  assign restored_zero = ((restored_sum ^ restored_carry) == restored_spread);

  // A negative residual means the quotient is one too large
  assign quotient[0] = g_srt[LAST].plus_q - g_srt[LAST].minus_q;
  assign quotient[1] = g_srt[LAST].plus_q - g_srt[LAST].minus_q - 1'b1;

  logic [7:0]        exponent_start;
  logic              sticky_low;

  assign exponent_start = final_side[SIDE_W-1-:8];
  assign sticky_low = final_side[SIDE_W-9];

  logic [1:0][23:0]  mantissa;
  logic [1:0]        guard;
  logic [1:0]        below_guard;
  logic [1:0][7:0]   exponent;

  for (genvar x = 0; x < 2; x++) begin : g_choice
    assign mantissa[x] = quotient[x][DIGITS-1] ? quotient[x][DIGITS-1-:24] : quotient[x][DIGITS-2-:24];
    assign guard[x] = quotient[x][DIGITS-1] ? quotient[x][1] : quotient[x][0];
    assign below_guard[x] = quotient[x][DIGITS-1] & quotient[x][0];
    assign exponent[x] = quotient[x][DIGITS-1] ? exponent_start : exponent_start - 8'd1;
  end

  logic [23:0] mantissa_out;
  logic        guard_out;
  logic        sticky_out;

  assign mantissa_out = residual_negative ? mantissa[1] : mantissa[0];
  assign guard_out = residual_negative ? guard[1] : guard[0];
  assign sticky_out = (residual_negative ? (below_guard[1] | ~restored_zero) : (below_guard[0] | ~residual_zero)) | sticky_low;

  always_ff @(posedge clk) begin
    q_exponent_q <= residual_negative ? exponent[1] : exponent[0];
    q_mantissa_q <= mantissa_out;
    q_round_up_q <= guard_out & (sticky_out | mantissa_out[0]);
    q_negative_q <= final_side[SIDE_W-10];
    q_zero_q <= final_side[SIDE_W-11];
    candidate_q <= final_side[SIDE_W-12];
    divisor_q <= g_srt[LAST].stage_divisor_q;
    bary_q <= final_side[2*D_W-1:0];
  end

endmodule
