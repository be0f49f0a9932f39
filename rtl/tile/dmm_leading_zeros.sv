// Leading-zero count as a binary tree, W when the value is zero
module dmm_leading_zeros #(
  parameter int W = 32,
  parameter int COUNT_W = 6
) (
  input  logic [W-1:0]       value,
  output logic [COUNT_W-1:0] count
);

  localparam int LEVELS = $clog2(W);
  localparam int PAD_W = 1 << LEVELS;

  // Ones below the value stop the count at W
  logic [PAD_W-1:0] padded;

  if (PAD_W > W) begin : g_pad
    assign padded = {value, {(PAD_W - W){1'b1}}};
  end else begin : g_exact
    assign padded = value;
  end

  // Level k has PAD_W >> (k+1) nodes, each a zero flag and a (k+1)-bit count
  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int NODES = PAD_W >> (k + 1);

    logic [NODES-1:0]      zero;
    logic [NODES-1:0][k:0] zeros;

    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (k == 0) begin : g_leaf
        assign zero[n] = ~padded[2*n+1] & ~padded[2*n];
        assign zeros[n] = ~padded[2*n+1];
      end else begin : g_join
        logic      high_zero;
        logic [k-1:0] high_count;
        logic [k-1:0] low_count;

        assign high_zero = g_level[k-1].zero[2*n+1];
        assign high_count = g_level[k-1].zeros[2*n+1];
        assign low_count = g_level[k-1].zeros[2*n];
        assign zero[n] = high_zero & g_level[k-1].zero[2*n];
        assign zeros[n] = high_zero ? {1'b1, low_count} : {1'b0, high_count};
      end
    end
  end

  assign count = g_level[LEVELS-1].zero[0] ? COUNT_W'(W) : COUNT_W'(g_level[LEVELS-1].zeros[0]);

endmodule
