// East unit: queues finished rays by ID and sends their records on the hit port
//
// A finished ray sets its bit in a 256-bit map. Each bank moves its lowest
// finished row into a candidate register, and a candidate is read from its
// bank's register file in a cycle when that bank has no result to compare.
// The read returns a cycle later into a spare register or straight into the
// output register, a miss record being sent when the record is not valid.
// The output register loads only while it is empty, so e_hit_ready reaches
// two flops and leaves a cycle between records. The ray is released a cycle
// after its record leaves, which clears its state and frees its ID.
module dmm_east
  import dmm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,

  input  logic [1:0]            finish_valid,
  input  logic [1:0][7:0]       finish_id,

  input  logic [1:0]            result_valid,
  input  logic [1:0][6:0]       result_row,

  output logic [1:0]            read_valid,
  output logic [1:0][6:0]       read_row,
  input  logic [1:0][HIT_W-1:0] read_data,
  input  logic [1:0]            read_record_valid,

  output logic                  e_hit_valid,
  input  logic                  e_hit_ready,
  output logic [HIT_W-1:0]      e_hit_data,

  output logic                  release_valid,
  output logic [7:0]            release_id
);

  logic [1:0][127:0]   finished;
  logic [1:0][127:0]   finish_set;
  logic [1:0][7:0]     group_any;
  logic [1:0][7:0]     group_lower;
  logic [1:0][7:0]     group_first;
  logic [1:0][7:0][3:0] row_in_group;
  logic [1:0][127:0]   pick_mask;
  logic [1:0]          pick_any;
  logic [1:0][6:0]     pick_row;
  logic [1:0]          take;

  logic [1:0]          candidate_valid;
  logic [1:0][6:0]     candidate_row;
  logic [1:0]          eligible;
  logic                room;
  logic                turn;

  logic                flight_valid;
  logic                flight_bank;
  logic [6:0]          flight_row;
  logic [HIT_W-1:0]    returned;

  logic                head_valid;
  logic [HIT_W-1:0]    head_data;
  logic                spare_valid;
  logic [HIT_W-1:0]    spare_data;
  logic                pop;
  logic [1:0][127:0]   waiting;

  // Finished map
  always_comb begin
    finish_set = '0;
    for (int f = 0; f < 2; f++) begin
      if (finish_valid[f]) begin
        finish_set[finish_id[f][0]][finish_id[f][7:1]] = 1'b1;
      end
    end
  end

  // Lowest finished row of each bank
  // The search runs in two levels, the lowest group of 16 rows with a row
  // set and the lowest row within every group, to keep it short.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int g = 0; g < 8; g++) begin
        group_any[b][g] = |finished[b][16*g +: 16];
        group_lower[b][g] = 1'b0;
        for (int h = 0; h < g; h++) begin
          group_lower[b][g] = group_lower[b][g] | group_any[b][h];
        end
        row_in_group[b][g] = '0;
        for (int i = 15; i >= 0; i--) begin
          if (finished[b][16*g + i]) begin
            row_in_group[b][g] = i[3:0];
          end
        end
      end

      pick_any[b] = |group_any[b];
      pick_row[b] = '0;
      for (int g = 0; g < 8; g++) begin
        group_first[b][g] = group_any[b][g] && !group_lower[b][g];
        if (group_first[b][g]) begin
          pick_row[b] = pick_row[b] | {g[2:0], row_in_group[b][g]};
        end
      end

      take[b] = pick_any[b] && (!candidate_valid[b] || read_valid[b]);
      for (int g = 0; g < 8; g++) begin
        for (int i = 0; i < 16; i++) begin
          pick_mask[b][16*g + i] = take[b] && group_first[b][g] && row_in_group[b][g] == i[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
      candidate_valid <= '0;
      candidate_row <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        finished[b] <= (finished[b] & ~pick_mask[b]) | finish_set[b];
        if (take[b]) begin
          candidate_valid[b] <= 1'b1;
          candidate_row[b] <= pick_row[b];
        end else if (read_valid[b]) begin
          candidate_valid[b] <= 1'b0;
        end
      end
    end
  end

  // Read issue
  // A read is issued only while the reads in flight and the queue hold at
  // most one record together, so that e_hit_ready stays off the read path.
  assign room = !((flight_valid && head_valid) || (flight_valid && spare_valid) || (head_valid && spare_valid));
  assign eligible = candidate_valid & ~result_valid;
  assign read_valid[0] = room && eligible[0] && (!turn || !eligible[1]);
  assign read_valid[1] = room && eligible[1] && (turn || !eligible[0]);
  assign read_row = candidate_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
      flight_valid <= 1'b0;
      flight_bank <= 1'b0;
      flight_row <= '0;
    end else begin
      if (read_valid[0]) begin
        turn <= 1'b1;
      end else if (read_valid[1]) begin
        turn <= 1'b0;
      end
      flight_valid <= |read_valid;
      flight_bank <= read_valid[1];
      flight_row <= read_valid[1] ? candidate_row[1] : candidate_row[0];
    end
  end

  // Record or miss
  always_comb begin
    returned = '0;
    if (read_record_valid[flight_bank]) begin
      returned[HIT_W-2:0] = read_data[flight_bank][HIT_W-2:0];
    end else begin
      returned[HIT_T +: 32] = FP32_INF;
    end
    returned[HIT_RAY_ID +: 8] = {flight_row, flight_bank};
  end

  // Output register and spare
  // The output register loads from the spare or the return only while it is
  // empty, so its 128 enables come from a flop. A taken record leaves an
  // empty cycle behind it, which the read rate never needs. The reset's port
  // copy gates valid, because these flops clear only at the first edge of the
  // reset and the copy has a short tree.
  assign e_hit_valid = head_valid && port_rst_n;
  assign pop = e_hit_valid && e_hit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!head_valid) begin
        head_valid <= spare_valid || flight_valid;
        spare_valid <= spare_valid && flight_valid;
      end else begin
        head_valid <= !pop;
        spare_valid <= spare_valid || flight_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid) begin
      head_data <= spare_valid ? spare_data : returned;
    end
    if (flight_valid && (head_valid || spare_valid)) begin
      spare_data <= returned;
    end
  end

  assign e_hit_data = head_data;

  // Release, a cycle after the record leaves
  // The release is registered to keep e_hit_ready off the 256-way decodes of
  // the stored and last_seen bits. A ray with the same ID is still taken as
  // new from the edge its record leaves: the ray intake applies the release
  // to the stored bit it has looked up, and a request reads last_seen no
  // earlier than three cycles after it is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    release_id <= head_data[HIT_RAY_ID +: 8];
  end

  // A ray between finish and release gets no further result and no second finish
  always_comb begin
    waiting = finished;
    for (int b = 0; b < 2; b++) begin
      if (candidate_valid[b]) begin
        waiting[b][candidate_row[b]] = 1'b1;
      end
    end
    if (flight_valid) begin
      waiting[flight_bank][flight_row] = 1'b1;
    end
    if (head_valid) begin
      waiting[head_data[HIT_RAY_ID]][head_data[HIT_RAY_ID + 1 +: 7]] = 1'b1;
    end
    if (spare_valid) begin
      waiting[spare_data[HIT_RAY_ID]][spare_data[HIT_RAY_ID + 1 +: 7]] = 1'b1;
    end
    if (release_valid) begin
      waiting[release_id[0]][release_id[7:1]] = 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        no_result_after_finish: assert (!(result_valid[b] && waiting[b][result_row[b]]));
        single_finish: assert (!(finish_valid[b] && waiting[finish_id[b][0]][finish_id[b][7:1]]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      spare_free: assert (!(flight_valid && head_valid && spare_valid));
    end
  end

endmodule
