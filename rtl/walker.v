// Chain walker for the positions p with p mod LANES equal to its index.
// The next start record waits in a pending slot, so a walk begins in the cycle
// after the last chain read of the one before. While a walk goes on, the bank
// that served the last read forwards the next request, and a read that loses
// its bank is retried from here. Candidates are tested on the two cycles after
// their read and leave as tokens tagged with their walk.
module walker (
  input          clk,
  input          rst,
  input          scan_en,

  input  [6:0]   cfg_depth,
  input  [3:0]   cfg_window_log2,

  input          record_valid,
  output         record_ready,
  input  [13:0]  record_pos,
  input  [13:0]  record_candidate,
  input          record_candidate_valid,
  input  [4:0]   record_check,
  input  [5:0]   record_limit,
  input          record_last,
  input  [255:0] record_lookahead,

  input  [1:0]   list_free,
  input          queue_full,
  input          stop_valid,
  input          stop_tag,

  output         start_valid,
  output         start_tag,
  output [13:0]  start_pos,
  output [5:0]   start_limit,
  output         start_last,
  output [255:0] start_lookahead,

  output reg     cand_valid,
  output reg     cand_tag,
  output reg     cand_hit,
  output reg     cand_end,
  output reg [13:0] cand_pos,

  input  [75:0]  bank_entry,
  input  [3:0]   bank_served,
  output         follow_ok,
  output [3:0]   request,
  output [10:0]  request_word,
  output         request_half,
  input          granted,

  output         busy
);

  integer bank;

  // Pending record
  reg         pending_valid;
  reg         pending_armed;
  reg         pending_tag;
  reg [13:0]  pending_pos;
  reg [13:0]  pending_candidate;
  reg         pending_candidate_valid;
  reg         pending_candidate_ok;
  reg [5:0]   pending_limit;
  reg         pending_last;
  reg [255:0] pending_lookahead;

  // Walk state by tag
  reg [4:0]   check_0;
  reg [4:0]   check_1;
  reg [13:0]  floor_0;
  reg [13:0]  floor_1;

  // Active walk
  reg         active_tag;
  reg [6:0]   reads_left;
  reg [13:0]  candidate;
  reg         retry_valid;

  // Fetch stage
  reg         fetch_valid;
  reg         fetch_bare;
  reg         fetch_more;
  reg         fetch_tag;
  reg         fetch_last;
  reg         fetch_inside;

  // Test stage
  reg         test_valid;
  reg         test_bare;
  reg         test_kill;
  reg         test_tag;
  reg         test_last;
  reg         test_inside;
  reg         test_no_prior;
  reg [13:0]  test_candidate;
  reg [4:0]   test_entry_check;

  reg         stop_hit;
  reg         start_seen;
  reg         start_seen_tag;

  wire accept = record_valid & ~pending_valid;

  assign record_ready = ~pending_valid;

  // Window floor
  // A candidate c is inside the window when c >= p + 1 - 2^window_log2. The
  // mask may come from a register because settings change only while the
  // pipeline is empty.
  reg  [13:0] window_low;
  wire [14:0] floor_diff = {1'b0, record_pos} - {1'b0, window_low};
  wire [13:0] record_floor = floor_diff[14] ? 14'd0 : floor_diff[13:0];

  always @(posedge clk)
    window_low <= ~(14'h3fff << cfg_window_log2);

  // First candidate test
  // This runs on the pending registers, so a record may start a walk from the
  // second cycle after it is taken.
  wire [14:0] pending_distance = {1'b0, pending_pos} - {1'b0, pending_candidate};
  wire        pending_below = ~pending_distance[14] & |pending_distance[13:0];
  wire        pending_inside = ~|(pending_distance[13:0] & ~window_low);

  // Bank that served the last read
  reg [18:0] follow_entry;

  always @* begin
    follow_entry = 19'd0;
    for (bank = 0; bank < 4; bank = bank + 1)
      follow_entry = follow_entry | (bank_entry[bank*19 +: 19] & {19{bank_served[bank]}});
  end

  wire [13:0] follow_candidate = follow_entry[13:0];

  // Check match
  wire [4:0] test_check = test_tag ? check_1 : check_0;
  wire       test_match = test_entry_check == test_check;

  // Walk control
  // Every term that gates a request comes from a register, to keep this logic
  // ahead of the chain macros' read data. A walk that ends by itself in the
  // test stage closes with that token, and a stop for it is dropped.
  wire walking = fetch_more | retry_valid;
  wire stop_kill = stop_hit & walking & ~test_kill;
  wire kill = test_kill | stop_kill;
  wire follow_want = fetch_more & ~kill;
  wire retry_want = retry_valid & ~kill;
  wire begin_now = pending_armed & ~queue_full & (~walking | test_kill);
  wire begin_read = begin_now & pending_candidate_ok;
  wire early_want = retry_want | begin_read;
  wire read_want = follow_want | early_want;
  wire bare_inject = stop_kill | (begin_now & ~pending_candidate_ok);

  // Requests
  // These terms equal follow_want, retry_want and begin_read, written out
  // flat so that the requests stay a few gates from their registers.
  wire        follow_go = fetch_more & ~test_kill & ~stop_hit;
  wire        retry_go = retry_valid & ~test_kill & ~stop_hit;
  wire        begin_go = pending_armed & pending_candidate_ok & ~queue_full & ((~fetch_more & ~retry_valid) | test_kill);
  wire [13:0] early_candidate = retry_go ? candidate : pending_candidate;
  wire [3:0]  retry_bank = 4'd1 << candidate[1:0];
  wire [3:0]  pending_bank = 4'd1 << pending_candidate[1:0];

  assign follow_ok = follow_go & ~queue_full;
  assign request = {4{~queue_full}} & (({4{retry_go}} & retry_bank) | ({4{begin_go}} & pending_bank));
  assign request_word = early_candidate[13:3];
  assign request_half = early_candidate[2];

  // Depth count
  // reads_left counts the read granted last cycle one cycle late, so the
  // grant reaches only the stage flags.
  wire       fetch_read = fetch_valid & ~fetch_bare;
  wire [6:0] reads_now = reads_left - {6'd0, fetch_read};
  wire       reads_one = fetch_read ? reads_left == 7'd2 : reads_left == 7'd1;
  wire       read_last = begin_now ? cfg_depth == 7'd1 : reads_one;
  wire       read_tag = begin_now ? pending_tag : active_tag;

  // Window and prior tests
  wire [13:0] next_candidate = follow_want ? follow_candidate : early_candidate;
  wire [13:0] next_floor = read_tag ? floor_1 : floor_0;
  wire        next_inside = next_candidate >= next_floor;
  wire        next_no_prior = follow_candidate >= candidate;

  // Token of the test stage
  wire token_valid = test_valid & (test_bare | ~test_inside | test_match | test_last | test_no_prior);
  wire token_hit = ~test_bare & test_inside & test_match;
  wire token_end = test_bare | ~test_inside | test_last | test_no_prior;

  wire fetch_drop = fetch_read & kill;
  wire stop_next = stop_valid & (stop_tag == active_tag) & ~begin_now;

  // Control registers
  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      pending_tag <= 1'b0;
      active_tag <= 1'b0;
      reads_left <= 7'd0;
      retry_valid <= 1'b0;
      pending_armed <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_bare <= 1'b0;
      fetch_more <= 1'b0;
      test_valid <= 1'b0;
      test_kill <= 1'b0;
      stop_hit <= 1'b0;
      start_seen <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      if (accept)
        pending_valid <= 1'b1;
      else if (begin_now)
        pending_valid <= 1'b0;
      if (begin_now) begin
        pending_tag <= ~pending_tag;
        active_tag <= pending_tag;
      end
      if (begin_now)
        reads_left <= cfg_depth;
      else
        reads_left <= reads_now;
      retry_valid <= read_want & ~granted;
      pending_armed <= pending_valid & ~begin_now & (pending_tag ? list_free[1] : list_free[0]);
      fetch_valid <= granted | bare_inject;
      fetch_bare <= bare_inject;
      fetch_more <= granted & ~read_last & next_inside;
      test_valid <= fetch_valid & ~fetch_drop;
      test_kill <= follow_want & next_no_prior;
      stop_hit <= stop_next;
      start_seen <= begin_now;
      cand_valid <= token_valid;
    end
  end

  // Pending record
  wire pending_clk;
  wire walk_0_clk;
  wire walk_1_clk;
  wire candidate_clk;

  clock_gate u_lookahead_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always @(posedge pending_clk) begin
    pending_pos <= record_pos;
    pending_candidate <= record_candidate;
    pending_candidate_valid <= record_candidate_valid;
    pending_limit <= record_limit;
    pending_last <= record_last;
    pending_lookahead <= record_lookahead;
  end

  // Walk state by tag
  clock_gate u_gate_walk_0 (
    .clk(clk),
    .enable(accept & ~pending_tag),
    .scan_en(scan_en),
    .gated_clk(walk_0_clk)
  );

  clock_gate u_gate_walk_1 (
    .clk(clk),
    .enable(accept & pending_tag),
    .scan_en(scan_en),
    .gated_clk(walk_1_clk)
  );

  always @(posedge walk_0_clk) begin
    check_0 <= record_check;
    floor_0 <= record_floor;
  end

  always @(posedge walk_1_clk) begin
    check_1 <= record_check;
    floor_1 <= record_floor;
  end

  // Candidate of the active walk
  clock_gate u_gate_candidate (
    .clk(clk),
    .enable(read_want),
    .scan_en(scan_en),
    .gated_clk(candidate_clk)
  );

  always @(posedge candidate_clk)
    candidate <= next_candidate;

  // Stage registers, loaded every cycle
  always @(posedge clk) begin
    pending_candidate_ok <= pending_candidate_valid & pending_below & pending_inside;
    fetch_tag <= stop_kill ? active_tag : read_tag;
    fetch_last <= read_last;
    test_bare <= fetch_bare;
    test_tag <= fetch_tag;
    test_last <= fetch_last;
    fetch_inside <= next_inside;
    test_inside <= fetch_inside;
    test_no_prior <= next_no_prior;
    test_candidate <= candidate;
    test_entry_check <= follow_entry[18:14];
    start_seen_tag <= pending_tag;
    cand_tag <= test_tag;
    cand_hit <= token_hit;
    cand_end <= token_end;
    cand_pos <= test_candidate;
  end

  // Start to the back end
  // The start leaves from registers in the cycle after the walk begins. The
  // pending slot cannot be refilled before the end of that cycle.
  assign start_valid = start_seen;
  assign start_tag = start_seen_tag;
  assign start_pos = pending_pos;
  assign start_limit = pending_limit;
  assign start_last = pending_last;
  assign start_lookahead = pending_lookahead;

  assign busy = pending_valid | retry_valid | fetch_valid | test_valid | start_seen | cand_valid;

endmodule
