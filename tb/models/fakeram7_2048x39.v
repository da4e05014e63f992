// Simulation model of the fakeram7_2048x39 macro
module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [38:0] rd_out;
  input      [10:0] addr_in;
  input             we_in;
  input      [38:0] wd_in;
  input             clk;
  input             ce_in;

  reg [38:0] mem [0:2047];

  // A write returns the old word, and rd_out holds while ce_in is low
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

  // Enables while the testbench holds the block idle
  always @(posedge clk)
    if (macro_watch::idle && ce_in !== 1'b0) begin
      if (macro_watch::idle_enables == 0) macro_watch::idle_enabler = $sformatf("%m");
      macro_watch::idle_enables++;
    end

  // Chain bank of this macro
  int bank;

  initial bank = macro_watch::bank_of($sformatf("%m"), "gen_chain[");

  // Writes for the testbench's check of the chain entries
  always @(posedge clk)
    if (macro_watch::chain_log && ce_in === 1'b1 && we_in === 1'b1) begin
      macro_watch::chain_banks.push_back(bank);
      macro_watch::chain_words.push_back(addr_in);
      macro_watch::chain_data.push_back(wd_in);
    end

  // Reads for the testbench's check of the window ranking
  always @(posedge clk)
    if (macro_watch::read_log && ce_in === 1'b1 && we_in === 1'b0) begin
      macro_watch::chain_read_banks.push_back(bank);
      macro_watch::chain_read_words.push_back(addr_in);
      macro_watch::chain_read_times.push_back($realtime);
    end

endmodule
