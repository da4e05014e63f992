// Parent of the hand-off read-back: the block as a macro between two registers
module handoff_top (
    input          clk,
    input          scan_clk,
    input          rst_n,
    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out,
    input  [127:0] s_axis_tdata,
    input  [15:0]  s_axis_tkeep,
    input          s_axis_tuser,
    input          s_axis_tlast,
    input          stream_valid,
    output         s_axis_tready,
    output [127:0] m_data,
    output         match_valid,
    input          m_ready
);

    wire stream_valid_q;
    wire block_valid;

    // Launch into the stream handshake
    DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(stream_valid), .QN(stream_valid_q));

    fife_mf u_block (
        .clk(clk),
        .rst_n(rst_n),
        .scan_clk(scan_clk),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tkeep(s_axis_tkeep),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(stream_valid_q),
        .s_axis_tready(s_axis_tready),
        .m_data(m_data),
        .m_valid(block_valid),
        .m_ready(m_ready)
    );

    // Capture of the match handshake
    DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(block_valid), .QN(match_valid));

endmodule
