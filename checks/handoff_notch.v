// Parser stand-in in the notch: two registers on the match handshake
module handoff_notch (
    input  clk,
    output match_valid
);

    wire block_valid;
    wire ready_q;

    fife_mf u_block (
        .m_valid(block_valid),
        .m_ready(ready_q)
    );

    DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(block_valid), .QN(match_valid));
    DFFHQNx1_ASAP7_75t_R u_ready (.CLK(clk), .D(match_valid), .QN(ready_q));

endmodule
