// Micro-vertex coordinate: N / (2047 x 2^17) rounded to nearest even, saturated to 16 bits
//
// N carries an offset of 2047 x 2^35, so it is positive and the quotient
// comes out 2^18 too high. X = N >> 17 has 11-bit digits x2, x1, x0, and
// because 2^11 = 2047 + 1 and 2^22 = 2047 x 2049 + 1,
//   X = 2047 x (2049 x2 + x1) + (x0 + x1 + x2),
// where the digit sum is below 3 x 2047. Its excess over 2047 or 4094 gives
// the remainder and one or two more units of quotient, and the remainder with
// the low 17 bits of N gives the rounding.
module dmm_vertex_divide (
  input  logic        clk,
  input  logic [46:0] numerator,
  output logic [15:0] coordinate
);

  logic [10:0] x0;
  logic [10:0] x1;
  logic [7:0]  x2;
  logic [16:0] low;

  assign x0 = numerator[27:17];
  assign x1 = numerator[38:28];
  assign x2 = numerator[46:39];
  assign low = numerator[16:0];

  // Stage 1: digit sum, quotient base, low bits against one half
  logic [12:0] s1_digits;
  logic [19:0] s1_base;
  logic        s1_above;
  logic        s1_half;

  always_ff @(posedge clk) begin
    s1_digits <= {2'b00, x0} + {2'b00, x1} + {5'd0, x2};
    s1_base <= {1'b0, x2, 11'd0} + {9'd0, x1} + {12'd0, x2};
    s1_above <= low[16] & |low[15:0];
    s1_half <= low == 17'h1_0000;
  end

  // Stage 2: remainder, extra quotient units and the rounding step. The
  // digit sum less 2047 or 4094 is the sum plus 1 or 2 less a power of two,
  // so both tests and remainders come from two increments.
  logic [1:0]  extra;
  logic [10:0] remainder;
  logic        round_up;
  logic [1:0]  s2_step;
  logic [19:0] s2_base;
  // The first is tested at bit 11 and the second at bit 12, above the remainders.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] plus_one;
  logic [12:0] plus_two;
  /* verilator lint_on UNUSEDSIGNAL */

  assign plus_one = s1_digits + 13'd1;
  assign plus_two = s1_digits + 13'd2;

  always_comb begin
    if (plus_two[12]) begin
      extra = 2'd2;
      remainder = plus_two[10:0];
    end else if (plus_one[11]) begin
      extra = 2'd1;
      remainder = plus_one[10:0];
    end else begin
      extra = 2'd0;
      remainder = s1_digits[10:0];
    end
  end

  assign round_up = remainder[10] | (remainder == 11'd1023 & (s1_above | (s1_half & (s1_base[0] ^ extra[0]))));

  always_ff @(posedge clk) begin
    s2_step <= extra + {1'b0, round_up};
    s2_base <= s1_base;
  end

  // Stage 3: rounded quotient less the 2^18 offset, saturated
  logic [19:0] quotient;

  assign quotient = s2_base + {18'd0, s2_step};

  always_ff @(posedge clk) begin
    if (quotient[19:15] < 5'd7) begin
      coordinate <= 16'h8000;
    end else if (quotient[19:15] > 5'd8) begin
      coordinate <= 16'h7fff;
    end else begin
      coordinate <= quotient[15:0];
    end
  end

endmodule
