// Window crossbar between the eight window banks and the comparator lanes.
// A candidate c needs rows c>>5 and (c>>5)+1, one in an even and one in an odd bank, and
// a lane may collect the two in different cycles. Each bank reads one row a cycle, which
// serves every lane that asks for the row of the bank's winner, and an insert row write
// takes the bank first. A row still held in the lane's row register is not read again, so
// a chain that steps by up to 32 bytes needs one new row per candidate.
module window_xbar #(
  parameter LANES = 4
) (
  input                   clk,
  input                   rst,
  input                   scan_en,
  input  [LANES-1:0]      head_valid,
  input  [LANES-1:0]      head_tag,
  input  [LANES-1:0]      head_hit,
  input  [LANES-1:0]      head_end,
  input  [14*LANES-1:0]   head_pos,
  input  [8*LANES-1:0]    head_even_half,
  output [LANES-1:0]      pop,
  input  [LANES-1:0]      start_valid,
  input  [LANES-1:0]      start_tag,
  input  [LANES*LANES-1:0] age,
  input                   win_wr_valid,
  input  [8:0]            win_wr_row,
  output [7:0]            bank_ce,
  output [7:0]            bank_we,
  output [6*8-1:0]        bank_addr,
  input  [256*8-1:0]      bank_rdata,
  output [LANES-1:0]      row_valid,
  output [LANES-1:0]      row_tag,
  output [LANES-1:0]      row_hit,
  output [LANES-1:0]      row_end,
  output [14*LANES-1:0]   row_pos,
  output [256*LANES-1:0]  row_even,
  output [256*LANES-1:0]  row_odd
);

  genvar w;
  genvar v;
  genvar k;

  // Current walk tag of each walker
  reg [LANES-1:0] walk_tag;

  always @(posedge clk) begin
    if (rst)
      walk_tag <= {LANES{1'b0}};
    else
      walk_tag <= (walk_tag & ~start_valid) | (start_tag & start_valid);
  end

  // Rows held in the row registers, counting reads still in flight
  reg  [8*LANES-1:0] held_even_half;
  reg  [8*LANES-1:0] held_odd_half;
  reg  [LANES-1:0]   held_even;
  reg  [LANES-1:0]   held_odd;
  wire [LANES-1:0]   have_even;
  wire [LANES-1:0]   have_odd;

  generate
    for (w = 0; w < LANES; w = w + 1) begin : gen_have
      assign have_even[w] = held_even[w] && (held_even_half[8*w +: 8] == head_even_half[8*w +: 8]);
      assign have_odd[w] = held_odd[w] && (held_odd_half[8*w +: 8] == head_pos[14*w+6 +: 8]);
    end
  endgenerate

  // Row requests of the head tokens
  wire [LANES-1:0] need_even;
  wire [LANES-1:0] need_odd;
  wire [LANES-1:0] draining;

  assign need_even = head_valid & head_hit & ~have_even;
  assign need_odd = head_valid & head_hit & ~have_odd;
  assign draining = head_tag ^ walk_tag;

  // Lane ranking: a lane still draining the previous walk first, then the newer walk.
  // The newer walk wins because its lane is the one behind, so lanes that meet fall
  // into step and share rows from then on. With the older walk first, the lanes stayed
  // apart and met again at every walk boundary. Ties in age fall back to the lower
  // lane, so the order stays strict.
  wire [LANES*LANES-1:0] beats;

  generate
    for (v = 0; v < LANES; v = v + 1) begin : gen_rank_row
      for (w = 0; w < LANES; w = w + 1) begin : gen_rank_col
        if (v == w) begin : gen_self
          assign beats[v*LANES+w] = 1'b0;
        end else begin : gen_pair
          wire newer;

          assign newer = (age[w*LANES+v] && !age[v*LANES+w]) || ((age[v*LANES+w] == age[w*LANES+v]) && (v < w));
          assign beats[v*LANES+w] = (draining[v] && !draining[w]) || ((draining[v] == draining[w]) && newer);
        end
      end
    end
  endgenerate

  // Same row as another lane (bank and address together)
  wire [LANES*LANES-1:0] same_even;
  wire [LANES*LANES-1:0] same_odd;

  generate
    for (v = 0; v < LANES; v = v + 1) begin : gen_same_row
      for (w = 0; w < LANES; w = w + 1) begin : gen_same_col
        assign same_even[v*LANES+w] = head_even_half[8*v +: 8] == head_even_half[8*w +: 8];
        assign same_odd[v*LANES+w] = head_pos[14*v+6 +: 8] == head_pos[14*w+6 +: 8];
      end
    end
  endgenerate

  // Insert row write owns its bank
  wire [7:0] write_hit;

  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_write_hit
      assign write_hit[k] = win_wr_valid && (win_wr_row[2:0] == k);
    end
  endgenerate

  // Bank arbitration, even banks from the even half index and odd banks from c[13:6]
  wire [LANES*8-1:0] bank_grant;

  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_bank
      wire [LANES-1:0] request;
      wire [LANES-1:0] win;
      wire [LANES-1:0] grant;
      wire [6*LANES-1:0] lane_addr;
      reg  [5:0]         read_addr;
      integer            n;

      for (w = 0; w < LANES; w = w + 1) begin : gen_request
        wire [7:0] half;
        wire       need;

        if (k % 2 == 0) begin : gen_even
          assign half = head_even_half[8*w +: 8];
          assign need = need_even[w];
        end else begin : gen_odd
          assign half = head_pos[14*w+6 +: 8];
          assign need = need_odd[w];
        end

        assign request[w] = need && (half[1:0] == k / 2);
        assign lane_addr[6*w +: 6] = half[7:2];
      end

      for (w = 0; w < LANES; w = w + 1) begin : gen_win
        wire [LANES-1:0] above;

        for (v = 0; v < LANES; v = v + 1) begin : gen_above
          assign above[v] = request[v] && beats[v*LANES+w];
        end

        assign win[w] = request[w] && !write_hit[k] && !(|above);
      end

      for (w = 0; w < LANES; w = w + 1) begin : gen_grant
        wire [LANES-1:0] merge;

        for (v = 0; v < LANES; v = v + 1) begin : gen_merge
          if (k % 2 == 0) begin : gen_even
            assign merge[v] = win[v] && same_even[v*LANES+w];
          end else begin : gen_odd
            assign merge[v] = win[v] && same_odd[v*LANES+w];
          end
        end

        assign grant[w] = request[w] && (|merge);
      end

      always @(*) begin
        read_addr = 6'd0;
        for (n = 0; n < LANES; n = n + 1)
          read_addr = read_addr | (lane_addr[6*n +: 6] & {6{win[n]}});
      end

      assign bank_ce[k] = write_hit[k] || (|win);
      assign bank_we[k] = write_hit[k];
      assign bank_addr[6*k +: 6] = write_hit[k] ? win_wr_row[8:3] : read_addr;

      for (w = 0; w < LANES; w = w + 1) begin : gen_out
        assign bank_grant[8*w+k] = grant[w];
      end
    end
  endgenerate

  // Lane side: pop once both rows are held or granted
  generate
    for (w = 0; w < LANES; w = w + 1) begin : gen_lane
      wire [3:0] grant_even;
      wire [3:0] grant_odd;
      wire       granted_even;
      wire       granted_odd;

      for (k = 0; k < 4; k = k + 1) begin : gen_split
        assign grant_even[k] = bank_grant[8*w+2*k];
        assign grant_odd[k] = bank_grant[8*w+2*k+1];
      end

      assign granted_even = |grant_even;
      assign granted_odd = |grant_odd;
      assign pop[w] = head_valid[w] && (!head_hit[w] || ((have_even[w] || granted_even) && (have_odd[w] || granted_odd)));

      // A row write drops the held copy of that row, so a held row is never older
      // than the bytes a later candidate needs from it.
      wire drop_even;
      wire drop_odd;

      assign drop_even = win_wr_valid && !win_wr_row[0] && (win_wr_row[8:1] == held_even_half[8*w +: 8]);
      assign drop_odd = win_wr_valid && win_wr_row[0] && (win_wr_row[8:1] == held_odd_half[8*w +: 8]);

      always @(posedge clk) begin
        if (rst) begin
          held_even[w] <= 1'b0;
          held_odd[w] <= 1'b0;
        end else begin
          held_even[w] <= granted_even || (held_even[w] && !drop_even);
          held_odd[w] <= granted_odd || (held_odd[w] && !drop_odd);
        end
      end

      wire held_even_clk;
      wire held_odd_clk;

      clock_gate u_gate_held_even (
        .clk(clk),
        .enable(granted_even),
        .scan_en(scan_en),
        .gated_clk(held_even_clk)
      );

      clock_gate u_gate_held_odd (
        .clk(clk),
        .enable(granted_odd),
        .scan_en(scan_en),
        .gated_clk(held_odd_clk)
      );

      always @(posedge held_even_clk)
        held_even_half[8*w +: 8] <= head_even_half[8*w +: 8];

      always @(posedge held_odd_clk)
        held_odd_half[8*w +: 8] <= head_pos[14*w+6 +: 8];

      // Read stage: selects and token
      reg [3:0]  select_even;
      reg [3:0]  select_odd;
      reg        load_even;
      reg        load_odd;
      reg        read_valid;
      reg        read_tag;
      reg        read_hit;
      reg        read_end;
      reg [13:0] read_pos;

      always @(posedge clk) begin
        if (rst) begin
          select_even <= 4'd0;
          select_odd <= 4'd0;
          load_even <= 1'b0;
          load_odd <= 1'b0;
          read_valid <= 1'b0;
        end else begin
          select_even <= grant_even;
          select_odd <= grant_odd;
          load_even <= granted_even;
          load_odd <= granted_odd;
          read_valid <= pop[w];
        end
      end

      always @(posedge clk) begin
        read_tag <= head_tag[w];
        read_hit <= head_hit[w];
        read_end <= head_end[w];
        read_pos <= head_pos[14*w +: 14];
      end

      // Row select into the row registers
      reg [255:0] even_data;
      reg [255:0] odd_data;
      integer     b;

      always @(*) begin
        even_data = 256'd0;
        odd_data = 256'd0;
        for (b = 0; b < 4; b = b + 1) begin
          even_data = even_data | (bank_rdata[256*(2*b) +: 256] & {256{select_even[b]}});
          odd_data = odd_data | (bank_rdata[256*(2*b+1) +: 256] & {256{select_odd[b]}});
        end
      end

      wire even_clk;
      wire odd_clk;

      clock_gate u_gate_even (
        .clk(clk),
        .enable(load_even),
        .scan_en(scan_en),
        .gated_clk(even_clk)
      );

      clock_gate u_gate_odd (
        .clk(clk),
        .enable(load_odd),
        .scan_en(scan_en),
        .gated_clk(odd_clk)
      );

      reg [255:0] even_row;
      reg [255:0] odd_row;

      always @(posedge even_clk)
        even_row <= even_data;

      always @(posedge odd_clk)
        odd_row <= odd_data;

      // Row stage token
      reg        token_valid;
      reg        token_tag;
      reg        token_hit;
      reg        token_end;
      reg [13:0] token_pos;

      always @(posedge clk) begin
        if (rst)
          token_valid <= 1'b0;
        else
          token_valid <= read_valid;
      end

      always @(posedge clk) begin
        token_tag <= read_tag;
        token_hit <= read_hit;
        token_end <= read_end;
        token_pos <= read_pos;
      end

      assign row_valid[w] = token_valid;
      assign row_tag[w] = token_tag;
      assign row_hit[w] = token_hit;
      assign row_end[w] = token_end;
      assign row_pos[14*w +: 14] = token_pos;
      assign row_even[256*w +: 256] = even_row;
      assign row_odd[256*w +: 256] = odd_row;
    end
  endgenerate

endmodule
