// The match output sends the closed lists in position order as match beats.
// A one-hot pointer steps through the list buffers (walker 0 tag 0, walker 1 tag 0, ...,
// then the tag 1 buffers), and each list, once closed, is copied into a one-entry stage and
// its buffer freed. Entries below the minimum match form a prefix of at most two, which is
// skipped on the stage's copy, and the rest leave in one or two beats through a two-entry
// buffer whose first entry drives m_data and m_valid, so that m_ready only switches load enables.
module match_output #(
  parameter LANES = 4
) (
  input                       clk,
  input                       rst,
  input                       scan_en,
  input  [2:0]                cfg_min_match,
  input  [2*LANES-1:0]        list_closed,
  input  [4*2*LANES-1:0]      list_count,
  input  [160*2*LANES-1:0]    list_entries,
  input  [14*2*LANES-1:0]     list_pos,
  input  [2*LANES-1:0]        list_last,
  output [2*LANES-1:0]        list_release,
  output                      buffer_empty,
  output [127:0]              m_data,
  output                      m_valid,
  input                       m_ready
);

  localparam LISTS = 2 * LANES;

  // List under the pointer
  reg [LISTS-1:0] current;
  reg             selected_closed;
  reg [3:0]       selected_count;
  reg [159:0]     selected_entries;
  reg [13:0]      selected_pos;
  reg             selected_last;
  integer         n;

  always @(*) begin
    selected_closed = 1'b0;
    selected_count = 4'd0;
    selected_entries = 160'd0;
    selected_pos = 14'd0;
    selected_last = 1'b0;
    for (n = 0; n < LISTS; n = n + 1) begin
      selected_closed = selected_closed | (list_closed[n] & current[n]);
      selected_count = selected_count | (list_count[4*n +: 4] & {4{current[n]}});
      selected_entries = selected_entries | (list_entries[160*n +: 160] & {160{current[n]}});
      selected_pos = selected_pos | (list_pos[14*n +: 14] & {14{current[n]}});
      selected_last = selected_last | (list_last[n] & current[n]);
    end
  end

  // List stage
  // The beats are cut from these registers rather than from the list mux, so that the skip
  // and the beat logic start from flops beside the output and the spare cells around it.
  reg         stage_valid;
  reg         second_beat;
  reg [3:0]   count;
  reg [159:0] entries;
  reg [13:0]  pos;
  reg         last;
  wire        load;
  wire        stage_clk;

  clock_gate u_gate_stage (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always @(posedge stage_clk) begin
    count <= selected_count;
    entries <= selected_entries;
    pos <= selected_pos;
    last <= selected_last;
  end

  // Minimum match: skip the short prefix
  // Lengths rise from entry 0 and start at 4, so only entries 0 and 1 can be under
  // the largest minimum match of 6. Entry 0, whether it is listed at all, and the
  // decision to skip it are kept as named nets, so that the respin's far-match rule
  // can join them in metal.
  (* keep *) wire [5:0]  first_length;
  (* keep *) wire [13:0] first_distance;
  (* keep *) wire        first_listed;
  (* keep *) wire        skip_first;
  wire [5:0]             second_length;
  wire                   skip_second;
  wire [159:0]           listed;

  assign first_length = entries[19:14];
  assign first_distance = entries[13:0];
  assign second_length = entries[39:34];
  assign first_listed = count != 4'd0;
  assign skip_first = first_listed && (first_length < {3'd0, cfg_min_match});
  assign skip_second = (count > 4'd1) && (second_length < {3'd0, cfg_min_match});
  assign listed = {entries[159:20], first_length, first_distance};

  // Beats for both skip decisions
  // skip_first is the latest of the stage's decisions, so the beat, its count and its list
  // end are cut for both of its values, and it only selects between the two.
  function [83:0] cut_beat;
    input [3:0]   first;
    input [3:0]   total;
    input [159:0] source;
    reg   [3:0]   left;
    reg           ends;
    reg   [2:0]   size;
    reg   [79:0]  slots;
    integer       i;
    integer       j;
    begin
      left = total - first;
      ends = left <= 4'd4;
      size = ends ? left[2:0] : 3'd4;
      slots = 80'd0;
      for (i = 0; i < 4; i = i + 1) begin
        for (j = 0; j < 8; j = j + 1) begin
          if ((first + i == j) && (i < size))
            slots[20*i +: 20] = {source[20*j +: 14], source[20*j+14 +: 6]};
        end
      end
      cut_beat = {ends, size, slots};
    end
  endfunction

  // Both cuts are kept as nets, so that synthesis leaves skip_first one select from the
  // beat instead of folding it deep into the slot logic.
  wire [3:0]             sent;
  wire [3:0]             start_keep;
  wire [3:0]             start_skip;
  (* keep *) wire [83:0] cut_keep;
  (* keep *) wire [83:0] cut_skip;
  wire [83:0]            cut;
  wire                   list_end;
  wire [127:0]           beat;

  assign sent = {1'b0, second_beat, 2'b00};
  assign start_keep = sent + {2'b00, skip_second, 1'b0};
  assign start_skip = sent + {2'b00, skip_second, !skip_second};
  assign cut_keep = cut_beat(start_keep, count, listed);
  assign cut_skip = cut_beat(start_skip, count, listed);
  assign cut = skip_first ? cut_skip : cut_keep;
  assign list_end = cut[83];
  assign beat = {29'd0, cut[79:0], list_end && last, list_end, cut[82:80], pos};

  // Beat handshake
  // The stage takes a list only when it is empty, a cycle after the last beat of the one
  // before. Its load and the list release then never wait for the skip decision, and lists
  // still leave at one every two cycles, twice the rate at which insert starts positions.
  reg  main_valid;
  reg  skid_valid;
  wire push;
  wire stage_done;
  wire main_load;

  assign push = stage_valid && !skid_valid;
  assign stage_done = push && list_end;
  assign main_load = !main_valid || m_ready;
  assign load = selected_closed && !stage_valid;
  assign list_release = current & {LISTS{load}};

  always @(posedge clk) begin
    if (rst) begin
      current <= {{(LISTS-1){1'b0}}, 1'b1};
      stage_valid <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      if (load)
        current <= {current[LISTS-2:0], current[LISTS-1]};
      if (push)
        second_beat <= !list_end;
      stage_valid <= load || (stage_valid && !stage_done);
    end
  end

  // Two-entry output buffer
  always @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= !main_load || skid_valid || push;
      skid_valid <= !main_load && (skid_valid || push);
    end
  end

  wire main_clk;
  wire skid_clk;

  clock_gate u_gate_main (
    .clk(clk),
    .enable(main_load && (skid_valid || push)),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  clock_gate u_gate_skid (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  reg [127:0] main_data;
  reg [127:0] skid_data;

  always @(posedge main_clk)
    main_data <= skid_valid ? skid_data : beat;

  always @(posedge skid_clk)
    skid_data <= beat;

  assign buffer_empty = !stage_valid && !main_valid && !skid_valid;
  assign m_valid = main_valid;
  assign m_data = main_data;

endmodule
