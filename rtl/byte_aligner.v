// Byte aligner of one comparator lane.
// The even and odd row registers form a 64-byte ring {odd, even} in which byte c sits
// at c mod 64, whichever of the two rows comes first. Rotating the ring down by c mod 64
// bytes therefore aligns the candidate without a swap. Six 2:1 byte stages, narrowed to
// the bytes still needed, feed one output register.
module byte_aligner (
  input              clk,
  input              rst,
  input              scan_en,
  input              in_valid,
  input              in_tag,
  input              in_hit,
  input              in_end,
  input      [13:0]  in_pos,
  input      [255:0] row_even,
  input      [255:0] row_odd,
  output reg         out_valid,
  output reg         out_tag,
  output reg         out_hit,
  output reg         out_end,
  output reg [13:0]  out_pos,
  output reg [255:0] out_bytes
);

  // Shift stages (bytes kept: 63, 47, 39, 35, 33, 32)
  wire [511:0] block;
  wire [503:0] shift_32;
  wire [375:0] shift_16;
  wire [311:0] shift_8;
  wire [279:0] shift_4;
  wire [263:0] shift_2;
  wire [255:0] shift_1;

  assign block = {row_odd, row_even};

  assign shift_32 = in_pos[5] ? {block[247:0], block[511:256]} : block[503:0];
  assign shift_16 = in_pos[4] ? shift_32[503:128] : shift_32[375:0];
  assign shift_8 = in_pos[3] ? shift_16[375:64] : shift_16[311:0];
  assign shift_4 = in_pos[2] ? shift_8[311:32] : shift_8[279:0];
  assign shift_2 = in_pos[1] ? shift_4[279:16] : shift_4[263:0];
  assign shift_1 = in_pos[0] ? shift_2[263:8] : shift_2[255:0];

  // Aligned bytes
  wire data_clk;

  clock_gate u_gate_data (
    .clk(clk),
    .enable(in_valid && in_hit),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always @(posedge data_clk)
    out_bytes <= shift_1;

  always @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always @(posedge clk) begin
    out_tag <= in_tag;
    out_hit <= in_hit;
    out_end <= in_end;
    out_pos <= in_pos;
  end

endmodule
