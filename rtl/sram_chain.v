// Chain memory bank, two entries per word
module sram_chain (
  input         clk,
  input         ce,
  input         we,
  input  [10:0] addr,
  input  [37:0] wdata,
  output [37:0] rdata
);

  wire [38:0] rd_out;
  wire [38:0] wd_in;

  // Macro bit order
  // prior[1:0] of both entries goes on bits 35 to 38, the top of the rd_out
  // pins and nearest addr_in, because the chain loop decodes them first.
  assign wd_in[16:0]  = {wdata[18:14], wdata[13:2]};
  assign wd_in[33:17] = {wdata[37:33], wdata[32:21]};
  assign wd_in[34]    = 1'b0;
  assign wd_in[36:35] = wdata[1:0];
  assign wd_in[38:37] = wdata[20:19];

  assign rdata[18:0]  = {rd_out[16:0], rd_out[36:35]};
  assign rdata[37:19] = {rd_out[33:17], rd_out[38:37]};

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
