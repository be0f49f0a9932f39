// One commit bank: nearest-hit records of the 128 rays whose ID bit 0 matches
//
// A result from the collector reads its ray's row and record-valid bit in the
// first cycle. In the second cycle its key is compared with the stored key;
// when the previous result was for the same ray, a compare made a cycle
// earlier against that result's outcome is taken instead (bypass). The
// compare alone drives the register-file write enable, with the incoming
// record as write data, so no record select follows it. The east unit
// borrows the read port in cycles without a result, and that read clears the
// ray's record-valid bit.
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

  output logic             decrement_valid,
  output logic [7:0]       decrement_id
);

  localparam int KEY_W = 70;

  // FP32 t with its sign folded, so that it compares as an unsigned number
  function automatic logic [31:0] order_t(input logic [31:0] t);
    order_t = {~t[31], t[30:0] ^ {31{t[31]}}};
  endfunction

  function automatic logic [31:0] unorder_t(input logic [31:0] folded);
    unorder_t = {~folded[31], folded[30:0] ^ {31{~folded[31]}}};
  endfunction

  // Key (t, base_id, index) from the record's fields, which are contiguous
  // from HIT_T with t lowest
  function automatic logic [KEY_W-1:0] key_of(input logic [KEY_W-1:0] fields);
    key_of = {fields[31:0], fields[63:32], fields[69:64]};
  endfunction

  logic [127:0]       record_valid;
  logic [6:0]         result_row;
  logic [6:0]         port_row;
  logic               port_enable;
  logic               result_row_valid;
  logic               read_row_valid;
  logic               east_record_valid;
  logic [HIT_W-1:0]   folded_record;
  logic [KEY_W-1:0]   next_key;

  logic               compare_valid;
  logic               compare_same;
  logic [HIT_W-1:0]   compare_record;
  logic [6:0]         compare_row;
  logic               compare_record_valid;

  logic [HIT_W-1:0]   stored_record;
  logic [KEY_W-1:0]   file_key;
  logic [KEY_W-1:0]   stored_key;
  logic               nearer_than_file;
  logic               nearer;
  logic               stored_valid;
  logic [KEY_W-1:0]   incoming_key;
  logic               win;

  logic               last_win;
  logic [6:0]         last_row;
  logic [KEY_W-1:0]   last_incoming_key;
  logic [KEY_W-1:0]   last_stored_key;
  logic               last_stored_valid;
  logic               next_nearer_incoming;
  logic               next_nearer_stored;
  logic               bypass_nearer_incoming;
  logic               bypass_nearer_stored;

  // Read port
  assign result_row = result_data[HIT_RAY_ID + 1 +: 7];
  assign port_row = result_valid ? result_row : read_row;
  assign port_enable = result_valid | read_valid;

  // A winner's valid bit is written a cycle after its compare, which keeps
  // the compare off 128 flop enables. A read of that row in that cycle takes
  // the bit from the last-result registers instead. The result's row and the
  // east read's row are looked up and registered apart, so that neither
  // waits for result_valid.
  assign result_row_valid = record_valid[result_row] | (last_win && last_row == result_row);
  assign read_row_valid = record_valid[read_row] | (last_win && last_row == read_row);

  // Records are held and stored with t already folded, which keeps the fold
  // off the compare. East reads unfold it.
  always_comb begin
    folded_record = result_data;
    folded_record[HIT_T +: 32] = order_t(result_data[HIT_T +: 32]);
  end

  always_ff @(posedge clk) begin
    compare_record <= folded_record;
    compare_row <= port_row;
    compare_record_valid <= result_row_valid;
    east_record_valid <= read_row_valid;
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
  // Only the compare with the register-file row is made in this cycle. The
  // bypass compares, of this result with both keys of the previous one, were
  // made when this result entered and the previous one was compared, and
  // last_win picks one of the two flops. A key mux on last_win would put a
  // 70-bit select in the loop.
  assign incoming_key = key_of(compare_record[HIT_T +: KEY_W]);
  assign file_key = key_of(stored_record[HIT_T +: KEY_W]);
  assign nearer_than_file = incoming_key < file_key;

  always_comb begin
    if (!compare_same) begin
      nearer = nearer_than_file;
      stored_valid = compare_record_valid;
      stored_key = file_key;
    end else if (last_win) begin
      nearer = bypass_nearer_incoming;
      stored_valid = 1'b1;
      stored_key = last_incoming_key;
    end else begin
      nearer = bypass_nearer_stored;
      stored_valid = last_stored_valid;
      stored_key = last_stored_key;
    end
  end

  // Bypass compares of the entering result, used when it follows a result
  // for the same ray
  assign next_key = key_of(folded_record[HIT_T +: KEY_W]);
  assign next_nearer_incoming = next_key < incoming_key;
  assign next_nearer_stored = next_key < stored_key;

  always_ff @(posedge clk) begin
    bypass_nearer_incoming <= next_nearer_incoming;
    bypass_nearer_stored <= next_nearer_stored;
  end

  assign win = compare_valid && compare_record[HIT_FLAG] && (!stored_valid || nearer);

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
  // The east read clears the bit, since the finished ray gets no further
  // result and its row is not used again before the ID is released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      for (int r = 0; r < 128; r++) begin
        if (last_win && last_row == r[6:0]) begin
          record_valid[r] <= 1'b1;
        end else if (read_valid && read_row == r[6:0]) begin
          record_valid[r] <= 1'b0;
        end
      end
    end
  end

  // East read returns
  always_comb begin
    read_data = stored_record;
    read_data[HIT_T +: 32] = unorder_t(stored_record[HIT_T +: 32]);
  end

  assign read_record_valid = east_record_valid;

  // Pending count
  assign decrement_valid = compare_valid;
  assign decrement_id = compare_record[HIT_RAY_ID +: 8];

  // A finished ray gets no result, so its row is never read for east while
  // a result for it is in the compare or its valid bit is being set.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      east_read_alone: assert (!(read_valid && result_valid));
      east_read_not_busy: assert (!(read_valid && compare_valid && read_row == compare_row));
      east_read_not_set: assert (!(read_valid && last_win && read_row == last_row));
    end
  end

endmodule
