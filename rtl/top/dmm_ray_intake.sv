// Ray intake: rays from the south port into three 256x128 SRAMs at the row of their ID
//
// An accepted ray waits in a two-entry queue until the ray loader leaves the
// SRAMs free for a cycle, then is written and its stored bit set. A ray whose
// ID is already stored is dropped at the head of the queue and logged as
// ray_in_use. The stored bit is cleared when the ray's record leaves east.
module dmm_ray_intake
  import dmm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             accept,

  // South rays
  input  logic             s_ray_valid,
  output logic             s_ray_ready,
  input  logic [RAY_W-1:0] s_ray_data,

  // Ray loader reads, data in the cycle after
  input  logic             rd_valid,
  input  logic [7:0]       rd_id,
  output logic             rd_grant,
  output logic [RAY_W-1:0] rd_data,

  // Record sent east
  input  logic             release_valid,
  input  logic [7:0]       release_id,

  // State for the scheduler and the registers
  output logic [RAYS-1:0]  stored,
  output logic [8:0]       stored_count,
  output logic             ray_stored_valid,
  output logic [7:0]       ray_stored_id,
  output logic             empty,
  output logic             ray_accepted,
  output logic             ray_in_use,
  output logic [7:0]       ray_in_use_id
);

  logic [1:0][RAY_W-1:0] entry;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  pushed;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [1:0]            kept;
  logic                  ready_hold;

  logic                  push;
  logic                  pop;
  logic                  head_valid;
  logic [RAY_W-1:0]      head;
  logic [7:0]            head_id;
  logic                  head_stored;
  logic                  loader_read;
  logic                  write;

  logic [1:0]            entry_stored;
  logic [1:0]            entry_now;
  logic                  wrote;
  logic [7:0]            wrote_id;
  logic                  released;
  logic [7:0]            released_id;

  // Queue
  // A taken ray becomes the head a cycle after the edge that takes it, once
  // its stored bit has been looked up.
  assign push = s_ray_valid && s_ray_ready;
  assign head_valid = count != 2'd0;
  assign head = entry[read_pointer];
  assign head_id = head[RAY_ID +: 8];
  assign loader_read = rd_valid && rd_grant;
  assign write = head_valid && !head_stored && !loader_read;
  assign pop = head_valid && (head_stored || !loader_read);
  assign count_next = count + {1'b0, pushed} - {1'b0, pop};
  assign kept = count_next + {1'b0, push};

  // The entry at the write pointer is free whenever the port is ready, so it
  // loads on ready and the port's valid reaches only the queue's counters.
  always_ff @(posedge clk) begin
    if (ready_hold) begin
      entry[write_pointer] <= s_ray_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      pushed <= 1'b0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      pushed <= push;
      count <= count_next;
    end
  end

  // Ready is held by a flop that is 1 through reset and gated by the reset's
  // port copy, so that the port is closed in reset and opens in the second
  // cycle after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_hold <= 1'b1;
    end else begin
      ready_hold <= accept && kept < 2'd2;
    end
  end

  assign s_ray_ready = ready_hold && port_rst_n;
  assign rd_grant = rst_n;
  assign empty = !head_valid && !pushed;

  // Stored bit of each entry's ray, looked up a cycle ahead so that the
  // 256-way select stays off the write decision. The write and the release
  // of the last edge are applied to it here.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      entry_stored[e] <= stored[entry[e][RAY_ID +: 8]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrote <= 1'b0;
      released <= 1'b0;
    end else begin
      wrote <= write;
      released <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    wrote_id <= head_id;
    released_id <= release_id;
  end

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_now[e] = entry_stored[e];
      if (released && released_id == entry[e][RAY_ID +: 8]) begin
        entry_now[e] = 1'b0;
      end
      if (wrote && wrote_id == entry[e][RAY_ID +: 8]) begin
        entry_now[e] = 1'b1;
      end
    end
  end

  assign head_stored = entry_now[read_pointer];

  // Ray storage
  for (genvar s = 0; s < 3; s++) begin : g_third
    dmm_sram_256x128 u_sram (
      .clk   (clk),
      .en    (write || loader_read),
      .we    (write),
      .addr  (loader_read ? rd_id : head_id),
      .wdata (head[128*s +: 128]),
      .rdata (rd_data[128*s +: 128])
    );
  end

  // Stored bits and their count, which takes releases a cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
      stored_count <= '0;
    end else begin
      for (int r = 0; r < RAYS; r++) begin
        if (write && head_id == r[7:0]) begin
          stored[r] <= 1'b1;
        end else if (release_valid && release_id == r[7:0]) begin
          stored[r] <= 1'b0;
        end
      end
      stored_count <= stored_count + {8'd0, write} - {8'd0, released};
    end
  end

  // Events
  assign ray_stored_valid = wrote;
  assign ray_stored_id = wrote_id;
  assign ray_accepted = push;
  assign ray_in_use = head_valid && head_stored;
  assign ray_in_use_id = head_id;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      queue_no_overflow: assert (!(push && (count == 2'd2 || (count == 2'd1 && pushed))));
      release_of_stored: assert (!release_valid || stored[release_id]);
      read_of_stored: assert (!loader_read || stored[rd_id]);
      count_in_range: assert (stored_count <= 9'd256);
    end
  end

endmodule
