// Chain bank arbiter, one per chain bank.
// We register the walker and the half of each granted read beside the bank, so
// the next cycle's half select and the decode of the prior's bank happen here
// and the read goes straight on to its target bank. The target grants by walker
// order, turned into an order of source banks from registers early in the
// cycle, so a forwarded request only passes the grant gates and the address
// mux. An insert write always takes the bank.
module chain_arbiter #(
  parameter LANES = 4,
  parameter PAIRS = LANES * (LANES - 1) / 2
) (
  input                  clk,
  input                  rst,

  input  [LANES-1:0]     request,
  input  [11*LANES-1:0]  request_word,
  input  [LANES-1:0]     request_half,
  input  [LANES-1:0]     follow_ok,
  input  [3:0]           source_forward,
  input  [4*19-1:0]      source_entry,
  input  [4*LANES-1:0]   source_served,
  output [LANES-1:0]     grant,

  input                  write_valid,
  input  [10:0]          write_word,
  input  [37:0]          write_data,

  input  [PAIRS-1:0]     grant_order,
  output reg [PAIRS-1:0] rotate_order,

  output reg [LANES-1:0] served,
  output [18:0]          entry,
  output [3:0]           forward,

  output                 ce,
  output                 we,
  output [10:0]          addr,
  output [37:0]          wdata,
  input  [37:0]          rdata
);

  // Pair (i, j) with i < j sits at bit pair_index(i, j). A set bit means
  // that i goes before j.
  function integer pair_index;
    input integer first;
    input integer second;
    begin
      pair_index = first * (2 * LANES - first - 1) / 2 + second - first - 1;
    end
  endfunction

  genvar i;
  genvar j;

  // Kept as a named net, so that the respin can move the priority to the age matrix in metal
  (* keep *) wire [PAIRS-1:0] grant_priority = grant_order;

  // Walker order, by rows and by columns
  wire [LANES*LANES-1:0] walker_before;
  wire [LANES*LANES-1:0] walker_after;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : gen_walker_row
      for (j = 0; j < LANES; j = j + 1) begin : gen_walker_column
        if (i < j) begin : gen_upper
          assign walker_before[i*LANES+j] = grant_priority[pair_index(i, j)];
        end else if (i > j) begin : gen_lower
          assign walker_before[i*LANES+j] = ~grant_priority[pair_index(j, i)];
        end else begin : gen_diagonal
          assign walker_before[i*LANES+j] = 1'b0;
        end
        assign walker_after[j*LANES+i] = walker_before[i*LANES+j];
      end
    end
  endgenerate

  // Order of the source banks
  // Each bank served at most one walker last cycle. A bank is never ranked
  // against itself, which keeps its own term out of the late grant gates.
  wire [4*LANES-1:0] walker_over_source;
  wire [4*LANES-1:0] source_over_walker;
  wire [LANES*4-1:0] walker_under_source;
  wire [4*4-1:0]     source_under_source;

  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_source_row
      for (j = 0; j < LANES; j = j + 1) begin : gen_walker_pair
        assign walker_over_source[i*LANES+j] = |(source_served[i*LANES +: LANES] & walker_before[j*LANES +: LANES]);
        assign source_over_walker[i*LANES+j] = |(source_served[i*LANES +: LANES] & walker_after[j*LANES +: LANES]);
        assign walker_under_source[j*4+i] = source_over_walker[i*LANES+j];
      end
      for (j = 0; j < 4; j = j + 1) begin : gen_source_pair
        if (i == j) begin : gen_same
          assign source_under_source[j*4+i] = 1'b0;
        end else begin : gen_other
          assign source_under_source[j*4+i] = |(source_served[i*LANES +: LANES] & walker_over_source[j*LANES +: LANES]);
        end
      end
    end
  endgenerate

  // Grants
  wire [3:0]       source_grant;
  wire [LANES-1:0] walker_grant;

  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_source_grant
      wire open_early = ~write_valid & ~|(request & walker_over_source[i*LANES +: LANES]);
      wire blocked_late = |(source_forward & source_under_source[i*4 +: 4]);
      assign source_grant[i] = source_forward[i] & open_early & ~blocked_late;
    end
    for (i = 0; i < LANES; i = i + 1) begin : gen_walker_grant
      wire open_early = request[i] & ~write_valid & ~|(request & walker_after[i*LANES +: LANES]);
      wire blocked_late = |(source_forward & walker_under_source[i*4 +: 4]);
      assign walker_grant[i] = open_early & ~blocked_late;
    end
  endgenerate

  // Address select
  reg [10:0]      read_word;
  reg             read_half;
  reg [LANES-1:0] owner;
  integer         index;

  always @* begin
    read_word = write_word & {11{write_valid}};
    read_half = 1'b0;
    owner = walker_grant;
    for (index = 0; index < 4; index = index + 1) begin
      read_word = read_word | (source_entry[index*19+3 +: 11] & {11{source_grant[index]}});
      read_half = read_half | (source_entry[index*19+2] & source_grant[index]);
      owner = owner | (source_served[index*LANES +: LANES] & {LANES{source_grant[index]}});
    end
    for (index = 0; index < LANES; index = index + 1) begin
      read_word = read_word | (request_word[index*11 +: 11] & {11{walker_grant[index]}});
      read_half = read_half | (request_half[index] & walker_grant[index]);
    end
  end

  assign grant = owner;
  assign ce = write_valid | |source_forward | |request;
  assign we = write_valid;
  assign addr = read_word;
  assign wdata = write_data;

  // Least recently granted order
  reg [PAIRS-1:0] rotate_next;
  integer first;
  integer second;

  always @* begin
    rotate_next = rotate_order;
    for (first = 0; first < LANES; first = first + 1) begin
      for (second = first + 1; second < LANES; second = second + 1) begin
        if (owner[first])
          rotate_next[pair_index(first, second)] = 1'b0;
        if (owner[second])
          rotate_next[pair_index(first, second)] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      rotate_order <= {PAIRS{1'b1}};
    else
      rotate_order <= rotate_next;
  end

  // Read owner and half
  reg served_half;

  always @(posedge clk) begin
    if (rst)
      served <= {LANES{1'b0}};
    else
      served <= owner;
  end

  always @(posedge clk)
    served_half <= read_half;

  // Entry of the last read and the bank of its prior
  // The bank of each half's prior is decoded before the half select, which
  // saves a gate on the chain loop.
  wire       source_ok = |(served & follow_ok);
  wire       high_ok = source_ok & served_half;
  wire       low_ok = source_ok & ~served_half;
  wire [3:0] high_bank = 4'd1 << rdata[20:19];
  wire [3:0] low_bank = 4'd1 << rdata[1:0];

  assign entry = served_half ? rdata[37:19] : rdata[18:0];
  assign forward = ({4{high_ok}} & high_bank) | ({4{low_ok}} & low_bank);

endmodule
