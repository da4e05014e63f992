// Candidate queue in front of one comparator lane.
// Tokens from the walker enter behind the last held entry and leave from entry 0,
// which feeds the window crossbar straight from its register. Each entry also keeps
// the half-row index of the candidate's even row, so the crossbar needs no adder.
module candidate_queue (
  input             clk,
  input             rst,
  input             push_valid,
  input             push_tag,
  input             push_hit,
  input             push_end,
  input      [13:0] push_pos,
  input             pop,
  output reg        queue_full,
  output            head_valid,
  output            head_tag,
  output            head_hit,
  output            head_end,
  output     [13:0] head_pos,
  output     [7:0]  head_even_half
);

  // The walker stops new chain reads once it sees queue_full, but up to four reads
  // are already in flight then, so four entries sit above the full level. The full
  // level is six rather than four because lanes that meet on a bank settle into step
  // with each other, and the lane of the first walker of a round then runs up to
  // three tokens behind its walker. At four, that backlog throttled the walkers on
  // the conflict-free stream.
  localparam ENTRIES = 10;
  localparam FULL_LEVEL = 6;
  localparam WIDTH = 25;

  // Entry format
  wire [7:0]       push_even_half;
  wire [WIDTH-1:0] push_entry;

  assign push_even_half = push_pos[13:6] + {7'd0, push_pos[5]};
  assign push_entry = {push_even_half, push_pos, push_end, push_hit, push_tag};

  // Occupancy as a thermometer code
  reg  [ENTRIES-1:0] occupied;
  reg  [ENTRIES-1:0] occupied_next;
  wire [ENTRIES-1:0] occupied_up;
  wire [ENTRIES-1:0] occupied_down;

  assign occupied_up = {occupied[ENTRIES-2:0], 1'b1};
  assign occupied_down = {1'b0, occupied[ENTRIES-1:1]};

  always @(*) begin
    occupied_next = occupied;
    if (push_valid && !pop)
      occupied_next = occupied_up;
    if (pop && !push_valid)
      occupied_next = occupied_down;
  end

  always @(posedge clk) begin
    if (rst) begin
      occupied <= {ENTRIES{1'b0}};
      queue_full <= 1'b0;
    end else begin
      occupied <= occupied_next;
      queue_full <= occupied_next[FULL_LEVEL-1];
    end
  end

  // Entries shift toward the head on a pop
  wire [WIDTH*(ENTRIES+1)-1:0] entries;

  assign entries[WIDTH*ENTRIES +: WIDTH] = push_entry;

  genvar i;
  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : gen_entry
      reg  [WIDTH-1:0] entry;
      wire             fill_empty;
      wire             fill_last;

      assign fill_empty = push_valid && !pop && occupied_up[i] && !occupied[i];
      assign fill_last = push_valid && pop && occupied[i] && !occupied_down[i];

      always @(posedge clk) begin
        if (fill_empty || fill_last)
          entry <= push_entry;
        else if (pop)
          entry <= entries[WIDTH*(i+1) +: WIDTH];
      end

      assign entries[WIDTH*i +: WIDTH] = entry;
    end
  endgenerate

  // Head entry
  assign head_valid = occupied[0];
  assign head_tag = entries[0];
  assign head_hit = entries[1];
  assign head_end = entries[2];
  assign head_pos = entries[16:3];
  assign head_even_half = entries[24:17];

endmodule
