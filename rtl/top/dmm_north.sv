// North unit: displacement reads to L1 and the displacement buffer for their returns
//
// Each request's read leaves through a one-entry output register with the
// address BASE + block index, and marks its tag outstanding with no beat in.
// A returned beat is registered and checked: when its tag is outstanding and
// that beat has not arrived yet, it moves into a write register and is
// written into the beat's 64x256 SRAM at the tag from there. Every other beat
// is dropped and logged. The scheduler's read of both beats of a tag goes
// first, and a beat that it displaces waits one or more cycles in a held
// write register.
module dmm_north
  import dmm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic [41:0]                base,

  // Reads from the request table
  input  logic                       issue_valid,
  output logic                       issue_ready,
  input  logic [5:0]                 issue_tag,
  input  logic [32:0]                issue_block,

  // L1
  output logic                       n_rd_valid,
  input  logic                       n_rd_ready,
  output logic [RD_W-1:0]            n_rd_data,
  input  logic                       n_ret_valid,
  output logic                       n_ret_ready,
  input  logic [RET_W-1:0]           n_ret_data,

  // Scheduler
  output logic [TAGS-1:0]            beats_done,
  input  logic                       buffer_read_valid,
  output logic                       buffer_read_ready,
  input  logic [5:0]                 buffer_read_tag,
  output logic [11*BLOCK_VALUES-1:0] buffer_read_data,

  // Registers
  output logic                       unexpected_beat,
  output logic [5:0]                 unexpected_tag
);

  localparam int BEAT0_W = 11 * BEAT0_VALUES;
  localparam int BEAT1_W = 11 * (BLOCK_VALUES - BEAT0_VALUES);

  logic [TAGS-1:0]      outstanding;
  logic [TAGS-1:0][1:0] beat_in;

  logic                 return_valid;
  logic [5:0]           return_tag;
  logic                 return_beat;
  logic [255:0]         return_data;
  logic                 expected;
  logic [1:0]           write;
  logic [1:0]           write_valid;
  logic [5:0]           write_tag;
  logic [255:0]         write_data;
  logic                 held_valid;
  logic                 held_beat;
  logic [5:0]           held_tag;
  logic [255:0]         held_data;
  logic [1:0]           held_write;
  logic                 issue;
  logic                 read_pending;
  logic                 buffer_read;
  logic [1:0][255:0]    beat_data;

  // Read issue
  // The port's valid is gated by the reset's port copy, which clears with
  // the pin, so an offered read is withdrawn at once when rst_n falls.
  assign issue_ready = !read_pending;
  assign issue = issue_valid && issue_ready;
  assign n_rd_valid = read_pending && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (issue) begin
      read_pending <= 1'b1;
    end else if (n_rd_ready) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      n_rd_data[RD_TAG +: 6] <= issue_tag;
      n_rd_data[RD_ADDR +: 42] <= base + {9'd0, issue_block};
    end
  end

  // Return register
  // Ready is the reset's port copy, which opens a cycle after the core leaves
  // reset.
  assign n_ret_ready = port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= n_ret_valid && n_ret_ready;
    end
  end

  // The beat is taken every cycle, so that the port's valid reaches one flop
  always_ff @(posedge clk) begin
    return_tag <= n_ret_data[RET_TAG +: 6];
    return_beat <= n_ret_data[RET_BEAT];
    return_data <= n_ret_data[RET_DATA +: 256];
  end

  // Expected beats only
  assign expected = outstanding[return_tag] && !beat_in[return_tag][return_beat];
  assign write[0] = return_valid && expected && !return_beat;
  assign write[1] = return_valid && expected && return_beat;
  assign unexpected_beat = return_valid && !expected;
  assign unexpected_tag = return_tag;

  // Each tag decides from its own bits whether the beat is for it, so the
  // tag's select of expected stays off these flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      beat_in <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (issue && issue_tag == t[5:0]) begin
          outstanding[t] <= 1'b1;
          beat_in[t] <= 2'b00;
        end else if (return_valid && return_tag == t[5:0] && outstanding[t] && !beat_in[t][return_beat]) begin
          beat_in[t][return_beat] <= 1'b1;
          if (beat_in[t][!return_beat]) begin
            outstanding[t] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      beats_done[t] = &beat_in[t];
    end
  end

  // Write register
  // The SRAMs' enables and address come from flops, because the tag's
  // select of expected and the SRAMs' setup do not fit one cycle together.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= write;
    end
  end

  always_ff @(posedge clk) begin
    write_tag <= return_tag;
    write_data <= return_data;
  end

  // Held write register
  // A beat displaced by a buffer read waits here and is written in the next
  // cycle that has no read, ahead of a new beat for the same SRAM, which
  // then takes its place. A read waits only when it would displace a second
  // beat, or when the held beat is its own tag's.
  assign held_write[0] = held_valid && !held_beat;
  assign held_write[1] = held_valid && held_beat;

  assign buffer_read_ready = rst_n && !(held_valid && (|write_valid || held_tag == buffer_read_tag));
  assign buffer_read = buffer_read_valid && buffer_read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (buffer_read) begin
      held_valid <= held_valid || |write_valid;
    end else begin
      held_valid <= |(held_write & write_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (|write_valid && (buffer_read ? !held_valid : |(held_write & write_valid))) begin
      held_beat <= write_valid[1];
      held_tag <= write_tag;
      held_data <= write_data;
    end
  end

  // Displacement buffer, one SRAM per beat
  for (genvar b = 0; b < 2; b++) begin : g_beat
    dmm_sram_64x256 u_sram (
      .clk   (clk),
      .en    (buffer_read || held_write[b] || write_valid[b]),
      .we    (!buffer_read && (held_write[b] || write_valid[b])),
      .addr  (buffer_read ? buffer_read_tag : held_write[b] ? held_tag : write_tag),
      .wdata (held_write[b] ? held_data : write_data),
      .rdata (beat_data[b])
    );
  end

  assign buffer_read_data = {beat_data[1][BEAT1_W-1:0], beat_data[0][BEAT0_W-1:0]};

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_tag_not_outstanding: assert (!issue || !outstanding[issue_tag]);
      read_not_over_write: assert (!(buffer_read && |write_valid && write_tag == buffer_read_tag));
    end
  end

endmodule
