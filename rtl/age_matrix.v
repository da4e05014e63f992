// Start order of the walks in progress, one bit per pair of walkers.
// A walker that starts a walk goes behind every other. Walkers that start in
// the same cycle took their records in turn order, so the one furthest
// behind the current turn started first.
module age_matrix #(
  parameter LANES = 4,
  parameter PAIRS = LANES * (LANES - 1) / 2
) (
  input                      clk,
  input                      rst,
  input  [LANES-1:0]         start,
  input  [LANES-1:0]         turn,
  output reg [PAIRS-1:0]     order,
  output [LANES*LANES-1:0]   age
);

  function integer pair_index;
    input integer first;
    input integer second;
    begin
      pair_index = first * (2 * LANES - first - 1) / 2 + second - first - 1;
    end
  endfunction

  genvar i;
  genvar j;

  generate
    for (i = 0; i < LANES; i = i + 1) begin : gen_row
      for (j = 0; j < LANES; j = j + 1) begin : gen_column
        if (i < j) begin : gen_upper
          // Same-cycle starts: i is older unless the turn lies in (i, j]
          wire turn_between = |turn[j:i+1];
          wire both_start = start[i] & start[j];

          always @(posedge clk) begin
            if (rst)
              order[pair_index(i, j)] <= 1'b1;
            else if (both_start)
              order[pair_index(i, j)] <= ~turn_between;
            else if (start[i])
              order[pair_index(i, j)] <= 1'b0;
            else if (start[j])
              order[pair_index(i, j)] <= 1'b1;
          end

          assign age[i*LANES+j] = order[pair_index(i, j)];
        end else if (i > j) begin : gen_lower
          assign age[i*LANES+j] = ~order[pair_index(j, i)];
        end else begin : gen_diagonal
          assign age[i*LANES+j] = 1'b0;
        end
      end
    end
  endgenerate

endmodule
