// FP32 times 2^shift by an exponent change: overflow gives infinity, underflow zero of the sign
module dmm_fp32_scale (
  input  logic [31:0]       value,
  input  logic signed [9:0] shift,
  output logic [31:0]       scaled
);

  logic [7:0]         exp;
  logic signed [10:0] moved;

  assign exp = value[30:23];
  assign moved = {3'd0, exp} + {shift[9], shift};

  always_comb begin
    if (exp == 8'd0) begin
      scaled = {value[31], 31'd0};
    end else if (exp == 8'hff) begin
      scaled = value;
    end else if (moved >= 11'sd255) begin
      scaled = {value[31], 8'hff, 23'd0};
    end else if (moved <= 11'sd0) begin
      scaled = {value[31], 31'd0};
    end else begin
      scaled = {value[31], moved[7:0], value[22:0]};
    end
  end

endmodule
