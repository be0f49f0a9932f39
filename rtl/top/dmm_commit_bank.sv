// One commit bank: nearest-hit records of the 128 rays whose ID bit 0 matches
//
// A result from the collector reads its ray's row and record-valid bit in the
// first cycle. In the second cycle the stored key, or the previous result's
// outcome when it was for the same ray, is compared with the incoming key,
// and the compare alone drives the register-file write enable with the
// incoming record as write data. The outcome is not selected in that cycle:
// both keys and the compare result are registered, and the next cycle's
// bypass picks between them. The east unit borrows the read port in cycles
// without a result.
module dmm_commit_bank
  import dmm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             result_valid,
  input  logic [HIT_W-1:0] result_data,

  input  logic             read_valid,
  input  logic [6:0]       read_row,
  output logic [HIT_W-1:0] read_data,
  output logic             read_record_valid,

  input  logic             clear_valid,
  input  logic [6:0]       clear_row,

  output logic             decrement_valid,
  output logic [7:0]       decrement_id
);

  localparam int KEY_W = 70;

  // Key in FP32 order from the record's t, base_id and index fields, which
  // are contiguous from HIT_T. The sign of t is folded so that the whole key
  // compares as one unsigned number.
  function automatic logic [KEY_W-1:0] order_key(input logic [KEY_W-1:0] fields);
    logic [31:0] t;
    t = fields[31:0];
    order_key = {~t[31], t[30:0] ^ {31{t[31]}}, fields[63:32], fields[69:64]};
  endfunction

  logic [127:0]       record_valid;
  logic [6:0]         result_row;
  logic [6:0]         port_row;
  logic               port_enable;
  logic               port_record_valid;

  logic               compare_valid;
  logic               compare_same;
  logic [HIT_W-1:0]   compare_record;
  logic [6:0]         compare_row;
  logic               compare_record_valid;

  logic [HIT_W-1:0]   stored_record;
  logic [KEY_W-1:0]   stored_key;
  logic               stored_valid;
  logic [KEY_W-1:0]   incoming_key;
  logic               win;

  logic               last_win;
  logic [6:0]         last_row;
  logic [KEY_W-1:0]   last_incoming_key;
  logic [KEY_W-1:0]   last_stored_key;
  logic               last_stored_valid;

  // Read port
  assign result_row = result_data[HIT_RAY_ID + 1 +: 7];
  assign port_row = result_valid ? result_row : read_row;
  assign port_enable = result_valid | read_valid;

  // The valid bit of the previous winner is written one cycle late, so
  // a read of that row two results later takes it from the bypass.
  assign port_record_valid = record_valid[port_row] | (last_win && last_row == port_row);

  always_ff @(posedge clk) begin
    compare_record <= result_data;
    compare_row <= port_row;
    compare_record_valid <= port_record_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_same <= 1'b0;
    end else begin
      compare_valid <= result_valid;
      compare_same <= result_valid && compare_valid && result_row == compare_row;
    end
  end

  // Record storage
  dmm_regfile_128x64 u_record_low (
    .clk   (clk),
    .ren   (port_enable),
    .raddr (port_row),
    .rdata (stored_record[63:0]),
    .wen   (win),
    .waddr (compare_row),
    .wdata (compare_record[63:0]),
    .wmask ('1)
  );

  dmm_regfile_128x64 u_record_high (
    .clk   (clk),
    .ren   (port_enable),
    .raddr (port_row),
    .rdata (stored_record[127:64]),
    .wen   (win),
    .waddr (compare_row),
    .wdata (compare_record[127:64]),
    .wmask ('1)
  );

  // Compare and replace
  always_comb begin
    if (!compare_same) begin
      stored_key = order_key(stored_record[HIT_T +: KEY_W]);
      stored_valid = compare_record_valid;
    end else if (last_win) begin
      stored_key = last_incoming_key;
      stored_valid = 1'b1;
    end else begin
      stored_key = last_stored_key;
      stored_valid = last_stored_valid;
    end
  end

  assign incoming_key = order_key(compare_record[HIT_T +: KEY_W]);
  assign win = compare_valid && compare_record[HIT_FLAG] && (!stored_valid || incoming_key < stored_key);

  always_ff @(posedge clk) begin
    last_row <= compare_row;
    last_incoming_key <= incoming_key;
    last_stored_key <= stored_key;
    last_stored_valid <= stored_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_win <= 1'b0;
    end else begin
      last_win <= win;
    end
  end

  // Record-valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      for (int r = 0; r < 128; r++) begin
        if (last_win && last_row == r[6:0]) begin
          record_valid[r] <= 1'b1;
        end else if (clear_valid && clear_row == r[6:0]) begin
          record_valid[r] <= 1'b0;
        end
      end
    end
  end

  // East read returns
  assign read_data = stored_record;
  assign read_record_valid = compare_record_valid;

  // Pending count
  assign decrement_valid = compare_valid;
  assign decrement_id = compare_record[HIT_RAY_ID +: 8];

  // A finished ray gets no result, so its row is neither read for east while
  // a result for it is in flight nor cleared while its valid bit is set.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      east_read_alone: assert (!(read_valid && result_valid));
      east_read_not_busy: assert (!(read_valid && compare_valid && read_row == compare_row));
      clear_not_busy: assert (!(clear_valid && last_win && clear_row == last_row));
    end
  end

endmodule
