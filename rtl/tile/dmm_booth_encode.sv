// Booth digits of a multiplier operand, radix 4 or radix 8
module dmm_booth_encode #(
  parameter int B_W = 16,
  parameter bit SIGNED = 1,
  parameter int DIGIT_BITS = 2,
  localparam int DIGITS = (B_W + (SIGNED ? 0 : 1) + DIGIT_BITS - 1) / DIGIT_BITS,
  localparam int MULTIPLES = 1 << (DIGIT_BITS - 1)
) (
  input  logic [B_W-1:0]                 b,
  output logic [DIGITS-1:0][MULTIPLES:1] select,
  output logic [DIGITS-1:0]              negate
);

  logic [DIGIT_BITS*DIGITS:0] b_ext;
  logic                       b_sign;

  assign b_sign = SIGNED ? b[B_W-1] : 1'b0;

  always_comb begin
    b_ext = '0;
    for (int k = 0; k < DIGIT_BITS * DIGITS; k++) begin
      b_ext[k+1] = (k < B_W) ? b[k] : b_sign;
    end
  end

  // Window of DIGIT_BITS+1 bits, low bits folded by the sign of the digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [DIGIT_BITS-1:0] folded;
    logic [DIGIT_BITS:0]   magnitude;

    assign negate[i] = b_ext[DIGIT_BITS*i+DIGIT_BITS];
    assign folded = b_ext[DIGIT_BITS*i +: DIGIT_BITS] ^ {DIGIT_BITS{negate[i]}};

    assign magnitude = (DIGIT_BITS + 1)'(folded >> 1) + (DIGIT_BITS + 1)'(folded[0]);

    for (genvar m = 1; m <= MULTIPLES; m++) begin : g_select
      assign select[i][m] = (magnitude == (DIGIT_BITS + 1)'(m));
    end
  end

endmodule
