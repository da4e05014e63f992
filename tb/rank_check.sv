// Window bank ranking of the lanes, bound into the RTL of fife_mf for RTL runs only
`timescale 1ns/1ps

// The ranking is judged against a start order of our own, kept from the start records and the
// walk starts, so a fault in the age matrix shows here although the lists stay right.
module rank_check #(
  parameter LANES = 4
) (
  input                    clk,
  input                    rst,
  input  [LANES-1:0]       record_take,
  input  [LANES-1:0]       start_valid,
  input  [LANES-1:0]       start_tag,
  input  [LANES-1:0]       head_tag,
  input  [8*LANES-1:0]     request,
  input  [8*LANES-1:0]     win,
  input  [8*6*LANES-1:0]   lane_addr,
  input  [7:0]             write_hit
);

  // Start order
  // Walks that start in the same cycle are ordered by their records, which the walkers
  // take in turn.
  longint cycle = 0;
  longint records = LANES;
  longint record_index [LANES];
  longint walk_cycle [LANES];
  longint walk_index [LANES];
  logic   walk_tag [LANES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        record_index[lane] <= lane;
        walk_cycle[lane] <= 0;
        walk_index[lane] <= lane;
        walk_tag[lane] <= 0;
      end else begin
        if (record_take[lane]) record_index[lane] <= records;
        if (start_valid[lane]) begin
          walk_cycle[lane] <= cycle;
          walk_index[lane] <= record_index[lane];
          walk_tag[lane] <= start_tag[lane];
        end
      end
    end
    if (rst) records <= LANES;
    else if (|record_take) records <= records + 1;
  end

  function automatic bit draining(int lane);
    return head_tag[lane] != walk_tag[lane];
  endfunction

  function automatic bit newer(int first, int second);
    if (walk_cycle[first] != walk_cycle[second]) return walk_cycle[first] > walk_cycle[second];
    return walk_index[first] > walk_index[second];
  endfunction

  function automatic bit ranks_above(int first, int second);
    if (draining(first) != draining(second)) return draining(first);
    return newer(first, second);
  endfunction

  // Contested reads
  // Of two lanes that ask one bank for different rows, the lane still draining its walker's
  // previous walk goes first, and otherwise the lane of the newer walk.
  longint contested = 0;
  longint faults = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int bank = 0; bank < 8; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (!win[bank * LANES + lane]) continue;
          for (int other = 0; other < LANES; other++) begin
            if (other == lane || !request[bank * LANES + other]) continue;
            if (lane_addr[6 * (bank * LANES + other) +: 6] == lane_addr[6 * (bank * LANES + lane) +: 6]) continue;
            contested++;
            if (ranks_above(other, lane)) begin
              faults++;
              if (faults <= 5)
                $error("rank check: bank %0d went to lane %0d before lane %0d (draining %0b, %0b)", bank, lane,
                       other, draining(lane), draining(other));
            end
          end
        end
      end
    end
  end

  final $display("rank check: %0d contested reads, %0d out of order", contested, faults);

endmodule

bind fife_mf rank_check #(.LANES(LANES)) u_rank_check (
  .clk        (core_clk),
  .rst        (rst),
  .record_take({LANES{record_take}} & turn),
  .start_valid(start_valid),
  .start_tag  (start_tag),
  .head_tag   (u_backend.u_window_xbar.head_tag),
  .request    ({u_backend.u_window_xbar.gen_bank[7].request, u_backend.u_window_xbar.gen_bank[6].request,
                u_backend.u_window_xbar.gen_bank[5].request, u_backend.u_window_xbar.gen_bank[4].request,
                u_backend.u_window_xbar.gen_bank[3].request, u_backend.u_window_xbar.gen_bank[2].request,
                u_backend.u_window_xbar.gen_bank[1].request, u_backend.u_window_xbar.gen_bank[0].request}),
  .win        ({u_backend.u_window_xbar.gen_bank[7].win, u_backend.u_window_xbar.gen_bank[6].win,
                u_backend.u_window_xbar.gen_bank[5].win, u_backend.u_window_xbar.gen_bank[4].win,
                u_backend.u_window_xbar.gen_bank[3].win, u_backend.u_window_xbar.gen_bank[2].win,
                u_backend.u_window_xbar.gen_bank[1].win, u_backend.u_window_xbar.gen_bank[0].win}),
  .lane_addr  ({u_backend.u_window_xbar.gen_bank[7].lane_addr, u_backend.u_window_xbar.gen_bank[6].lane_addr,
                u_backend.u_window_xbar.gen_bank[5].lane_addr, u_backend.u_window_xbar.gen_bank[4].lane_addr,
                u_backend.u_window_xbar.gen_bank[3].lane_addr, u_backend.u_window_xbar.gen_bank[2].lane_addr,
                u_backend.u_window_xbar.gen_bank[1].lane_addr, u_backend.u_window_xbar.gen_bank[0].lane_addr}),
  .write_hit  (u_backend.u_window_xbar.write_hit)
);
