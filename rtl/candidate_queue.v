// Candidate queue in front of one comparator lane.
// The oldest token waits in a head register that feeds the window crossbar, and the
// tokens behind it wait in a ring of entries that are written once and never moved.
// A pop reloads the head from the ring, or straight from the walker when the ring is
// empty. Each entry also keeps the half-row index of the candidate's even row, so the
// crossbar needs no adder.
module candidate_queue (
  input             clk,
  input             rst,
  input             scan_en,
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
  localparam RING = 9;
  localparam FULL_LEVEL = 6;
  localparam WIDTH = 25;

  // Entry format
  wire [7:0]       push_even_half;
  wire [WIDTH-1:0] push_entry;

  assign push_even_half = push_pos[13:6] + {7'd0, push_pos[5]};
  assign push_entry = {push_even_half, push_pos, push_end, push_hit, push_tag};

  // Moves of this cycle
  reg  [RING-1:0] read_slot;
  reg  [RING-1:0] write_slot;
  reg  [3:0]      ring_count;
  reg             head_full;
  wire            ring_empty;
  wire            from_ring;
  wire            from_push;
  wire            ring_write;
  wire [3:0]      ring_count_next;

  assign ring_empty = ring_count == 4'd0;
  assign from_ring = pop && !ring_empty;
  assign from_push = push_valid && (!head_full || (pop && ring_empty));
  assign ring_write = push_valid && !from_push;
  assign ring_count_next = ring_count + {3'd0, ring_write} - {3'd0, from_ring};

  // Pointers and occupancy
  // The ring holds tokens only while the head is full, so the queue holds
  // ring_count + 1 tokens whenever the ring is not empty.
  always @(posedge clk) begin
    if (rst) begin
      read_slot <= {{(RING-1){1'b0}}, 1'b1};
      write_slot <= {{(RING-1){1'b0}}, 1'b1};
      ring_count <= 4'd0;
      head_full <= 1'b0;
      queue_full <= 1'b0;
    end else begin
      if (from_ring)
        read_slot <= {read_slot[RING-2:0], read_slot[RING-1]};
      if (ring_write)
        write_slot <= {write_slot[RING-2:0], write_slot[RING-1]};
      ring_count <= ring_count_next;
      head_full <= (head_full && !pop) || from_ring || from_push;
      queue_full <= ring_count_next >= FULL_LEVEL - 1;
    end
  end

  // Ring entries
  wire [WIDTH*RING-1:0] entries;
  reg  [WIDTH-1:0]      ring_head;
  integer               n;

  genvar i;
  generate
    for (i = 0; i < RING; i = i + 1) begin : gen_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry;

      clock_gate u_gate_entry (
        .clk(clk),
        .enable(ring_write && write_slot[i]),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk)
        entry <= push_entry;

      assign entries[WIDTH*i +: WIDTH] = entry;
    end
  endgenerate

  always @(*) begin
    ring_head = {WIDTH{1'b0}};
    for (n = 0; n < RING; n = n + 1)
      ring_head = ring_head | (entries[WIDTH*n +: WIDTH] & {WIDTH{read_slot[n]}});
  end

  // Head entry
  wire            head_clk;
  reg [WIDTH-1:0] head;

  clock_gate u_gate_head (
    .clk(clk),
    .enable(from_ring || from_push),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk)
    head <= from_ring ? ring_head : push_entry;

  assign head_valid = head_full;
  assign head_tag = head[0];
  assign head_hit = head[1];
  assign head_end = head[2];
  assign head_pos = head[16:3];
  assign head_even_half = head[24:17];

endmodule
