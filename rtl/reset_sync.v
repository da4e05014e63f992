// Reset synchroniser, asserted asynchronously and released after two edges
module reset_sync (
  input  clk,
  input  rst_n,
  output rst_sync_n
);

  wire first_qn;

  // The cells have only QN. The first stage is cleared by rst_n and the
  // second is set by it, so QN of the second stage is low in reset and goes
  // high on the second edge after release without an inverter in the path.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(rst_sync_n)
  );

endmodule
