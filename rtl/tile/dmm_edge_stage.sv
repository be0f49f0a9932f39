// Edge functions U, V and W from the sheared vertices
//
// Each edge function is the difference of two 22x22 products. The first stage builds
// them as radix-8 Booth trees over the Y digits (negated for the subtracted
// product) into carry-save rows, and the second adds the four rows of each edge
// into the edge-function register. The second stage also forms the translated depth
// Z = 16*Pz - oz of every vertex and Booth codes it for the depth stage.
module dmm_edge_stage
  import dmm_pkg::*;
(
  input  logic                           clk,

  input  logic [3*86-1:0]                sheared,
  input  logic [2:0][15:0]               depth,
  input  logic [28:0]                    oz,
  input  logic                           load_depth,

  output logic [3*EDGE_W-1:0]            edge_q,
  output logic [2:0][14:0][2:1]          z_select_q,
  output logic [2:0][14:0]               z_negate_q
);

  localparam int VERTEX_W = 86;

  // Products. Edge e takes X of vertex (e+2)%3 times Y of vertex
  // (e+1)%3, minus X of vertex (e+1)%3 times Y of vertex (e+2)%3.
  logic [2:0][1:0][1:0][EDGE_W-1:0] product_rows;
  logic [2:0][1:0][1:0][EDGE_W-1:0] product_rows_q;
  logic [2:0][15:0]                 depth_q;

  for (genvar e = 0; e < 3; e++) begin : g_edge
    for (genvar t = 0; t < 2; t++) begin : g_term
      localparam int X_VERTEX = (t == 0) ? (e + 2) % 3 : (e + 1) % 3;
      localparam int Y_VERTEX = (t == 0) ? (e + 1) % 3 : (e + 2) % 3;

      logic [SHEAR_W-1:0]         x;
      logic [SHEAR_W+1:0]         x_triple;
      logic [7:0][4:1]            select;
      logic [7:0]                 y_negate;
      logic [7:0]                 negate;
      logic [8:0][EDGE_W-1:0]     rows;

      assign x = sheared[VERTEX_W*X_VERTEX+:SHEAR_W];
      assign x_triple = sheared[VERTEX_W*X_VERTEX+SHEAR_W+:SHEAR_W+2];
      assign select = sheared[VERTEX_W*Y_VERTEX+46+:32];
      assign y_negate = sheared[VERTEX_W*Y_VERTEX+78+:8];
      assign negate = (t == 0) ? y_negate : ~y_negate;

      dmm_booth_rows #(
        .A_W(SHEAR_W),
        .A_SIGNED(1),
        .DIGIT_BITS(3),
        .DIGITS(8),
        .P_W(EDGE_W),
        .CONSTANT_INSIDE(1)
      ) u_rows (
        .a(x),
        .a_triple(x_triple),
        .select(select),
        .negate(negate),
        .rows(rows)
      );

      dmm_csa_tree #(
        .IN_ROWS(9),
        .OUT_ROWS(2),
        .W(EDGE_W)
      ) u_tree (
        .rows_in(rows),
        .rows_out(product_rows[e][t])
      );
    end
  end

  always_ff @(posedge clk) begin
    product_rows_q <= product_rows;
    depth_q <= depth;
  end

  // Edge sums and depth digits
  logic [28:0]                oz_q;
  logic [3*EDGE_W-1:0]        edge_sum;
  logic [2:0][14:0][2:1]      z_select;
  logic [2:0][14:0]           z_negate;

  always_ff @(posedge clk) begin
    if (load_depth) begin
      oz_q <= oz;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_sum
    assign edge_sum[EDGE_W*e+:EDGE_W] = product_rows_q[e][0][0] + product_rows_q[e][0][1]
                                      + product_rows_q[e][1][0] + product_rows_q[e][1][1];
  end

  for (genvar v = 0; v < 3; v++) begin : g_depth
    logic [DEPTH_Z_W-1:0] z;

    assign z = {{(DEPTH_Z_W - 20){depth_q[v][15]}}, depth_q[v], 4'd0} - DEPTH_Z_W'($signed(oz_q));

    dmm_booth_encode #(
      .B_W(DEPTH_Z_W),
      .SIGNED(1),
      .DIGIT_BITS(2)
    ) u_encode (
      .b(z),
      .select(z_select[v]),
      .negate(z_negate[v])
    );
  end

  always_ff @(posedge clk) begin
    edge_q <= edge_sum;
    z_select_q <= z_select;
    z_negate_q <= z_negate;
  end

endmodule
