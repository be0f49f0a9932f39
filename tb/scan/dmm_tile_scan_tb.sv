// Scan shift bench of the tile netlist
`timescale 1ns/1ps

module dmm_tile_scan_tb;

  logic clk;
  logic scan_en;
  logic scan_in;
  logic scan_out;

  scan_shift #(.CHAINS(1)) u_shift (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs and the reset are held at 0
  dmm_tile u_tile (
    .clk      (clk),
    .rst_n    (1'b0),
    .st_in    ('0),
    .st_out   (),
    .ld_valid (1'b0),
    .ld_lane  (1'b0),
    .ld_data  ('0),
    .hr_valid (),
    .hr_ready (1'b0),
    .hr_data  (),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
