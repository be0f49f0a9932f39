// Strengthening for k-induction: the two copies agree on every register but
// the barycentric holding registers, the holding registers act as a two-entry
// FIFO, and a barycentric register may differ only while its slot is empty
// or its record has already started in the dividers.
module invariants (
  input logic clk
);
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DIVIDE = 2'd1;
  localparam logic [1:0] OFFER = 2'd2;

  logic [1:0] held;
  logic       write_slot;
  logic       read_slot;
  logic [1:0] state;

  assign held = miter.u_original.hold_valid_q[0];
  assign write_slot = miter.u_original.write_slot_q[0];
  assign read_slot = miter.u_original.read_slot_q[0];
  assign state = miter.u_original.state_q;

  always_comb begin
    // same control and data registers
    assert (miter.u_original.hold_valid_q == miter.u_mutant.hold_valid_q);
    assert (miter.u_original.write_slot_q == miter.u_mutant.write_slot_q);
    assert (miter.u_original.read_slot_q == miter.u_mutant.read_slot_q);
    assert (miter.u_original.hold_ray_id_q == miter.u_mutant.hold_ray_id_q);
    assert (miter.u_original.hold_hit_q == miter.u_mutant.hold_hit_q);
    assert (miter.u_original.hold_t_q == miter.u_mutant.hold_t_q);
    assert (miter.u_original.hold_base_id_q == miter.u_mutant.hold_base_id_q);
    assert (miter.u_original.hold_index_q == miter.u_mutant.hold_index_q);
    assert (miter.u_original.hold_divisor_q == miter.u_mutant.hold_divisor_q);
    assert (miter.u_original.state_q == miter.u_mutant.state_q);
    assert (miter.u_original.lane_q == miter.u_mutant.lane_q);
    assert (miter.u_original.step_count_q == miter.u_mutant.step_count_q);
    assert (miter.u_original.hr_valid == miter.u_mutant.hr_valid);
    assert (miter.u_original.hr_data == miter.u_mutant.hr_data);
    assert (miter.u_original.u_divide_u.remainder_q == miter.u_mutant.u_divide_u.remainder_q);
    assert (miter.u_original.u_divide_u.quotient_q == miter.u_mutant.u_divide_u.quotient_q);
    assert (miter.u_original.u_divide_v.remainder_q == miter.u_mutant.u_divide_v.remainder_q);
    assert (miter.u_original.u_divide_v.quotient_q == miter.u_mutant.u_divide_v.quotient_q);

    // reachable control
    assert (miter.u_original.lane_q == 1'b0);
    assert (state != 2'd3);
    assert (held == 2'b01 || held == 2'b10 ? held[read_slot] && write_slot != read_slot : write_slot == read_slot);
    assert (state == IDLE || held[read_slot]);

    // a barycentric register differs only while nothing will read it
    for (int s = 0; s < 2; s++) begin
      assert (miter.u_original.hold_bary_q[0][s] == miter.u_mutant.hold_bary_q[0][s] || !held[s] ||
              (s == int'(read_slot) && state != IDLE));
    end
  end
endmodule
