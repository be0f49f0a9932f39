// Scan shift driver and monitor, one pseudo-random pattern a chain
`timescale 1ns/1ps

module scan_shift #(
  parameter int CHAINS = 1
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;

  int length [CHAINS];
  bit invert [CHAINS];
  int extra = 256;
  int cycles;
  int chains_given;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
  end

  // Pattern
  // One xorshift generator a chain, seeded apart
  function automatic logic [CHAINS-1:0] next_bits(ref logic [31:0] state [CHAINS]);
    logic [CHAINS-1:0] out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      out[chain] = state[chain][0];
    end
    return out;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int failures;
    int longest;
    int compared;
    int start;

    // Chain table from the netlist trace
    failures = 0;
    if (!$value$plusargs("scan_chains=%d", chains_given) || chains_given != CHAINS) begin
      $display("SCAN FAIL the trace gives %0d chains, the bench has %0d", chains_given, CHAINS);
      $fatal(1);
    end
    void'($value$plusargs("scan_extra=%d", extra));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length%0d=%%d", chain), length[chain]) || length[chain] < 1 ||
          !$value$plusargs($sformatf("scan_invert%0d=%%d", chain), value)) begin
        $display("SCAN FAIL no length or inversion for chain %0d", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + extra;
    sent = new[cycles];
    seen = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
    end

    // Shift
    // scan_in changes with the falling edge and scan_out is read just before
    // it, after the rising edge has settled.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = next_bits(state);
      scan_in = sent[cycle];
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0 - 1.0) seen[cycle] = scan_out;
      #1.0 clk = 1'b0;
    end

    // Compare
    // Every flop starts unknown, so the first known bit at scan_out gives the
    // length as simulated. From then on scan_out repeats scan_in from that
    // many shifts earlier, inverted on an inverting chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      start = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (!$isunknown(seen[cycle][chain])) begin
          start = cycle;
          break;
        end
      end
      if (start < 0) begin
        $display("SCAN FAIL chain %0d: scan_out stays unknown through %0d shifts, the trace has %0d flops",
                 chain, cycles, length[chain]);
        failures++;
        continue;
      end
      if (start + 1 != length[chain]) begin
        $display("SCAN FAIL chain %0d: the first known bit leaves after %0d shifts, the trace has %0d flops",
                 chain, start + 1, length[chain]);
        failures++;
        continue;
      end
      compared = 0;
      for (int cycle = length[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[cycle - length[chain] + 1][chain] ^ invert[chain];
        if (seen[cycle][chain] !== expected) begin
          $display("SCAN FAIL chain %0d: shift %0d gives %b, expected %b (bit %0d of the pattern)",
                   chain, cycle + 1, seen[cycle][chain], expected, cycle - length[chain] + 1);
          failures++;
          break;
        end
        compared++;
      end
      if (compared == cycles - length[chain] + 1) begin
        $display("scan chain %0d: %0d flops, %s, %0d bits through every flop", chain, length[chain],
                 invert[chain] ? "inverting" : "non-inverting", compared);
      end
    end

    if (failures != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains, %0d shifts", CHAINS, cycles);
    $finish;
  end

endmodule
