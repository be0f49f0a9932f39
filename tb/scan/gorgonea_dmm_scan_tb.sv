// Scan shift bench of the top netlist with its tile netlists
`timescale 1ns/1ps

module gorgonea_dmm_scan_tb;
  import dmm_pkg::*;

  logic clk;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  scan_shift #(.CHAINS(SCAN_CHAINS)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks shift together. Functional inputs and resets are held at 0.
  gorgonea_dmm u_top (
    .clk         (clk),
    .rst_n       (1'b0),
    .cfg_clk     (clk),
    .cfg_rst_n   (1'b0),
    .s_req_valid (1'b0),
    .s_req_ready (),
    .s_req_data  ('0),
    .s_ray_valid (1'b0),
    .s_ray_ready (),
    .s_ray_data  ('0),
    .n_rd_valid  (),
    .n_rd_ready  (1'b0),
    .n_rd_data   (),
    .n_ret_valid (1'b0),
    .n_ret_ready (),
    .n_ret_data  ('0),
    .e_hit_valid (),
    .e_hit_ready (1'b0),
    .e_hit_data  (),
    .w_req       (1'b0),
    .w_write     (1'b0),
    .w_addr      ('0),
    .w_wdata     ('0),
    .w_ack       (),
    .w_rdata     (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
