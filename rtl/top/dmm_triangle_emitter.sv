// Micro-triangle emitter
//
// A pass opens with triangle 0, whose vertices are fixed entries of the bank
// and come from the store's head port. Every later triangle in index order
// shares two vertices with the one before it, so the output register doubles
// as the window of the walk and one new vertex is read per cycle: an upright
// triangle is followed by the inverted one beside it (next vertex on row j+1)
// or by the start of the next row, an inverted one by the upright one beside
// it (next vertex on row j). Grid points (0,j+1) and (1,j+1), which open the
// next row, are kept aside as the row is walked. Each new vertex is read from
// the store a cycle ahead, at the address of the walk's next state, into a
// fetch register, so that the store's read mux stays off the output register.
module dmm_triangle_emitter
  import dmm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Pass start
  input  logic                start,
  input  logic                start_bank,
  input  logic                start_final,
  input  logic [1:0]          start_level,
  input  logic [31:0]         start_base_id,
  input  logic [47:0]         head_a,
  input  logic [47:0]         head_b,
  input  logic [47:0]         head_c,

  // Store read for the next cycle's vertex, data in the same cycle
  output logic                read_bank,
  output logic [5:0]          read_addr,
  input  logic [47:0]         read_data,

  // The last word of a pass goes into the output register at this edge
  output logic                active,
  output logic                continuing,
  output logic                closing,
  output logic                closing_bank,
  output logic                closing_final,
  output logic [STREAM_W-1:0] st_data
);

  // Walk state: column i and row j of the triangle in the output register,
  // the last column of that row, and the next unread vertex of rows j and j+1
  logic        upright;
  logic [2:0]  column;
  logic [2:0]  row_last;
  logic [5:0]  next_low;
  logic [5:0]  next_high;
  logic [5:0]  remaining;
  logic [47:0] row_first;
  logic [47:0] row_second;
  logic        row_end;

  // Output register
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [5:0]  word_index;
  logic [31:0] word_base_id;
  logic [47:0] vertex_a;
  logic [47:0] vertex_b;
  logic [47:0] vertex_c;

  logic        pass_bank;
  logic        pass_final;
  logic        walk_closing;
  logic [47:0] fetched;

  assign walk_closing = active & (remaining == 6'd1);
  assign continuing = active & ~walk_closing;
  assign closing = start ? start_level == 2'd0 : walk_closing;
  assign closing_bank = start ? start_bank : pass_bank;
  assign closing_final = start ? start_final : pass_final;
  assign row_end = column == row_last;

  // Fetch of the vertex that the next state reads: the first new vertex of a
  // pass is point (0,1) of row 1; an inverted triangle reads row j, an
  // upright one row j+1, and the last upright of a row the vertex after it.
  // Once no step follows, we read entry 0: the closing step of a level-3
  // pass would otherwise look past the apex, the store's last entry.
  always_comb begin
    if (start) begin
      read_bank = start_bank;
      read_addr = 6'((1 << start_level) + 2);
    end else begin
      read_bank = pass_bank;
      if (!continuing) begin
        read_addr = 6'd0;
      end else if (!upright) begin
        read_addr = next_high;
      end else if (!row_end) begin
        read_addr = next_low;
      end else begin
        read_addr = next_high + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fetched <= read_data;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else if (start) begin
      active <= start_level != 2'd0;
      word_valid <= 1'b1;
      word_first <= 1'b1;
      word_last <= start_level == 2'd0;
    end else if (active) begin
      active <= !walk_closing;
      word_valid <= 1'b1;
      word_first <= 1'b0;
      word_last <= walk_closing;
    end else begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end
  end

  // Pass registers and the head triangle
  always_ff @(posedge clk) begin
    if (start) begin
      pass_bank <= start_bank;
      pass_final <= start_final;
      word_base_id <= start_base_id;
    end
  end

  // Walk
  always_ff @(posedge clk) begin
    if (start) begin
      word_index <= 6'd0;
      vertex_a <= head_a;
      vertex_b <= head_b;
      vertex_c <= head_c;
      upright <= 1'b1;
      column <= 3'd0;
      row_last <= 3'((1 << start_level) - 1);
      next_low <= 6'd2;
      next_high <= 6'((1 << start_level) + 2);
      remaining <= 6'((1 << (2 * start_level)) - 1);
    end else if (active) begin
      word_index <= word_index + 6'd1;
      remaining <= remaining - 6'd1;
      if (!upright) begin
        // inverted (i,j) to upright (i+1,j)
        vertex_b <= fetched;
        vertex_c <= vertex_b;
        next_low <= next_low + 6'd1;
        column <= column + 3'd1;
        upright <= 1'b1;
      end else if (!row_end) begin
        // upright (i,j) to inverted (i,j)
        vertex_a <= vertex_b;
        vertex_b <= fetched;
        next_high <= next_high + 6'd1;
        upright <= 1'b0;
        if (column == 3'd0) begin
          row_first <= vertex_c;
          row_second <= fetched;
        end
      end else begin
        // last upright of row j to upright (0,j+1)
        vertex_a <= row_first;
        vertex_b <= row_second;
        vertex_c <= fetched;
        next_high <= next_high + 6'd1;
        next_low <= next_low + 6'd2;
        column <= 3'd0;
        row_last <= row_last - 3'd1;
      end
    end
  end

  always_comb begin
    st_data = '0;
    st_data[ST_VALID] = word_valid;
    st_data[ST_FIRST] = word_first;
    st_data[ST_LAST] = word_last;
    st_data[ST_INDEX +: 6] = word_index;
    st_data[ST_BASE_ID +: 32] = word_base_id;
    st_data[ST_VERTEX +: 48] = vertex_a;
    st_data[ST_VERTEX + 48 +: 48] = vertex_b;
    st_data[ST_VERTEX + 96 +: 48] = vertex_c;
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      fetch_in_store: assert (read_addr < 6'd45);
    end
  end

endmodule
