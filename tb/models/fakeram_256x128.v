// Simulation model of the fakeram_256x128 macro
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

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

endmodule
