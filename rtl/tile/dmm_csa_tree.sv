// Carry-save reduction of IN_ROWS rows to OUT_ROWS rows with 3:2 counters
module dmm_csa_tree #(
  parameter int IN_ROWS = 9,
  parameter int OUT_ROWS = 2,
  parameter int W = 32
) (
  input  logic [IN_ROWS-1:0][W-1:0]  rows_in,
  output logic [OUT_ROWS-1:0][W-1:0] rows_out
);

  function automatic int rows_after(input int levels);
    int count;
    count = IN_ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count = IN_ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();
  localparam int LAST_ROWS = rows_after(LEVELS);

  if (LEVELS == 0) begin : g_none
    for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
      if (r < IN_ROWS) begin : g_used
        assign rows_out[r] = rows_in[r];
      end else begin : g_empty
        assign rows_out[r] = '0;
      end
    end
  end else begin : g_tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int LEVEL_IN = rows_after(level);
      localparam int LEVEL_OUT = rows_after(level + 1);
      localparam int GROUPS = LEVEL_IN / 3;

      logic [LEVEL_IN-1:0][W-1:0]  level_in;
      logic [LEVEL_OUT-1:0][W-1:0] level_out;

      if (level == 0) begin : g_first
        assign level_in = rows_in;
      end else begin : g_next
        assign level_in = g_level[level-1].level_out;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_counter
        logic [W-1:0] x;
        logic [W-1:0] y;
        logic [W-1:0] z;
        logic [W-2:0] majority;

        assign x = level_in[3*g];
        assign y = level_in[3*g+1];
        assign z = level_in[3*g+2];
        assign majority = (x[W-2:0] & y[W-2:0]) | (x[W-2:0] & z[W-2:0]) | (y[W-2:0] & z[W-2:0]);
        assign level_out[2*g] = x ^ y ^ z;
        assign level_out[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 0; r < LEVEL_IN % 3; r++) begin : g_pass
        assign level_out[2*GROUPS+r] = level_in[3*GROUPS+r];
      end
    end

    for (genvar r = 0; r < OUT_ROWS; r++) begin : g_row
      if (r < LAST_ROWS) begin : g_used
        assign rows_out[r] = g_level[LEVELS-1].level_out[r];
      end else begin : g_empty
        assign rows_out[r] = '0;
      end
    end
  end

endmodule
