// Original and mutant 94 side by side on the same inputs; both assume that a
// winner never finds its write slot full unless that slot is released
module miter
  import dmm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [0:0]                  winner_valid,
  input  logic [0:0][7:0]             winner_ray_id,
  input  logic [0:0]                  winner_hit,
  input  logic [0:0][31:0]            winner_t,
  input  logic [0:0][31:0]            winner_base_id,
  input  logic [0:0][5:0]             winner_index,
  input  logic [0:0][DET_W-2:0]       winner_divisor,
  input  logic [0:0][1:0][DET_W-2:0]  winner_bary,
  input  logic                        hr_ready
);
  logic             hr_valid_original;
  logic             hr_valid_mutant;
  logic [HIT_W-1:0] hr_data_original;
  logic [HIT_W-1:0] hr_data_mutant;

  result_unit_original #(.LANES(1)) u_original (
    .clk, .rst_n, .winner_valid, .winner_ray_id, .winner_hit, .winner_t, .winner_base_id,
    .winner_index, .winner_divisor, .winner_bary, .hr_valid(hr_valid_original), .hr_ready,
    .hr_data(hr_data_original));

  result_unit_mutant #(.LANES(1)) u_mutant (
    .clk, .rst_n, .winner_valid, .winner_ray_id, .winner_hit, .winner_t, .winner_base_id,
    .winner_index, .winner_divisor, .winner_bary, .hr_valid(hr_valid_mutant), .hr_ready,
    .hr_data(hr_data_mutant));

  invariants u_invariants (.clk);

  always_comb begin
    assert (hr_valid_original == hr_valid_mutant && hr_data_original == hr_data_mutant);
  end
endmodule
