// Scheduler: starts accepted requests one at a time, in acceptance order
//
// The oldest request's ray IDs and counted-slot mask are read from the
// request table into a ring. The stored bits of its rays are looked up once,
// one slot per cycle through a three-stage lookup, and a slot found missing
// is then matched against each ray as the intake stores it, until every
// counted ray is stored. A normal request then waits for both
// displacement beats and hands each pass with a counted slot to the feeder
// and the ray loader, at least 64 cycles after the previous pass. A flush
// request turns the ring and sends one miss per counted ray into the
// collector. The tag is freed once the last pass or miss has left.
module dmm_scheduler
  import dmm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Request table
  input  logic                                accepted_valid,
  input  logic [5:0]                          accepted_tag,
  output logic                                row_read_valid,
  output logic [5:0]                          row_read_tag,
  input  logic [3*256-1:0]                    row_read_data,
  output logic                                free_valid,
  output logic [5:0]                          free_tag,

  // Ray intake and north unit
  input  logic [RAYS-1:0]                     stored,
  input  logic                                ray_stored_valid,
  input  logic [7:0]                          ray_stored_id,
  input  logic [TAGS-1:0]                     beats_done,
  output logic                                buffer_read_valid,
  input  logic                                buffer_read_ready,
  output logic [5:0]                          buffer_read_tag,
  input  logic [11*BLOCK_VALUES-1:0]          buffer_read_data,

  // Pass to the feeder and the ray loader
  input  logic                                feeder_ready,
  input  logic                                loader_ready,
  output logic                                pass_valid,
  output logic                                pass_last,
  output logic [REQ_W-1:0]                    pass_request,
  output logic [11*BLOCK_VALUES-1:0]          pass_displacement,
  output logic [8*LANES_PER_TILE-1:0]         pass_ray_valid,
  output logic [8*LANES_PER_TILE-1:0][7:0]    pass_ray_id,

  // Flush misses to the collector
  output logic                                flush_valid,
  input  logic                                flush_ready,
  output logic [7:0]                          flush_id,

  output logic                                busy
);

  localparam int PASS_SLOTS = 8 * LANES_PER_TILE;
  localparam int PASSES = SLOTS / PASS_SLOTS;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    CHECK,
    BEATS,
    PASS,
    FLUSH,
    RETIRE
  } state_t;

  state_t                 state;
  logic [5:0]             head;
  logic [6:0]             queued;
  logic [SLOTS-1:0][7:0]  ring_id;
  logic [SLOTS-1:0]       ring_counted;
  logic                   flush;
  logic [3:0]             step;
  logic                   pass;
  logic                   pass_shown;
  logic [6:0]             since_pass;

  logic                   advance;
  logic                   head_beats;

  logic                   probing;
  logic                   probe_valid;
  logic                   probe_counted;
  logic                   probe_end;
  logic [3:0]             probe_slot;
  logic [7:0]             probe_id;
  logic                   group_valid;
  logic                   group_counted;
  logic                   group_end;
  logic [3:0]             group_low;
  logic [3:0]             group_slot;
  logic [15:0]            group_bits;
  logic                   missing;
  logic                   found_missing;
  logic                   lap_end;
  logic                   lapped;
  logic [SLOTS-1:0]       slot_missing;
  logic [SLOTS-1:0]       slot_stored;
  logic                   checked;
  logic                   retire;
  logic [PASSES-1:0]      pass_needed;
  logic                   more_passes;
  logic                   pass_open;
  logic                   start;

  // Passes with at least one counted slot
  always_comb begin
    for (int p = 0; p < PASSES; p++) begin
      pass_needed[p] = |ring_counted[p*PASS_SLOTS +: PASS_SLOTS];
    end
    more_passes = 1'b0;
    for (int p = 0; p < PASSES; p++) begin
      if (p > int'(pass) && pass_needed[p]) begin
        more_passes = 1'b1;
      end
    end
  end

  // Pass start
  assign pass_open = state == PASS && pass_needed[pass] && since_pass >= 7'(BATCH_SPACING) && feeder_ready && loader_ready;
  assign buffer_read_valid = pass_open;
  assign buffer_read_tag = head;
  assign start = pass_open && buffer_read_ready;

  assign row_read_valid = (state == IDLE && queued != 7'd0) || start;
  assign row_read_tag = head;

  // Ring walk for the flush misses
  assign advance = state == FLUSH && (!ring_counted[0] || flush_ready);

  // Stored check: the slot's ray ID, then the group of 16 stored bits that
  // holds its own, then the bit. A counted ray stays stored until this
  // request is done, so a bit found set cannot go stale.
  always_ff @(posedge clk) begin
    probe_id <= ring_id[step];
    probe_counted <= ring_counted[step];
    probe_end <= step == 4'd15;
    probe_slot <= step;
    group_bits <= stored[16*probe_id[7:4] +: 16];
    group_low <= probe_id[3:0];
    group_counted <= probe_counted;
    group_end <= probe_end;
    group_slot <= probe_slot;
  end

  // Slots found missing wait for their ray's store. Stores are matched from
  // the first cycle of the check, before the lookup's first read of the
  // stored bits, so a ray stored while the lookup runs is seen by one or the
  // other.
  always_ff @(posedge clk) begin
    if (!rst_n || state == LOAD) begin
      lapped <= 1'b0;
      slot_missing <= '0;
      slot_stored <= '0;
    end else begin
      if (lap_end) begin
        lapped <= 1'b1;
      end
      if (found_missing) begin
        slot_missing[group_slot] <= 1'b1;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (ray_stored_valid && ray_stored_id == ring_id[k]) begin
          slot_stored[k] <= 1'b1;
        end
      end
    end
  end

  assign checked = lap_end ? !missing && !found_missing : lapped && !(|(slot_missing & ~slot_stored));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      probe_valid <= probing;
      group_valid <= probe_valid;
    end
  end

  assign found_missing = group_valid && group_counted && !group_bits[group_low];
  assign lap_end = group_valid && group_end;

  // The head's beats are looked up a cycle ahead. The head holds
  // its tag from IDLE on, so the bit is current by the time BEATS reads it.
  always_ff @(posedge clk) begin
    head_beats <= beats_done[head];
  end

  assign flush_valid = state == FLUSH && ring_counted[0];
  assign flush_id = ring_id[0];

  // Retirement
  assign retire = state == RETIRE;
  assign free_valid = retire;
  assign free_tag = head;

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      for (int k = 0; k < SLOTS; k++) begin
        ring_id[k] <= row_read_data[REQ_RAY_ID + 8*k +: 8];
      end
      ring_counted <= row_read_data[REQ_W +: SLOTS];
      flush <= row_read_data[REQ_FLUSH];
    end else if (advance) begin
      ring_id <= {ring_id[0], ring_id[SLOTS-1:1]};
      ring_counted <= {ring_counted[0], ring_counted[SLOTS-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      head <= '0;
      queued <= '0;
      step <= '0;
      probing <= 1'b0;
      missing <= 1'b0;
      pass <= 1'b0;
      since_pass <= 7'(BATCH_SPACING);
    end else begin
      queued <= queued + {6'd0, accepted_valid} - {6'd0, retire};
      if (retire) begin
        head <= head + 6'd1;
      end
      if (advance || probing) begin
        step <= step + 4'd1;
      end
      if (state == LOAD) begin
        probing <= 1'b1;
      end else if (step == 4'd15) begin
        probing <= 1'b0;
      end
      if (state == LOAD || lap_end) begin
        missing <= 1'b0;
      end else if (found_missing) begin
        missing <= 1'b1;
      end
      if (start) begin
        since_pass <= 7'd1;
      end else if (since_pass < 7'(BATCH_SPACING)) begin
        since_pass <= since_pass + 7'd1;
      end

      case (state)
        IDLE: begin
          if (queued != 7'd0) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= CHECK;
        end
        CHECK: begin
          if (checked) begin
            state <= flush ? FLUSH : BEATS;
          end
        end
        BEATS: begin
          if (head_beats) begin
            state <= PASS;
            pass <= 1'b0;
          end
        end
        PASS: begin
          if (start || !pass_needed[pass]) begin
            if (more_passes) begin
              pass <= 1'b1;
            end else begin
              state <= RETIRE;
            end
          end
        end
        FLUSH: begin
          if (advance && step == 4'd15) begin
            state <= RETIRE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pass hand-off, in the cycle when both SRAM reads return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_shown <= 1'b0;
      pass_last <= 1'b0;
      pass_ray_valid <= '0;
    end else if (start) begin
      pass_shown <= pass;
      pass_last <= !more_passes;
      pass_ray_valid <= ring_counted[int'(pass)*PASS_SLOTS +: PASS_SLOTS];
    end
  end

  assign pass_request = row_read_data[REQ_W-1:0];
  assign pass_displacement = buffer_read_data;

  always_comb begin
    for (int r = 0; r < PASS_SLOTS; r++) begin
      pass_ray_id[r] = row_read_data[REQ_RAY_ID + 8*(int'(pass_shown)*PASS_SLOTS + r) +: 8];
    end
  end

  assign busy = state != IDLE || queued != 7'd0;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      accepted_in_order: assert (!accepted_valid || accepted_tag == head + queued[5:0]);
      queue_no_overflow: assert (!accepted_valid || queued != 7'd64 || retire);
      queue_no_underflow: assert (!retire || queued != 7'd0);
      start_spacing: assert (!start || since_pass >= 7'(BATCH_SPACING));
      probes_in_check: assert (!probing || state == CHECK);
    end
  end

endmodule
