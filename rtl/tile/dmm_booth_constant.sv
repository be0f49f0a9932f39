// Constant row for Booth rows built without CONSTANT_INSIDE
//
// Sums the sign corrections of dmm_booth_rows and the negation carry of every
// digit. Used where the digits stay fixed for a pass, so the sum is computed
// once and registered.
module dmm_booth_constant #(
  parameter int A_W = 16,
  parameter bit A_SIGNED = 1,
  parameter int DIGIT_BITS = 2,
  parameter int DIGITS = 8,
  parameter int P_W = 32,
  localparam int ROW_W = A_W + DIGIT_BITS + (A_SIGNED ? 0 : 1)
) (
  input  logic [DIGITS-1:0] negate,
  output logic [P_W-1:0]    constant_row
);

  function automatic logic [P_W-1:0] sign_constant();
    logic [P_W-1:0] total;
    logic [P_W-1:0] weight;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (DIGIT_BITS * i + ROW_W - 1 < P_W) begin
        weight = '0;
        weight[DIGIT_BITS*i+ROW_W-1] = 1'b1;
        total = total - weight;
      end
    end
    return total;
  endfunction

  localparam logic [P_W-1:0] SIGN_CONSTANT = sign_constant();

  logic [P_W-1:0] carries;

  always_comb begin
    carries = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (DIGIT_BITS * i < P_W) begin
        carries[DIGIT_BITS*i] = negate[i];
      end
    end
  end

  assign constant_row = SIGN_CONSTANT + carries;

endmodule
