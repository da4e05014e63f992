// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 1.0;
  localparam int  EXTRA_CYCLES = 96;
  localparam int  WALK = 16;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  localparam int SHIFT_CYCLES = longest() + EXTRA_CYCLES;

  reg          clk = 0;
  reg          rst_n = 1;
  reg          scan_clk = 0;
  reg          test_mode = 1;
  reg          scan_en = 1;
  reg  [7:0]   scan_in = 0;
  wire [7:0]   scan_out;
  wire         s_axis_tready;
  wire [127:0] m_data;
  wire         m_valid;

  fife_mf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(128'd0),
    .s_axis_tkeep(16'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_data(m_data),
    .m_valid(m_valid),
    .m_ready(1'b0)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Shift pattern
  // A one walking through zeros, a zero walking through ones, then a
  // pseudo-random tail. The walking bit sits at a different place on each
  // chain, so that a short between chains or a slip by one flop shows.
  bit pattern [CHAINS][SHIFT_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [15:0] lfsr = 16'hace1 ^ (16'h1111 * chain);
      for (int step = 0; step < SHIFT_CYCLES; step++) begin
        if (step < WALK)
          pattern[chain][step] = step == 3 + chain;
        else if (step < 2 * WALK)
          pattern[chain][step] = step != WALK + 3 + chain;
        else begin
          pattern[chain][step] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Shift and compare
  // After edge k the scan output shows the bit driven before edge
  // k + 1 - length, inverted when the chain holds an odd number of
  // inversions. Bits before that still come from the unknown start.
  int errors [CHAINS];
  int compared [CHAINS];
  int total_errors = 0;

  initial begin
    foreach (errors[chain]) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end
    #(PERIOD * 0.25);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int edge_index = 0; edge_index < SHIFT_CYCLES; edge_index++) begin
      @(posedge scan_clk);
      #(PERIOD * 0.25);
      if (edge_index + 1 < SHIFT_CYCLES)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][edge_index + 1];
      #(PERIOD * 0.65);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int step = edge_index + 1 - CHAIN_LENGTH[chain];
        automatic bit expected;
        if (step < 0) continue;
        expected = pattern[chain][step] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (errors[chain] <= 3)
            $display("scan shift: chain %0d after edge %0d: scan_out is %b, expected %b",
                     chain, edge_index, scan_out[chain], expected);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %s, %0d bits compared, %0d wrong",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
               compared[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("scan shift: PASS, %0d chains, %0d shift cycles", CHAINS, SHIFT_CYCLES);
      $finish;
    end
    $fatal(1, "scan shift: FAIL, %0d errors", total_errors);
  end

endmodule
