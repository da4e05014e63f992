// Reset synchroniser, asserted and released on clk
module reset_sync (
  input  clk,
  input  rst_n,
  output rst_sync_n
);

  wire first_qn;

  // Both edges of rst_n are retimed, so the internal reset and the port gates
  // that use rst_sync_n change only just after a clock edge. DFFHQNx2 is a size
  // that synthesis never picks, which lets the layout flow tell these two flops
  // from the ones that it swaps for scan flops. The cells have only QN, and the
  // two inversions cancel.
  DFFHQNx2_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(rst_n),
    .QN(first_qn)
  );

  DFFHQNx2_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .QN(rst_sync_n)
  );

endmodule
