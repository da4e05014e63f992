// Match list buffers, two per walker (one for each walk tag).
// A result enters only when it is at least 4 bytes long and longer than every listed
// match. Candidates come nearest first, so each entry is written behind the last one and
// entry 0 holds the shortest, and a ninth entry shifts the list down and drops it. A list
// is closed by its walk's end token and freed once the output has taken its last beat.
module match_list #(
  parameter LANES = 4
) (
  input                     clk,
  input                     rst,
  input                     scan_en,
  input  [5:0]              cfg_stop_len,
  input  [LANES-1:0]        start_valid,
  input  [LANES-1:0]        start_tag,
  input  [LANES-1:0]        res_valid,
  input  [LANES-1:0]        res_tag,
  input  [LANES-1:0]        res_hit,
  input  [LANES-1:0]        res_end,
  input  [6*LANES-1:0]      res_length,
  input  [14*LANES-1:0]     res_distance,
  input  [2*LANES-1:0]      list_release,
  output reg [LANES-1:0]    stop_valid,
  output reg [LANES-1:0]    stop_tag,
  output [2*LANES-1:0]      list_free,
  output [2*LANES-1:0]      list_closed,
  output [4*2*LANES-1:0]    list_count,
  output [160*2*LANES-1:0]  list_entries
);

  genvar w;
  genvar t;
  genvar e;

  // Buffer i = t*LANES + w, the order in which lists leave
  wire [2*LANES-1:0] reach;

  generate
    for (t = 0; t < 2; t = t + 1) begin : gen_tag
      for (w = 0; w < LANES; w = w + 1) begin : gen_walker
        reg         free;
        reg         closed;
        reg         stopped;
        reg [3:0]   count;
        wire [5:0]  length;
        wire [13:0] distance;
        reg  [5:0]  top;
        wire        full;
        wire        start;
        wire        mine;
        wire        enter;

        assign length = res_length[6*w +: 6];
        assign distance = res_distance[14*w +: 14];
        assign full = count == 4'd8;
        assign start = start_valid[w] && (start_tag[w] == t);
        assign mine = res_valid[w] && (res_tag[w] == t);
        assign enter = mine && res_hit[w] && !stopped && (length >= 6'd4) && ((count == 4'd0) || (length > top));
        assign reach[t*LANES+w] = enter && (length >= cfg_stop_len);

        always @(posedge clk) begin
          if (rst) begin
            free <= 1'b1;
            closed <= 1'b0;
            stopped <= 1'b0;
            count <= 4'd0;
          end else if (start) begin
            free <= 1'b0;
            closed <= 1'b0;
            stopped <= 1'b0;
            count <= 4'd0;
          end else begin
            if (enter && !full)
              count <= count + 4'd1;
            if (reach[t*LANES+w])
              stopped <= 1'b1;
            if (mine && res_end[w])
              closed <= 1'b1;
            if (list_release[t*LANES+w]) begin
              free <= 1'b1;
              closed <= 1'b0;
            end
          end
        end

        // Entries {length, distance}, entry 0 the shortest
        wire [159:0] entries;
        wire         top_clk;

        for (e = 0; e < 8; e = e + 1) begin : gen_entry
          wire       entry_clk;
          reg [19:0] entry;

          clock_gate u_gate_entry (
            .clk(clk),
            .enable(enter && (full || (count == e))),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
          );

          if (e < 7) begin : gen_shift
            always @(posedge entry_clk)
              entry <= full ? entries[20*(e+1) +: 20] : {length, distance};
          end else begin : gen_last
            always @(posedge entry_clk)
              entry <= {length, distance};
          end

          assign entries[20*e +: 20] = entry;
        end

        // Longest listed length
        clock_gate u_gate_top (
          .clk(clk),
          .enable(enter),
          .scan_en(scan_en),
          .gated_clk(top_clk)
        );

        always @(posedge top_clk)
          top <= length;

        assign list_free[2*w+t] = free;
        assign list_closed[t*LANES+w] = closed;
        assign list_count[4*(t*LANES+w) +: 4] = count;
        assign list_entries[160*(t*LANES+w) +: 160] = entries;
      end
    end
  endgenerate

  // Stop request to the walker
  generate
    for (w = 0; w < LANES; w = w + 1) begin : gen_stop
      always @(posedge clk) begin
        if (rst) begin
          stop_valid[w] <= 1'b0;
          stop_tag[w] <= 1'b0;
        end else begin
          stop_valid[w] <= reach[w] || reach[LANES+w];
          stop_tag[w] <= reach[LANES+w];
        end
      end
    end
  endgenerate

endmodule
