// Hash-chain match finder
module fife_mf #(
  parameter LANES = 4
) (
  input          clk,
  input          rst_n,
  input          scan_clk,
  input          test_mode,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input  [127:0] s_axis_tdata,
  input  [15:0]  s_axis_tkeep,
  input          s_axis_tuser,
  input          s_axis_tlast,
  input          s_axis_tvalid,
  output         s_axis_tready,
  output [127:0] m_data,
  output         m_valid,
  input          m_ready
);

  localparam PAIRS = LANES * (LANES - 1) / 2;

  genvar bank;
  genvar lane;
  genvar macro;
  genvar source;

  // Clock and reset
  wire core_clk;
  wire rst_sync_n;

  clock_mux u_clock_mux (
    .clk(clk),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .clk_out(core_clk)
  );

  reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .rst_sync_n(rst_sync_n)
  );

  // Test mode takes rst_n straight, as the scan flow expects
  // Kept as a named net, like cfg_load below, for the respin's spare configuration flop
  (* keep *) wire rst = ~(test_mode ? rst_n : rst_sync_n);

  // Scan chains are stitched by the layout flow
  assign scan_out = 8'd0;

  // Insert
  wire         insert_tready;
  wire [6:0]   cfg_depth;
  wire [2:0]   cfg_min_match;
  wire [5:0]   cfg_stop_len;
  wire [3:0]   cfg_window_log2;
  (* keep *) wire cfg_load;
  wire         cfg_reserved;
  wire [1:0]   head_ce;
  wire [1:0]   head_we;
  wire [15:0]  head_addr;
  wire [255:0] head_wdata;
  wire [255:0] head_rdata;
  wire         chain_wr_valid;
  wire [1:0]   chain_wr_bank;
  wire [10:0]  chain_wr_word;
  wire [37:0]  chain_wr_data;
  wire         win_wr_valid;
  wire [8:0]   win_wr_row;
  wire [255:0] win_wr_data;
  wire         record_valid;
  wire         record_ready;
  wire [13:0]  record_pos;
  wire [13:0]  record_candidate;
  wire         record_candidate_valid;
  wire [4:0]   record_check;
  wire [5:0]   record_limit;
  wire         record_last;
  wire [255:0] record_lookahead;
  wire         walkers_idle;
  wire         backend_idle;

  insert u_insert (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(insert_tready),
    .cfg_depth(cfg_depth),
    .cfg_min_match(cfg_min_match),
    .cfg_stop_len(cfg_stop_len),
    .cfg_window_log2(cfg_window_log2),
    .cfg_load(cfg_load),
    .cfg_reserved(cfg_reserved),
    .head_ce(head_ce),
    .head_we(head_we),
    .head_addr(head_addr),
    .head_wdata(head_wdata),
    .head_rdata(head_rdata),
    .chain_wr_valid(chain_wr_valid),
    .chain_wr_bank(chain_wr_bank),
    .chain_wr_word(chain_wr_word),
    .chain_wr_data(chain_wr_data),
    .win_wr_valid(win_wr_valid),
    .win_wr_row(win_wr_row),
    .win_wr_data(win_wr_data),
    .start_valid(record_valid),
    .start_ready(record_ready),
    .start_pos(record_pos),
    .start_cand(record_candidate),
    .start_cand_valid(record_candidate_valid),
    .start_check(record_check),
    .start_limit(record_limit),
    .start_last(record_last),
    .start_lookahead(record_lookahead),
    .walkers_idle(walkers_idle),
    .backend_idle(backend_idle)
  );

  // The registered tready still shows 1 for the cycle in which the internal
  // reset is asserted, so rst_sync_n closes the port for that cycle.
  assign s_axis_tready = insert_tready & rst_sync_n;

  // Head table
  generate
    for (macro = 0; macro < 2; macro = macro + 1) begin : gen_head
      sram_head u_sram_head (
        .clk(core_clk),
        .ce(head_ce[macro]),
        .we(head_we[macro]),
        .addr(head_addr[macro*8 +: 8]),
        .wdata(head_wdata[macro*128 +: 128]),
        .rdata(head_rdata[macro*128 +: 128])
      );
    end
  endgenerate

  // Start record turn
  // Records go to the walkers in rotation, continuing across blocks, so
  // walker w always holds positions congruent to w.
  reg  [LANES-1:0] turn;
  wire [LANES-1:0] walker_ready;
  wire             record_take = record_valid & record_ready;

  assign record_ready = |(turn & walker_ready);

  always @(posedge core_clk) begin
    if (rst)
      turn <= {{(LANES-1){1'b0}}, 1'b1};
    else if (record_take)
      turn <= {turn[LANES-2:0], turn[LANES-1]};
  end

  // Walker and chain bank nets
  wire [LANES-1:0]       start_valid;
  wire [LANES-1:0]       start_tag;
  wire [14*LANES-1:0]    start_pos;
  wire [6*LANES-1:0]     start_limit;
  wire [LANES-1:0]       start_last;
  wire [256*LANES-1:0]   start_lookahead;
  wire [LANES-1:0]       cand_valid;
  wire [LANES-1:0]       cand_tag;
  wire [LANES-1:0]       cand_hit;
  wire [LANES-1:0]       cand_end;
  wire [14*LANES-1:0]    cand_pos;
  wire [LANES-1:0]       queue_full;
  wire [LANES-1:0]       stop_valid;
  wire [LANES-1:0]       stop_tag;
  wire [2*LANES-1:0]     list_free;
  wire [LANES*LANES-1:0] age;
  wire [LANES-1:0]       walker_busy;

  wire [4*LANES-1:0]     walker_request;
  wire [11*LANES-1:0]    walker_word;
  wire [LANES-1:0]       walker_half;
  wire [LANES-1:0]       walker_follow;
  wire [4*LANES-1:0]     bank_grant;
  wire [4*LANES-1:0]     bank_served;
  wire [4*19-1:0]        bank_entry;
  wire [4*4-1:0]         bank_forward;

  // Walkers
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_walker
      wire [3:0] request;
      wire [3:0] granted;
      wire [3:0] served;

      for (bank = 0; bank < 4; bank = bank + 1) begin : gen_bank_link
        assign walker_request[bank*LANES+lane] = request[bank];
        assign granted[bank] = bank_grant[bank*LANES+lane];
        assign served[bank] = bank_served[bank*LANES+lane];
      end

      walker u_walker (
        .clk(core_clk),
        .rst(rst),
        .scan_en(scan_en),
        .cfg_depth(cfg_depth),
        .cfg_window_log2(cfg_window_log2),
        .record_valid(record_valid & turn[lane]),
        .record_ready(walker_ready[lane]),
        .record_pos(record_pos),
        .record_candidate(record_candidate),
        .record_candidate_valid(record_candidate_valid),
        .record_check(record_check),
        .record_limit(record_limit),
        .record_last(record_last),
        .record_lookahead(record_lookahead),
        .list_free(list_free[2*lane +: 2]),
        .queue_full(queue_full[lane]),
        .stop_valid(stop_valid[lane]),
        .stop_tag(stop_tag[lane]),
        .start_valid(start_valid[lane]),
        .start_tag(start_tag[lane]),
        .start_pos(start_pos[14*lane +: 14]),
        .start_limit(start_limit[6*lane +: 6]),
        .start_last(start_last[lane]),
        .start_lookahead(start_lookahead[256*lane +: 256]),
        .cand_valid(cand_valid[lane]),
        .cand_tag(cand_tag[lane]),
        .cand_hit(cand_hit[lane]),
        .cand_end(cand_end[lane]),
        .cand_pos(cand_pos[14*lane +: 14]),
        .bank_entry(bank_entry),
        .bank_served(served),
        .follow_ok(walker_follow[lane]),
        .request(request),
        .request_word(walker_word[11*lane +: 11]),
        .request_half(walker_half[lane]),
        .granted(|granted),
        .busy(walker_busy[lane])
      );
    end
  endgenerate

  assign walkers_idle = ~|walker_busy;

  // Walk start order
  wire [PAIRS-1:0] start_order;

  age_matrix #(
    .LANES(LANES)
  ) u_age_matrix (
    .clk(core_clk),
    .rst(rst),
    .start(start_valid),
    .turn(turn),
    .order(start_order),
    .age(age)
  );

  // Chain banks
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : gen_chain
      wire [3:0]       source_forward;
      wire             ce;
      wire             we;
      wire [10:0]      addr;
      wire [37:0]      wdata;
      wire [37:0]      rdata;
      wire [PAIRS-1:0] rotate_order;

      for (source = 0; source < 4; source = source + 1) begin : gen_source
        assign source_forward[source] = bank_forward[source*4+bank];
      end

      // The base grants least recently granted first. Stepping B feeds
      // start_order here instead, which is why both stay registers.
      chain_arbiter #(
        .LANES(LANES)
      ) u_chain_arbiter (
        .clk(core_clk),
        .rst(rst),
        .request(walker_request[bank*LANES +: LANES]),
        .request_word(walker_word),
        .request_half(walker_half),
        .follow_ok(walker_follow),
        .source_forward(source_forward),
        .source_entry(bank_entry),
        .source_served(bank_served),
        .grant(bank_grant[bank*LANES +: LANES]),
        .write_valid(chain_wr_valid & (chain_wr_bank == bank)),
        .write_word(chain_wr_word),
        .write_data(chain_wr_data),
        .grant_order(rotate_order),
        .rotate_order(rotate_order),
        .served(bank_served[bank*LANES +: LANES]),
        .entry(bank_entry[bank*19 +: 19]),
        .forward(bank_forward[bank*4 +: 4]),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata)
      );

      sram_chain u_sram_chain (
        .clk(core_clk),
        .ce(ce),
        .we(we),
        .addr(addr),
        .wdata(wdata),
        .rdata(rdata)
      );
    end
  endgenerate

  // Match back end
  wire backend_valid;

  match_backend #(
    .LANES(LANES)
  ) u_backend (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_stop_len(cfg_stop_len),
    .cfg_min_match(cfg_min_match),
    .win_wr_valid(win_wr_valid),
    .win_wr_row(win_wr_row),
    .win_wr_data(win_wr_data),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .start_pos(start_pos),
    .start_limit(start_limit),
    .start_last(start_last),
    .start_lookahead(start_lookahead),
    .cand_valid(cand_valid),
    .cand_tag(cand_tag),
    .cand_hit(cand_hit),
    .cand_end(cand_end),
    .cand_pos(cand_pos),
    .queue_full(queue_full),
    .stop_valid(stop_valid),
    .stop_tag(stop_tag),
    .list_free(list_free),
    .age(age),
    .backend_idle(backend_idle),
    .m_data(m_data),
    .m_valid(backend_valid),
    .m_ready(m_ready)
  );

  // Likewise the output buffer's valid flag clears one cycle after the reset
  assign m_valid = backend_valid & rst_sync_n;

endmodule
