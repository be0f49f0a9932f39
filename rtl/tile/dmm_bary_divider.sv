// Radix-2 restoring divider for floor(dividend * 2^24 / divisor), one bit a step
//
// The dividend is at most the divisor. When they are equal every step yields a
// one, which gives the saturated 2^24 - 1 without a special case.
module dmm_bary_divider #(
  parameter int W = 45
) (
  input  logic          clk,
  input  logic          start,
  input  logic          step,
  input  logic [W-1:0]  dividend,
  input  logic [W-1:0]  divisor,
  output logic [23:0]   quotient_q
);

  logic [W-1:0] remainder_q;
  logic [W:0]   doubled;
  logic [W+1:0] difference;
  logic         fits;

  // The remainder never exceeds the divisor, so it keeps W bits
  assign doubled = {remainder_q, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor};
  assign fits = ~difference[W+1];

  always_ff @(posedge clk) begin
    if (start) begin
      remainder_q <= dividend;
    end else if (step) begin
      remainder_q <= fits ? difference[W-1:0] : doubled[W-1:0];
      quotient_q <= {quotient_q[22:0], fits};
    end
  end

endmodule
