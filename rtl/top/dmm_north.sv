// North unit: displacement reads to L1 and the displacement buffer for their returns
//
// Each request's read leaves through a one-entry output register with the
// address BASE + block index, and marks its tag outstanding with no beat in.
// A returned beat is registered and checked: when its tag is outstanding and
// that beat has not arrived yet, it moves into a write register and is
// written into the beat's 64x256 SRAM at the tag from there. Every other beat
// is dropped and logged. The scheduler reads both beats of a tag in any cycle
// in which no beat is being written.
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
  logic                 writing;
  logic                 issue;
  logic                 buffer_read;
  logic [1:0][255:0]    beat_data;

  // Read issue
  assign issue_ready = !n_rd_valid;
  assign issue = issue_valid && issue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_rd_valid <= 1'b0;
    end else if (issue) begin
      n_rd_valid <= 1'b1;
    end else if (n_rd_ready) begin
      n_rd_valid <= 1'b0;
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

  assign writing = |write_valid;

  // Displacement buffer, one SRAM per beat. A read waits while a beat is in
  // the write register, so the address follows that register alone.
  assign buffer_read_ready = !writing && rst_n;
  assign buffer_read = buffer_read_valid && buffer_read_ready;

  for (genvar b = 0; b < 2; b++) begin : g_beat
    dmm_sram_64x256 u_sram (
      .clk   (clk),
      .en    (write_valid[b] || buffer_read),
      .we    (write_valid[b]),
      .addr  (writing ? write_tag : buffer_read_tag),
      .wdata (write_data),
      .rdata (beat_data[b])
    );
  end

  assign buffer_read_data = {beat_data[1][BEAT1_W-1:0], beat_data[0][BEAT0_W-1:0]};

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_tag_not_outstanding: assert (!issue || !outstanding[issue_tag]);
      read_not_during_write: assert (!(buffer_read && writing));
    end
  end

endmodule
