// Simulation model of the fakeram7_64x256 macro
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:63];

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

  // Window bank of this macro
  int bank;

  initial bank = macro_watch::bank_of($sformatf("%m"), "gen_bank[");

  // Reads for the testbench's check of the window ranking
  always @(posedge clk)
    if (macro_watch::read_log && ce_in === 1'b1 && we_in === 1'b0) begin
      macro_watch::window_read_banks.push_back(bank);
      macro_watch::window_read_addresses.push_back(addr_in);
      macro_watch::window_read_times.push_back($realtime);
    end

endmodule
