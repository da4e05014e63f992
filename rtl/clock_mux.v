// Core clock select, scan clock in test mode
module clock_mux (
  input  clk,
  input  scan_clk,
  input  test_mode,
  output clk_out
);

  wire test_mode_n;

  INVx1_ASAP7_75t_R u_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_ao22 (
    .A1(clk),
    .A2(test_mode_n),
    .B1(scan_clk),
    .B2(test_mode),
    .Y(clk_out)
  );

endmodule
