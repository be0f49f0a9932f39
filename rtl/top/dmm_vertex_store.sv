// Vertex store: two banks of 45 micro-vertices, written by the generator and read by the emitter
//
// Each entry is clocked through its own clock gate, opened by the write
// decode, so that its 48 flops need no hold multiplexer. The head port gives
// the grid points (0,0), (1,0) and (0,1) of a level, which open every pass.
module dmm_vertex_store (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [5:0]  write_addr,
  input  logic [47:0] write_data,

  input  logic        read_bank,
  input  logic [5:0]  read_addr,
  output logic [47:0] read_data,

  input  logic        head_bank,
  input  logic [1:0]  head_level,
  output logic [47:0] head_a,
  output logic [47:0] head_b,
  output logic [47:0] head_c
);

  localparam int ENTRIES = 45;
  localparam int SLOTS = 64;

  // Addresses past the last entry read zero, so that every read is defined
  logic [47:0] entry [2][SLOTS];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic enable;
      logic entry_clk;

      assign enable = write_valid && write_bank == 1'(bank) && write_addr == 6'(e);

      dmm_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [47:0] value;

      always_ff @(posedge entry_clk) begin
        value <= write_data;
      end

      assign entry[bank][e] = value;
    end

    for (genvar e = ENTRIES; e < SLOTS; e++) begin : g_empty
      assign entry[bank][e] = '0;
    end
  end

  assign read_data = entry[read_bank][read_addr];

  // Point (0,1) of level L is entry 2^L + 1
  logic [5:0] third;

  always_comb begin
    case (head_level)
      2'd0: third = 6'd2;
      2'd1: third = 6'd3;
      2'd2: third = 6'd5;
      default: third = 6'd9;
    endcase
  end

  assign head_a = entry[head_bank][0];
  assign head_b = entry[head_bank][1];
  assign head_c = entry[head_bank][third];

endmodule
