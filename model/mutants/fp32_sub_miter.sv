// Original and mutant 0 side by side on the same operands
module miter (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b
);
  logic [31:0] difference_original;
  logic [31:0] difference_mutant;

  fp32_sub_original u_original (.clk(clk), .a(a), .b(b), .difference(difference_original));
  fp32_sub_mutant   u_mutant   (.clk(clk), .a(a), .b(b), .difference(difference_mutant));

  always_comb begin
    assert (difference_original == difference_mutant);
  end
endmodule
