// Radix-4 Booth digits of a signed multiplier: one, two and negate for each digit
module dmm_booth_digits #(
  parameter int B_W = 16,
  localparam int DIGITS = (B_W + 1) / 2
) (
  input  logic [B_W-1:0]    b,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two,
  output logic [DIGITS-1:0] negate
);

  logic [2*DIGITS:0] b_ext;

  always_comb begin
    b_ext = '0;
    for (int k = 0; k < 2 * DIGITS; k++) begin
      b_ext[k+1] = (k < B_W) ? b[k] : b[B_W-1];
    end
  end

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      one[i] = b_ext[2*i+1] ^ b_ext[2*i];
      two[i] = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
      negate[i] = b_ext[2*i+2];
    end
  end

endmodule
