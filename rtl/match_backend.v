// Match back end: window banks, crossbar, comparator lanes, match lists and output.
// Each walker feeds one lane through its candidate queue. A candidate takes one cycle in
// the crossbar's arbitration, one for the bank read, one in the aligner and one in the
// comparator, and its result updates the walk's list in the next cycle.
module match_backend #(
  parameter LANES = 4
) (
  input                    clk,
  input                    rst,
  input                    scan_en,
  input  [5:0]             cfg_stop_len,
  input  [2:0]             cfg_min_match,
  input                    win_wr_valid,
  input  [8:0]             win_wr_row,
  input  [255:0]           win_wr_data,
  input  [LANES-1:0]       start_valid,
  input  [LANES-1:0]       start_tag,
  input  [14*LANES-1:0]    start_pos,
  input  [6*LANES-1:0]     start_limit,
  input  [LANES-1:0]       start_last,
  input  [256*LANES-1:0]   start_lookahead,
  input  [LANES-1:0]       cand_valid,
  input  [LANES-1:0]       cand_tag,
  input  [LANES-1:0]       cand_hit,
  input  [LANES-1:0]       cand_end,
  input  [14*LANES-1:0]    cand_pos,
  output [LANES-1:0]       queue_full,
  output [LANES-1:0]       stop_valid,
  output [LANES-1:0]       stop_tag,
  output [2*LANES-1:0]     list_free,
  input  [LANES*LANES-1:0] age,
  output                   backend_idle,
  output [127:0]           m_data,
  output                   m_valid,
  input                    m_ready
);

  genvar w;
  genvar b;

  // Candidate queues
  wire [LANES-1:0]     head_valid;
  wire [LANES-1:0]     head_tag;
  wire [LANES-1:0]     head_hit;
  wire [LANES-1:0]     head_end;
  wire [14*LANES-1:0]  head_pos;
  wire [8*LANES-1:0]   head_even_half;
  wire [LANES-1:0]     pop;

  generate
    for (w = 0; w < LANES; w = w + 1) begin : gen_queue
      candidate_queue u_candidate_queue (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .push_valid(cand_valid[w]),
        .push_tag(cand_tag[w]),
        .push_hit(cand_hit[w]),
        .push_end(cand_end[w]),
        .push_pos(cand_pos[14*w +: 14]),
        .pop(pop[w]),
        .queue_full(queue_full[w]),
        .head_valid(head_valid[w]),
        .head_tag(head_tag[w]),
        .head_hit(head_hit[w]),
        .head_end(head_end[w]),
        .head_pos(head_pos[14*w +: 14]),
        .head_even_half(head_even_half[8*w +: 8])
      );
    end
  endgenerate

  // Window banks
  wire [7:0]       bank_ce;
  wire [7:0]       bank_we;
  wire [6*8-1:0]   bank_addr;
  wire [256*8-1:0] bank_rdata;

  generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank
      sram_window u_sram_window (
        .clk(clk),
        .ce(bank_ce[b]),
        .we(bank_we[b]),
        .addr(bank_addr[6*b +: 6]),
        .wdata(win_wr_data),
        .rdata(bank_rdata[256*b +: 256])
      );
    end
  endgenerate

  // Crossbar
  wire [LANES-1:0]     row_valid;
  wire [LANES-1:0]     row_tag;
  wire [LANES-1:0]     row_hit;
  wire [LANES-1:0]     row_end;
  wire [14*LANES-1:0]  row_pos;
  wire [256*LANES-1:0] row_even;
  wire [256*LANES-1:0] row_odd;

  window_xbar #(
    .LANES(LANES)
  ) u_window_xbar (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .head_hit(head_hit),
    .head_end(head_end),
    .head_pos(head_pos),
    .head_even_half(head_even_half),
    .pop(pop),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .age(age),
    .win_wr_valid(win_wr_valid),
    .win_wr_row(win_wr_row),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_rdata(bank_rdata),
    .row_valid(row_valid),
    .row_tag(row_tag),
    .row_hit(row_hit),
    .row_end(row_end),
    .row_pos(row_pos),
    .row_even(row_even),
    .row_odd(row_odd)
  );

  // Aligners and comparator lanes
  wire [LANES-1:0]     res_valid;
  wire [LANES-1:0]     res_tag;
  wire [LANES-1:0]     res_hit;
  wire [LANES-1:0]     res_end;
  wire [6*LANES-1:0]   res_length;
  wire [14*LANES-1:0]  res_distance;
  wire [28*LANES-1:0]  walk_pos;
  wire [2*LANES-1:0]   walk_last;

  generate
    for (w = 0; w < LANES; w = w + 1) begin : gen_lane
      wire         aligned_valid;
      wire         aligned_tag;
      wire         aligned_hit;
      wire         aligned_end;
      wire [13:0]  aligned_pos;
      wire [255:0] aligned_bytes;

      byte_aligner u_byte_aligner (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(row_valid[w]),
        .in_tag(row_tag[w]),
        .in_hit(row_hit[w]),
        .in_end(row_end[w]),
        .in_pos(row_pos[14*w +: 14]),
        .row_even(row_even[256*w +: 256]),
        .row_odd(row_odd[256*w +: 256]),
        .out_valid(aligned_valid),
        .out_tag(aligned_tag),
        .out_hit(aligned_hit),
        .out_end(aligned_end),
        .out_pos(aligned_pos),
        .out_bytes(aligned_bytes)
      );

      compare_lane u_compare_lane (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .start_valid(start_valid[w]),
        .start_tag(start_tag[w]),
        .start_pos(start_pos[14*w +: 14]),
        .start_limit(start_limit[6*w +: 6]),
        .start_last(start_last[w]),
        .start_lookahead(start_lookahead[256*w +: 256]),
        .in_valid(aligned_valid),
        .in_tag(aligned_tag),
        .in_hit(aligned_hit),
        .in_end(aligned_end),
        .in_pos(aligned_pos),
        .in_bytes(aligned_bytes),
        .res_valid(res_valid[w]),
        .res_tag(res_tag[w]),
        .res_hit(res_hit[w]),
        .res_end(res_end[w]),
        .res_length(res_length[6*w +: 6]),
        .res_distance(res_distance[14*w +: 14]),
        .walk_pos(walk_pos[28*w +: 28]),
        .walk_last(walk_last[2*w +: 2])
      );
    end
  endgenerate

  // Match lists
  wire [2*LANES-1:0]     list_closed;
  wire [4*2*LANES-1:0]   list_count;
  wire [160*2*LANES-1:0] list_entries;
  wire [2*LANES-1:0]     list_release;

  match_list #(
    .LANES(LANES)
  ) u_match_list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_stop_len(cfg_stop_len),
    .start_valid(start_valid),
    .start_tag(start_tag),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_hit(res_hit),
    .res_end(res_end),
    .res_length(res_length),
    .res_distance(res_distance),
    .list_release(list_release),
    .stop_valid(stop_valid),
    .stop_tag(stop_tag),
    .list_free(list_free),
    .list_closed(list_closed),
    .list_count(list_count),
    .list_entries(list_entries)
  );

  // Walk position and last flag in list order (tag 0 lists, then tag 1)
  wire [14*2*LANES-1:0] list_pos;
  wire [2*LANES-1:0]    list_last;

  generate
    for (w = 0; w < LANES; w = w + 1) begin : gen_list_order
      assign list_pos[14*w +: 14] = walk_pos[28*w +: 14];
      assign list_pos[14*(LANES+w) +: 14] = walk_pos[28*w+14 +: 14];
      assign list_last[w] = walk_last[2*w];
      assign list_last[LANES+w] = walk_last[2*w+1];
    end
  endgenerate

  // Output
  wire buffer_empty;

  match_output #(
    .LANES(LANES)
  ) u_match_output (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_min_match(cfg_min_match),
    .list_closed(list_closed),
    .list_count(list_count),
    .list_entries(list_entries),
    .list_pos(list_pos),
    .list_last(list_last),
    .list_release(list_release),
    .buffer_empty(buffer_empty),
    .m_data(m_data),
    .m_valid(m_valid),
    .m_ready(m_ready)
  );

  // Every queued or compared token belongs to a walk whose list is not yet free,
  // so free lists and an empty output buffer mean the whole back end is idle.
  assign backend_idle = (&list_free) && buffer_empty;

endmodule
