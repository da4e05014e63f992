// Comparator lane of one walker.
// The lane keeps the state of the walker's two walks (position, length cap, last flag
// and lookahead), loaded at each walk start and chosen per token by its tag. The aligned
// candidate bytes are compared with the lookahead, and the run of equal bytes from byte 0,
// cut at the walk's cap, gives the match length. The distance is the walk position less c.
module compare_lane (
  input              clk,
  input              rst,
  input              scan_en,
  input              start_valid,
  input              start_tag,
  input      [13:0]  start_pos,
  input      [5:0]   start_limit,
  input              start_last,
  input      [255:0] start_lookahead,
  input              in_valid,
  input              in_tag,
  input              in_hit,
  input              in_end,
  input      [13:0]  in_pos,
  input      [255:0] in_bytes,
  output reg         res_valid,
  output reg         res_tag,
  output reg         res_hit,
  output reg         res_end,
  output reg [5:0]   res_length,
  output reg [13:0]  res_distance,
  output     [27:0]  walk_pos,
  output     [1:0]   walk_last
);

  genvar t;
  genvar j;

  // Walk state, one copy per tag
  wire [2*256-1:0] lookahead;
  wire [2*6-1:0]   limit;

  generate
    for (t = 0; t < 2; t = t + 1) begin : gen_walk
      wire state_clk;

      clock_gate u_gate_state (
        .clk(clk),
        .enable(start_valid && (start_tag == t)),
        .scan_en(scan_en),
        .gated_clk(state_clk)
      );

      reg [13:0]  state_pos;
      reg [5:0]   state_limit;
      reg         state_last;
      reg [255:0] state_lookahead;

      always @(posedge state_clk) begin
        state_pos <= start_pos;
        state_limit <= start_limit;
        state_last <= start_last;
        state_lookahead <= start_lookahead;
      end

      assign walk_pos[14*t +: 14] = state_pos;
      assign walk_last[t] = state_last;
      assign limit[6*t +: 6] = state_limit;
      assign lookahead[256*t +: 256] = state_lookahead;
    end
  endgenerate

  // State of the token's walk
  wire [255:0] token_lookahead;
  wire [5:0]   token_limit;

  assign token_lookahead = in_tag ? lookahead[511:256] : lookahead[255:0];
  assign token_limit = in_tag ? limit[11:6] : limit[5:0];

  // Both distances, so the tag only picks one at the end
  wire [13:0] distance_0;
  wire [13:0] distance_1;

  assign distance_0 = walk_pos[13:0] - in_pos;
  assign distance_1 = walk_pos[27:14] - in_pos;

  // Equal bytes within the cap
  wire [31:0] equal;
  wire [31:0] run;

  generate
    for (j = 0; j < 32; j = j + 1) begin : gen_byte
      assign equal[j] = (in_bytes[8*j +: 8] == token_lookahead[8*j +: 8]) && (token_limit > j);
      assign run[j] = &equal[j:0];
    end
  endgenerate

  // Run length from its thermometer code
  // Bit k of the length is set when the run ends in the upper half of an aligned
  // group of 2^(k+1) bytes.
  wire [5:0] length;

  genvar k;
  genvar m;

  generate
    for (k = 0; k < 5; k = k + 1) begin : gen_length
      wire [(16 >> k)-1:0] group_end;

      for (m = 0; m < (16 >> k); m = m + 1) begin : gen_group
        assign group_end[m] = run[(m << (k + 1)) + (1 << k) - 1] && !run[((m + 1) << (k + 1)) - 1];
      end

      assign length[k] = |group_end;
    end
  endgenerate

  assign length[5] = run[31];

  // Result
  always @(posedge clk) begin
    if (rst)
      res_valid <= 1'b0;
    else
      res_valid <= in_valid;
  end

  always @(posedge clk) begin
    res_tag <= in_tag;
    res_hit <= in_hit;
    res_end <= in_end;
    res_length <= length;
    res_distance <= in_tag ? distance_1 : distance_0;
  end

endmodule
