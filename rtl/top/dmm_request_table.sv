// Request table: tags, request storage and the per-ray pending counts
//
// A request is taken into a holding register with the next tag, asks the
// north unit for its displacement read, and walks its slots one per cycle so
// that each ray is counted once against its pending count and last flag. The
// walk merges a repeated ray ID into its first slot and drops slots whose ray
// has already seen its last request, in three stages: the slot's ray ID, then
// its compare with every slot and the ray's group of 16 last flags, then the
// ray's own flag and the count. The request and the mask of counted slots
// are then written at the tag into three 64x256 SRAMs. Because the scheduler
// retires requests in acceptance order, the free list is a ring.
module dmm_request_table
  import dmm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 accept,

  // South requests
  input  logic                 s_req_valid,
  output logic                 s_req_ready,
  input  logic [REQ_W-1:0]     s_req_data,

  // Displacement read to the north unit
  output logic                 issue_valid,
  input  logic                 issue_ready,
  output logic [5:0]           issue_tag,
  output logic [32:0]          issue_block,

  // Scheduler: new requests, row reads, retired tags
  output logic                 accepted_valid,
  output logic [5:0]           accepted_tag,
  input  logic                 row_read_valid,
  input  logic [5:0]           row_read_tag,
  output logic [3*256-1:0]     row_read_data,
  input  logic                 free_valid,
  input  logic [5:0]           free_tag,

  // Commit: results counted down, finished rays, released rays
  input  logic [1:0]           decrement_valid,
  input  logic [1:0][7:0]      decrement_id,
  output logic [1:0]           finish_valid,
  output logic [1:0][7:0]      finish_id,
  input  logic                 release_valid,
  input  logic [7:0]           release_id,

  // Registers
  output logic [6:0]           held_count,
  output logic                 busy,
  output logic                 request_accepted,
  output logic                 duplicate_ray,
  output logic                 ray_finished,
  output logic [7:0]           error_ray_id
);

  localparam int ROW_W = 3 * 256;

  logic [RAYS-1:0][6:0]    pending;
  logic [RAYS-1:0]         last_seen;

  logic                    pushed;
  logic                    held;
  logic [REQ_W-1:0]        request;
  logic [5:0]              tag;
  logic                    issued;
  logic [4:0]              slot;
  logic [SLOTS-1:0]        counted;
  logic [5:0]              allocate_pointer;
  logic                    ready_hold;

  logic                    push;
  logic                    store;
  logic                    walk_more;
  logic                    walk_done;
  logic [6:0]              held_next;
  logic [SLOTS-1:0][7:0]   slot_id;
  logic [SLOTS-1:0]        slot_last;
  logic [SLOTS-1:0]        slot_used;
  logic [SLOTS-1:0]        slot_match;
  logic [SLOTS-1:0]        slot_before;
  logic [3:0]              slot_index;

  logic                    pick_valid;
  logic [3:0]              pick_slot;
  logic [7:0]              pick_id;

  logic                    check_valid;
  logic [3:0]              check_slot;
  logic [7:0]              check_id;
  logic                    check_repeat;
  logic                    check_last;
  logic [15:0]             check_group;
  logic                    check_finished;
  logic                    check_count;

  logic                    count_valid;
  logic [7:0]              count_id;
  logic                    count_last;

  logic [RAYS-1:0]         increment_hit;
  logic [RAYS-1:0]         decrement_hit;
  logic [RAYS-1:0]         release_hit;
  logic [RAYS-1:0][6:0]    pending_next;
  logic [RAYS-1:0]         last_seen_next;
  logic [RAYS-1:0]         closing;
  logic [1:0][7:0]         closing_id;
  logic [1:0]              bank_finish;
  logic                    full_next;

  logic [ROW_W-1:0]        row;

  // Request slots
  assign slot_index = slot[3:0];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_id[k] = request[REQ_RAY_ID + 8*k +: 8];
      slot_last[k] = request[REQ_LAST + k];
      slot_used[k] = k[3:0] <= request[REQ_COUNT_M1 +: 4];
      slot_match[k] = slot_used[k] && slot_id[k] == pick_id;
      slot_before[k] = k[3:0] < pick_slot;
    end
  end

  // Holding register
  // The port's valid reaches only the pushed flop and ready's own gate. The
  // holding register loads whenever the port is ready, so it holds the
  // request from the edge that takes it, and the table starts on it a cycle
  // later.
  assign push = s_req_valid && s_req_ready;
  assign walk_more = held && slot <= {1'b0, request[REQ_COUNT_M1 +: 4]};
  assign walk_done = held && !walk_more && !pick_valid && !check_valid && !count_valid;
  assign store = walk_done && issued && !row_read_valid;
  assign held_next = held_count + {6'd0, pushed} - {6'd0, free_valid};

  // held_next reaching 64, with free_valid at the last gate
  assign full_next = (held_count == 7'd64 && pushed == free_valid) || (held_count == 7'd63 && pushed && !free_valid);

  always_ff @(posedge clk) begin
    if (ready_hold) begin
      request <= s_req_data;
    end
    if (pushed) begin
      tag <= allocate_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushed <= 1'b0;
      held <= 1'b0;
      issued <= 1'b0;
      slot <= '0;
      allocate_pointer <= '0;
      held_count <= '0;
      ready_hold <= 1'b1;
    end else begin
      pushed <= push;
      if (pushed) begin
        held <= 1'b1;
        issued <= request[REQ_FLUSH];
        allocate_pointer <= allocate_pointer + 6'd1;
      end else if (store) begin
        held <= 1'b0;
      end
      if (issue_valid && issue_ready) begin
        issued <= 1'b1;
      end
      if (pushed) begin
        slot <= '0;
      end else if (walk_more) begin
        slot <= slot + 5'd1;
      end
      held_count <= held_next;
      ready_hold <= accept && !push && (held || pushed ? store : 1'b1) && !full_next;
    end
  end

  // Ready is held through reset by a flop and gated by the reset's port copy,
  // which opens the port in the second cycle after the core leaves reset.
  assign s_req_ready = ready_hold && port_rst_n;
  assign busy = held || pushed;
  assign request_accepted = pushed;

  // Displacement read
  assign issue_valid = held && !issued;
  assign issue_tag = tag;
  assign issue_block = request[REQ_BLOCK +: 33];

  // Walk, first stage: the slot's ray ID
  always_ff @(posedge clk) begin
    pick_slot <= slot_index;
    pick_id <= slot_id[slot_index];
  end

  // Walk, second stage: repeats within the request, and the group of 16
  // last_seen bits that holds the ray's own, which the third stage picks.
  // The group is read a stage ahead of the ray's count. In between only the
  // count of an earlier slot of this request can set a last_seen bit, and
  // that slot names another ray or makes this slot a repeat.
  always_ff @(posedge clk) begin
    check_slot <= pick_slot;
    check_id <= pick_id;
    check_repeat <= |(slot_match & slot_before);
    check_last <= |(slot_match & slot_last);
    check_group <= last_seen[16*pick_id[7:4] +: 16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      pick_valid <= walk_more;
      check_valid <= pick_valid;
    end
  end

  // Walk, third stage: count
  assign check_finished = check_group[check_id[3:0]];
  assign check_count = check_valid && !check_repeat && !check_finished;

  always_ff @(posedge clk) begin
    if (pushed) begin
      counted <= '0;
    end else if (check_count) begin
      counted[check_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    count_id <= check_id;
    count_last <= check_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= check_count;
    end
  end

  assign duplicate_ray = check_valid && check_repeat;
  assign ray_finished = check_valid && !check_repeat && check_finished;
  assign error_ray_id = check_id;

  // Pending counts and last flags
  // closing marks a ray whose last flag is seen and whose count is one, so
  // that a bank's decrement finishes its ray by one lookup at its ID. A ray
  // finishes unless the same edge counts it up again.
  always_comb begin
    for (int r = 0; r < RAYS; r++) begin
      increment_hit[r] = count_valid && count_id == r[7:0];
      decrement_hit[r] = decrement_valid[r % 2] && decrement_id[r % 2] == r[7:0];
      release_hit[r] = release_valid && release_id == r[7:0];
      pending_next[r] = pending[r];
      if (increment_hit[r] && !decrement_hit[r]) begin
        pending_next[r] = pending[r] + 7'd1;
      end else if (decrement_hit[r] && !increment_hit[r]) begin
        pending_next[r] = pending[r] - 7'd1;
      end
      last_seen_next[r] = last_seen[r];
      if (increment_hit[r] && count_last) begin
        last_seen_next[r] = 1'b1;
      end else if (release_hit[r]) begin
        last_seen_next[r] = 1'b0;
      end
    end
    for (int b = 0; b < 2; b++) begin
      closing_id[b] = {decrement_id[b][7:1], 1'(b)};
      bank_finish[b] = decrement_valid[b] && closing[closing_id[b]] && !(count_valid && count_id == closing_id[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      last_seen <= '0;
      closing <= '0;
    end else begin
      pending <= pending_next;
      last_seen <= last_seen_next;
      for (int r = 0; r < RAYS; r++) begin
        closing[r] <= last_seen_next[r] && pending_next[r] == 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= '0;
    end else begin
      finish_valid <= bank_finish;
    end
  end

  always_ff @(posedge clk) begin
    finish_id <= decrement_id;
  end

  // Request storage: the request, then the mask of counted slots
  assign row = {{(ROW_W - REQ_W - SLOTS){1'b0}}, counted, request};

  for (genvar s = 0; s < 3; s++) begin : g_part
    dmm_sram_64x256 u_sram (
      .clk   (clk),
      .en    (store || row_read_valid),
      .we    (store),
      .addr  (row_read_valid ? row_read_tag : tag),
      .wdata (row[256*s +: 256]),
      .rdata (row_read_data[256*s +: 256])
    );
  end

  // The scheduler hears of a stored request a cycle later, from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    accepted_tag <= tag;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      tag_not_reused: assert (!pushed || held_count != 7'd64);
      tag_freed_in_order: assert (!free_valid || (held_count != 7'd0 && free_tag == allocate_pointer - held_count[5:0]));
      freed_tag_not_held: assert (!(free_valid && held && free_tag == tag));
      one_walk_at_a_time: assert (!(pushed && held));
      count_ids_differ: assert (!(check_valid && !check_repeat && count_valid && check_id == count_id));
    end
  end

  for (genvar r = 0; r < RAYS; r++) begin : g_ray_check
    always_ff @(posedge clk) begin
      if (rst_n) begin
        pending_no_overflow: assert (!(increment_hit[r] && !decrement_hit[r] && pending[r] == 7'd127));
        pending_no_underflow: assert (!(decrement_hit[r] && !increment_hit[r] && pending[r] == 7'd0));
        release_of_finished: assert (!(release_hit[r] && (pending[r] != 7'd0 || !last_seen[r] || increment_hit[r])));
      end
    end
  end

endmodule
