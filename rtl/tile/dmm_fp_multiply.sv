// Hit distance t = fp32(q * lz), rounded to nearest even
//
// The first stage multiplies q's mantissa by lz's mantissa: radix-4 Booth digits of
// lz (fixed for the pass) over q's mantissa, plus one more row of lz when q
// rounds up, so q's rounding needs no adder of its own. The second adds the four
// remaining rows. The third normalizes and rounds, flushes results below the
// normal range to +0, and marks infinities and NaNs as not finite. Payload is
// carried alongside with the same latency.
module dmm_fp_multiply #(
  parameter int PAYLOAD_W = 1
) (
  input  logic                 clk,

  input  logic                 q_negative,
  input  logic                 q_zero,
  input  logic [7:0]           q_exponent,
  input  logic [23:0]          q_mantissa,
  input  logic                 q_round_up,
  input  logic [PAYLOAD_W-1:0] payload,

  input  logic [31:0]          lz,
  input  logic                 load_product,
  input  logic                 load_round,

  output logic [31:0]          t_q,
  output logic                 t_finite_q,
  output logic [PAYLOAD_W-1:0] payload_q
);

  localparam int P_W = 48;
  localparam int DIGITS = 13;

  // Pass constants for the product
  logic [23:0]              lz_mantissa;
  logic [DIGITS-1:0][2:1]   lz_select;
  logic [DIGITS-1:0]        lz_negate;

  assign lz_mantissa = {1'b1, lz[22:0]};

  dmm_booth_encode #(
    .B_W(24),
    .SIGNED(0),
    .DIGIT_BITS(2)
  ) u_encode (
    .b(lz_mantissa),
    .select(lz_select),
    .negate(lz_negate)
  );

  logic [23:0]              lz_mantissa_q;
  logic [7:0]               lz_exponent_q;
  logic                     lz_negative_q;
  logic [DIGITS-1:0][2:1]   lz_select_q;
  logic [DIGITS-1:0]        lz_negate_q;

  always_ff @(posedge clk) begin
    if (load_product) begin
      lz_mantissa_q <= lz_mantissa;
      lz_exponent_q <= lz[30:23];
      lz_negative_q <= lz[31];
      lz_select_q <= lz_select;
      lz_negate_q <= lz_negate;
    end
  end

  // Product rows
  logic [DIGITS:0][P_W-1:0] booth_rows;
  logic [DIGITS+1:0][P_W-1:0] all_rows;
  logic [3:0][P_W-1:0]      product_rows;
  logic [9:0]               exponent_sum;

  dmm_booth_rows #(
    .A_W(24),
    .A_SIGNED(0),
    .DIGIT_BITS(2),
    .DIGITS(DIGITS),
    .P_W(P_W),
    .CONSTANT_INSIDE(1)
  ) u_rows (
    .a(q_mantissa),
    .a_triple('0),
    .select(lz_select_q),
    .negate(lz_negate_q),
    .rows(booth_rows)
  );

  assign all_rows = {(q_round_up ? P_W'(lz_mantissa_q) : P_W'(0)), booth_rows};

  dmm_csa_tree #(
    .IN_ROWS(DIGITS + 2),
    .OUT_ROWS(4),
    .W(P_W)
  ) u_tree (
    .rows_in(all_rows),
    .rows_out(product_rows)
  );

  assign exponent_sum = 10'(q_exponent) + 10'(lz_exponent_q) - 10'd127;

  logic [3:0][P_W-1:0]      product_rows_q;
  logic [9:0]               exponent_sum_q;
  logic                     t_negative_q;
  logic                     q_zero_q;
  logic [PAYLOAD_W-1:0]     payload_s25_q;

  always_ff @(posedge clk) begin
    product_rows_q <= product_rows;
    exponent_sum_q <= exponent_sum;
    t_negative_q <= q_negative ^ lz_negative_q;
    q_zero_q <= q_zero;
    payload_s25_q <= payload;
  end

  // Product
  logic [P_W-1:0]           product_q;
  logic [9:0]               exponent_sum_s26_q;
  logic                     t_negative_s26_q;
  logic                     q_zero_s26_q;
  logic [PAYLOAD_W-1:0]     payload_s26_q;

  always_ff @(posedge clk) begin
    product_q <= product_rows_q[0] + product_rows_q[1] + product_rows_q[2] + product_rows_q[3];
    exponent_sum_s26_q <= exponent_sum_q;
    t_negative_s26_q <= t_negative_q;
    q_zero_s26_q <= q_zero_q;
    payload_s26_q <= payload_s25_q;
  end

  // Pass constants for rounding
  logic lz_zero_q;
  logic lz_special_q;

  always_ff @(posedge clk) begin
    if (load_round) begin
      lz_zero_q <= (lz[30:23] == 8'd0);
      lz_special_q <= (lz[30:23] == 8'hff);
    end
  end

  // Normalize, round, flush
  logic        high;
  logic [23:0] mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic [9:0]  exponent_next;
  logic [9:0]  exponent_final;
  logic [22:0] fraction_final;
  logic        below_normal;
  logic        least_normal;
  logic        overflow;
  logic        zero_result;

  assign high = product_q[P_W-1];
  assign mantissa = high ? product_q[P_W-1-:24] : product_q[P_W-2-:24];
  assign guard = high ? product_q[P_W-25] : product_q[P_W-26];
  assign sticky = high ? (product_q[P_W-26:0] != '0) : (product_q[P_W-27:0] != '0);
  assign round_up = guard & (sticky | mantissa[0]);
  assign rounded = {1'b0, mantissa} + 25'(round_up);
  assign exponent = exponent_sum_s26_q + 10'(high);
  assign exponent_next = exponent + 10'd1;
  assign exponent_final = rounded[24] ? exponent_next : exponent;
  assign fraction_final = rounded[24] ? rounded[23:1] : rounded[22:0];

  // Flushed after rounding as IEEE rounds with subnormals: the only subnormal-range
  // value that reaches the normal range is a full mantissa just below 2^-126
  assign least_normal = (exponent == 10'd0) & (mantissa == 24'hff_ffff);
  assign below_normal = exponent_final[9] | (exponent_final == 10'd0);
  assign overflow = ~exponent_final[9] & (exponent_final >= 10'd255);
  assign zero_result = q_zero_s26_q | lz_zero_q | (below_normal & ~least_normal);

  always_ff @(posedge clk) begin
    if (zero_result) begin
      t_q <= 32'd0;
    end else if (least_normal) begin
      t_q <= {t_negative_s26_q, 8'd1, 23'd0};
    end else begin
      t_q <= {t_negative_s26_q, exponent_final[7:0], fraction_final};
    end
    t_finite_q <= ~lz_special_q & (zero_result | ~overflow);
    payload_q <= payload_s26_q;
  end

endmodule
