// The insert unit registers stream beats, applies configuration packets between blocks and gathers
// data beats into 32-byte window rows. Each written row is shifted byte by byte into a 32-byte
// lookahead register, where a tap hashes every position, updates its head slot and pairs up its
// chain entry. A start record leaves from the bottom of that register once every row and chain
// entry that its walk can reach is written.
module insert (
  input              clk,
  input              rst,
  input              scan_en,
  input      [127:0] s_axis_tdata,
  input      [15:0]  s_axis_tkeep,
  input              s_axis_tuser,
  input              s_axis_tlast,
  input              s_axis_tvalid,
  output reg         s_axis_tready,
  output reg [6:0]   cfg_depth,
  output reg [2:0]   cfg_min_match,
  output reg [5:0]   cfg_stop_len,
  output reg [3:0]   cfg_window_log2,
  output             cfg_load,
  output             cfg_reserved,
  output     [1:0]   head_ce,
  output     [1:0]   head_we,
  output     [15:0]  head_addr,
  output     [255:0] head_wdata,
  input      [255:0] head_rdata,
  output reg         chain_wr_valid,
  output reg [1:0]   chain_wr_bank,
  output reg [10:0]  chain_wr_word,
  output reg [37:0]  chain_wr_data,
  output reg         win_wr_valid,
  output     [8:0]   win_wr_row,
  output     [255:0] win_wr_data,
  output             start_valid,
  input              start_ready,
  output reg [13:0]  start_pos,
  output     [13:0]  start_cand,
  output             start_cand_valid,
  output     [4:0]   start_check,
  output reg [5:0]   start_limit,
  output             start_last,
  output     [255:0] start_lookahead,
  input              walkers_idle,
  input              backend_idle
);

  // The hash tap sits this many bytes above the bottom of the lookahead register. Seven keeps
  // at most eight positions between tap and start, which sizes the record queue.
  localparam TAP = 7;

  // Stream intake with one spare entry
  reg         intake_valid;
  reg [127:0] intake_data;
  reg [15:0]  intake_keep;
  reg         intake_user;
  reg         intake_last;
  reg         skid_valid;
  reg [127:0] skid_data;
  reg [15:0]  skid_keep;
  reg         skid_user;
  reg         skid_last;
  reg         sweeping;
  wire        intake_pop;

  wire accept = s_axis_tvalid & s_axis_tready;
  wire intake_refill = intake_pop | ~intake_valid;
  wire skid_valid_next = skid_valid ? ~intake_pop : accept & ~intake_refill;

  always @(posedge clk) begin
    if (rst) begin
      intake_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (intake_refill)
        intake_valid <= skid_valid | accept;
      skid_valid <= skid_valid_next;
      s_axis_tready <= ~skid_valid_next & ~sweeping;
    end
  end

  // The data registers take the pins whenever they are free, valid or not, so that the late
  // tvalid drives only the two valid flags and not the clock gates.
  wire intake_clk;
  wire skid_clk;

  clock_gate u_gate_intake (
    .clk(clk),
    .enable(intake_refill),
    .scan_en(scan_en),
    .gated_clk(intake_clk)
  );

  always @(posedge intake_clk) begin
    if (skid_valid) begin
      intake_data <= skid_data;
      intake_keep <= skid_keep;
      intake_user <= skid_user;
      intake_last <= skid_last;
    end else begin
      intake_data <= s_axis_tdata;
      intake_keep <= s_axis_tkeep;
      intake_user <= s_axis_tuser;
      intake_last <= s_axis_tlast;
    end
  end

  clock_gate u_gate_skid (
    .clk(clk),
    .enable(~skid_valid),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_keep <= s_axis_tkeep;
    skid_user <= s_axis_tuser;
    skid_last <= s_axis_tlast;
  end

  // Bytes in the beat at intake
  reg [4:0] last_bytes;
  reg [4:0] lane;

  always @* begin
    last_bytes = 5'd0;
    for (lane = 5'd0; lane < 5'd16; lane = lane + 5'd1)
      if (intake_keep[lane[3:0]])
        last_bytes = lane + 5'd1;
  end

  wire [4:0] beat_bytes = intake_last ? last_bytes : 5'd16;
  wire intake_config = intake_valid & intake_user;
  wire intake_beat = intake_valid & ~intake_user;
  wire intake_bytes = intake_keep[0];

  // Block state
  reg        in_block;
  reg        block_active;
  reg        block_ended;
  reg [10:0] beat_count;
  reg [1:0]  settle;
  reg        row_half;
  reg [5:0]  row_left;
  wire       block_done;

  reg        quiet;

  wire discard = in_block & beat_count[10];
  wire row_empty = (row_left == 6'd0) & ~row_half;
  wire turnover_ok = quiet & ~sweeping;

  wire config_take = intake_config & (in_block | quiet);
  wire beat_load = intake_beat & intake_bytes & ~discard & (in_block | turnover_ok) & (row_half | row_empty);
  wire beat_drop = intake_beat & (~intake_bytes | discard);
  wire beat_take = beat_load | beat_drop;
  wire block_open = beat_load & ~in_block;
  wire block_close = beat_take & intake_last & (in_block | beat_load);
  assign intake_pop = config_take | beat_take;

  always @(posedge clk) begin
    if (rst) begin
      in_block <= 1'b0;
      block_active <= 1'b0;
      block_ended <= 1'b0;
      beat_count <= 11'd0;
      settle <= 2'd3;
    end else begin
      if (block_close)
        in_block <= 1'b0;
      else if (block_open)
        in_block <= 1'b1;

      if (block_open)
        block_active <= 1'b1;
      else if (block_done)
        block_active <= 1'b0;

      if (block_close)
        block_ended <= 1'b1;
      else if (block_done)
        block_ended <= 1'b0;

      if (block_open)
        beat_count <= 11'd1;
      else if (beat_take & in_block & ~beat_count[10])
        beat_count <= beat_count + 11'd1;

      // The idle flags may show the block's last walk up to three cycles after its start,
      // and we wait that long before sampling them
      if (block_done)
        settle <= 2'd3;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;
    end
  end

  // Earlier blocks drained
  always @(posedge clk) begin
    if (rst)
      quiet <= 1'b0;
    else
      quiet <= ~block_active & ~block_open & (settle == 2'd0) & walkers_idle & backend_idle;
  end

  // Configuration
  assign cfg_load = intake_config & quiet;
  assign cfg_reserved = intake_data[32];

  wire [6:0] field_depth = intake_data[6:0];
  wire [2:0] field_min_match = intake_data[10:8];
  wire [5:0] field_stop_len = intake_data[21:16];
  wire [3:0] field_window_log2 = intake_data[27:24];

  // The stop length is raised to the minimum match, because a walk that stops on a
  // result that the output then skips would lose the longer matches behind it.
  wire [2:0] min_match_clamped = (field_min_match < 3'd4) ? 3'd4 : (field_min_match > 3'd6) ? 3'd6 : field_min_match;
  wire [5:0] stop_floor = (min_match_clamped == 3'd6) ? 6'd6 : 6'd5;

  always @(posedge clk) begin
    if (rst) begin
      cfg_depth <= 7'd32;
      cfg_min_match <= 3'd4;
      cfg_stop_len <= 6'd32;
      cfg_window_log2 <= 4'd14;
    end else if (cfg_load) begin
      if (field_depth == 7'd0)
        cfg_depth <= 7'd1;
      else if (field_depth > 7'd64)
        cfg_depth <= 7'd64;
      else
        cfg_depth <= field_depth;

      cfg_min_match <= min_match_clamped;

      if (field_stop_len < stop_floor)
        cfg_stop_len <= stop_floor;
      else if (field_stop_len > 6'd33)
        cfg_stop_len <= 6'd33;
      else
        cfg_stop_len <= field_stop_len;

      if (field_window_log2 < 4'd8)
        cfg_window_log2 <= 4'd8;
      else if (field_window_log2 > 4'd14)
        cfg_window_log2 <= 4'd14;
      else
        cfg_window_log2 <= field_window_log2;
    end
  end

  // Window row assembly
  reg [255:0] row_data;
  reg [8:0]   row_number;
  wire        look_shift;

  wire row_complete = (beat_load & (row_half | intake_last)) | (beat_drop & in_block & intake_last & row_half);
  wire [5:0] row_fill = (row_half ? 6'd16 : 6'd0) + (beat_load ? {1'b0, beat_bytes} : 6'd0);
  wire source_row = row_left != 6'd0;
  wire source_pad = block_ended & ~source_row;

  always @(posedge clk) begin
    if (rst) begin
      row_half <= 1'b0;
      row_left <= 6'd0;
      win_wr_valid <= 1'b0;
    end else begin
      win_wr_valid <= row_complete;
      if (row_complete) begin
        row_half <= 1'b0;
        row_left <= row_fill;
      end else if (beat_load) begin
        row_half <= 1'b1;
      end else if (look_shift & source_row) begin
        row_left <= row_left - 6'd1;
      end
    end
  end

  // Row halves and number
  // A beat loads only into an empty row, so it never meets a shift. The shift still
  // carries ~beat_load, so that every state, reachable or not, keeps its old next state.
  wire row_shift = look_shift & source_row & ~beat_load;
  wire row_high_clk;
  wire row_low_clk;
  wire row_number_clk;

  clock_gate u_gate_row_high (
    .clk(clk),
    .enable((beat_load & row_half) | row_shift),
    .scan_en(scan_en),
    .gated_clk(row_high_clk)
  );

  clock_gate u_gate_row_low (
    .clk(clk),
    .enable((beat_load & ~row_half) | row_shift),
    .scan_en(scan_en),
    .gated_clk(row_low_clk)
  );

  clock_gate u_gate_row_number (
    .clk(clk),
    .enable(beat_load & ~row_half),
    .scan_en(scan_en),
    .gated_clk(row_number_clk)
  );

  always @(posedge row_high_clk)
    row_data[255:128] <= beat_load ? intake_data : {8'h00, row_data[255:136]};

  always @(posedge row_low_clk)
    row_data[127:0] <= beat_load ? intake_data : row_data[135:8];

  always @(posedge row_number_clk)
    row_number <= in_block ? beat_count[9:1] : 9'd0;

  assign win_wr_row = row_number;
  assign win_wr_data = row_data;

  // Lookahead register, bottom byte is the next position to start
  reg [255:0] look_data;
  reg [31:0]  look_real;
  reg [5:0]   look_fill;
  reg [13:0]  tap_pos;
  reg         tap_taken;
  reg         hash1_valid;
  reg         hash2_valid;
  reg [11:0]  hash2_bucket;
  reg         read_valid;
  reg [11:0]  read_bucket;
  reg [3:0]   record_count;
  reg [14:0]  chain_written;
  reg         chain_all;
  wire        head_issue;

  wire look_full = look_fill[5];
  wire tap_live = look_fill >= 6'd25;
  wire tap_hashed = tap_live & look_real[TAP + 3];
  wire tap_need = tap_hashed & ~tap_taken;
  wire hash2_ready = ~hash2_valid | head_issue;
  wire hash1_ready = ~hash1_valid | hash2_ready;
  wire tap_capture = tap_need & hash1_ready;
  wire tap_ok = ~tap_need | hash1_ready;
  wire shift_ok = block_active & (source_row | source_pad) & tap_ok;

  // Start p once the chain entries below p are written. The compare is registered one
  // position ahead, which stays true through a start because both counts only rise. The
  // block's last start also waits for the closing flush, which makes sure that the sweep
  // has begun before the block is released.
  reg  chain_ahead;
  wire chain_ok = chain_all | (look_real[1] & chain_ahead);
  wire record_ok = ~look_real[3] | (record_count != 4'd0);
  assign start_valid = look_full & look_real[0] & shift_ok & chain_ok & record_ok;
  wire start_fire = start_valid & start_ready;
  assign look_shift = shift_ok & (~look_full | start_fire);
  assign block_done = start_fire & ~look_real[1];

  always @(posedge clk) begin
    if (rst) begin
      look_real <= 32'd0;
      look_fill <= 6'd0;
      tap_pos <= 14'd0;
      tap_taken <= 1'b0;
      start_pos <= 14'd0;
      start_limit <= 6'd0;
    end else if (block_done) begin
      look_real <= 32'd0;
      look_fill <= 6'd0;
      tap_pos <= 14'd0;
      tap_taken <= 1'b0;
      start_pos <= 14'd0;
      start_limit <= 6'd0;
    end else begin
      if (look_shift) begin
        look_real <= {source_row, look_real[31:1]};
        tap_taken <= 1'b0;
      end else if (tap_capture) begin
        tap_taken <= 1'b1;
      end

      if (look_shift & ~look_full)
        look_fill <= look_fill + 6'd1;

      if (look_shift & tap_live)
        tap_pos <= tap_pos + 14'd1;

      if (start_fire)
        start_pos <= start_pos + 14'd1;

      if (look_shift & source_row & ~start_fire)
        start_limit <= start_limit + 6'd1;
      else if (start_fire & ~source_row)
        start_limit <= start_limit - 6'd1;
    end
  end

  wire look_clk;

  clock_gate u_gate_look (
    .clk(clk),
    .enable(look_shift),
    .scan_en(scan_en),
    .gated_clk(look_clk)
  );

  always @(posedge look_clk)
    look_data <= {row_data[7:0], look_data[255:8]};

  assign start_lookahead = look_data;
  assign start_last = ~look_real[1];

  // Hash stage one, the product with 2654435761 in signed digits, reduced to carry-save form
  wire [31:0] tap_word = look_data[TAP * 8 +: 32];
  wire [31:0] term0 = tap_word;
  wire [31:0] term1 = ~(tap_word << 4);
  wire [31:0] term2 = ~(tap_word << 6);
  wire [31:0] term3 = tap_word << 9;
  wire [31:0] term4 = ~(tap_word << 11);
  wire [31:0] term5 = ~(tap_word << 15);
  wire [31:0] term6 = ~(tap_word << 19);
  wire [31:0] term7 = tap_word << 22;
  wire [31:0] term8 = ~(tap_word << 25);
  wire [31:0] term9 = tap_word << 29;
  wire [31:0] term10 = tap_word << 31;

  // Two's complement ones of the six negative digits
  wire [31:0] term11 = 32'd6;

  wire [31:0] sum1a = term0 ^ term1 ^ term2;
  wire [31:0] carry1a = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
  wire [31:0] sum1b = term3 ^ term4 ^ term5;
  wire [31:0] carry1b = ((term3 & term4) | (term3 & term5) | (term4 & term5)) << 1;
  wire [31:0] sum1c = term6 ^ term7 ^ term8;
  wire [31:0] carry1c = ((term6 & term7) | (term6 & term8) | (term7 & term8)) << 1;
  wire [31:0] sum1d = term9 ^ term10 ^ term11;
  wire [31:0] carry1d = ((term9 & term10) | (term9 & term11) | (term10 & term11)) << 1;

  wire [31:0] sum2a = sum1a ^ carry1a ^ sum1b;
  wire [31:0] carry2a = ((sum1a & carry1a) | (sum1a & sum1b) | (carry1a & sum1b)) << 1;
  wire [31:0] sum2b = carry1b ^ sum1c ^ carry1c;
  wire [31:0] carry2b = ((carry1b & sum1c) | (carry1b & carry1c) | (sum1c & carry1c)) << 1;

  wire [31:0] sum3a = sum2a ^ carry2a ^ sum2b;
  wire [31:0] carry3a = ((sum2a & carry2a) | (sum2a & sum2b) | (carry2a & sum2b)) << 1;
  wire [31:0] sum3b = carry2b ^ sum1d ^ carry1d;
  wire [31:0] carry3b = ((carry2b & sum1d) | (carry2b & carry1d) | (sum1d & carry1d)) << 1;

  wire [31:0] sum4 = sum3a ^ carry3a ^ sum3b;
  wire [31:0] carry4 = ((sum3a & carry3a) | (sum3a & sum3b) | (carry3a & sum3b)) << 1;

  wire [31:0] sum5 = sum4 ^ carry4 ^ carry3b;
  wire [31:0] carry5 = ((sum4 & carry4) | (sum4 & carry3b) | (carry4 & carry3b)) << 1;

  reg [31:0] hash1_sum;
  reg [31:0] hash1_carry;
  reg [13:0] hash1_pos;

  always @(posedge clk) begin
    if (rst)
      hash1_valid <= 1'b0;
    else if (hash1_ready)
      hash1_valid <= tap_capture;
  end

  wire hash1_clk;

  clock_gate u_gate_hash1 (
    .clk(clk),
    .enable(tap_capture),
    .scan_en(scan_en),
    .gated_clk(hash1_clk)
  );

  always @(posedge hash1_clk) begin
    hash1_sum <= sum5;
    hash1_carry <= carry5;
    hash1_pos <= tap_pos;
  end

  // Hash stage two, final add
  wire [31:0] hash = hash1_sum + hash1_carry;
  reg  [4:0]  hash2_check;
  reg  [13:0] hash2_pos;

  always @(posedge clk) begin
    if (rst)
      hash2_valid <= 1'b0;
    else if (hash2_ready)
      hash2_valid <= hash1_valid;
  end

  wire hash2_clk;

  clock_gate u_gate_hash2 (
    .clk(clk),
    .enable(hash2_ready & hash1_valid),
    .scan_en(scan_en),
    .gated_clk(hash2_clk)
  );

  always @(posedge hash2_clk) begin
    hash2_bucket <= hash[31:20];
    hash2_check <= hash[19:15];
    hash2_pos <= hash1_pos;
  end

  // Head read. A macro written this cycle takes no read, so two positions in one row are
  // applied in order and the second sees the first one's head.
  reg [4:0]  read_check;
  reg [13:0] read_pos;
  reg [7:0]  sweep_row;

  assign head_issue = hash2_valid & ~sweeping & ~(read_valid & (read_bucket[11] == hash2_bucket[11]));

  always @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= head_issue;
  end

  wire read_clk;

  clock_gate u_gate_read (
    .clk(clk),
    .enable(head_issue),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always @(posedge read_clk) begin
    read_bucket <= hash2_bucket;
    read_check <= hash2_check;
    read_pos <= hash2_pos;
  end

  // Head write, one cycle after the read
  wire [127:0] read_row = read_bucket[11] ? head_rdata[255:128] : head_rdata[127:0];
  wire [15:0] old_slot = read_row[read_bucket[2:0] * 16 +: 16];
  wire old_valid = old_slot[15];
  wire [13:0] old_head = old_slot[13:0];
  wire [18:0] entry = {read_check, old_valid ? old_head : read_pos};

  reg [127:0] merged_row;
  integer     slot;

  always @* begin
    for (slot = 0; slot < 8; slot = slot + 1) begin
      if (sweeping)
        merged_row[slot * 16 +: 16] = 16'd0;
      else if (read_bucket[2:0] == slot[2:0])
        merged_row[slot * 16 +: 16] = {2'b10, read_pos};
      else
        merged_row[slot * 16 +: 16] = read_row[slot * 16 +: 16];
    end
  end

  wire write_high = read_valid & read_bucket[11];
  wire write_low = read_valid & ~read_bucket[11];
  wire read_high = head_issue & hash2_bucket[11];
  wire read_low = head_issue & ~hash2_bucket[11];

  assign head_ce = {sweeping | write_high | read_high, sweeping | write_low | read_low};
  assign head_we = {sweeping | write_high, sweeping | write_low};
  assign head_addr[15:8] = sweeping ? sweep_row : write_high ? read_bucket[10:3] : hash2_bucket[10:3];
  assign head_addr[7:0] = sweeping ? sweep_row : write_low ? read_bucket[10:3] : hash2_bucket[10:3];
  assign head_wdata = {merged_row, merged_row};

  // Start records, in position order
  reg [19:0] record [0:7];
  reg [2:0]  record_write;
  reg [2:0]  record_read;

  wire record_pop = start_fire & look_real[3];

  always @(posedge clk) begin
    if (rst | block_done) begin
      record_write <= 3'd0;
      record_read <= 3'd0;
      record_count <= 4'd0;
    end else begin
      if (read_valid)
        record_write <= record_write + 3'd1;
      if (record_pop)
        record_read <= record_read + 3'd1;
      if (read_valid & ~record_pop)
        record_count <= record_count + 4'd1;
      else if (record_pop & ~read_valid)
        record_count <= record_count - 4'd1;
    end
  end

  genvar index;

  generate
    for (index = 0; index < 8; index = index + 1) begin : gen_record
      wire record_clk;

      clock_gate u_gate_record (
        .clk(clk),
        .enable(read_valid & (record_write == index)),
        .scan_en(scan_en),
        .gated_clk(record_clk)
      );

      always @(posedge record_clk)
        record[index] <= {old_head, old_valid, read_check};
    end
  endgenerate

  wire [19:0] record_head = record[record_read];
  assign start_cand = record_head[19:6];
  assign start_cand_valid = look_real[3] & record_head[5];
  assign start_check = record_head[4:0];

  // Chain pairs. Entry q waits for q + 4, and the block's end flushes whatever halves are left.
  reg [18:0] pending_entry [0:3];
  reg [3:0]  pending_valid;
  reg [10:0] last_word;
  reg        flushing;
  reg [2:0]  flush_step;

  wire insert_idle = ~hash1_valid & ~hash2_valid & ~read_valid;
  wire insert_finish = block_active & ~flushing & ~chain_all & tap_live & ~look_real[TAP + 3] & insert_idle;
  wire pair_write = read_valid & read_pos[2];
  wire flush_write = flushing & ~flush_step[2] & pending_valid[flush_step[1:0]];

  generate
    for (index = 0; index < 4; index = index + 1) begin : gen_pending
      wire pending_clk;

      clock_gate u_gate_pending (
        .clk(clk),
        .enable(read_valid & ~read_pos[2] & (read_pos[1:0] == index)),
        .scan_en(scan_en),
        .gated_clk(pending_clk)
      );

      always @(posedge pending_clk)
        pending_entry[index] <= entry;
    end
  endgenerate

  wire last_word_clk;

  clock_gate u_gate_last_word (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(last_word_clk)
  );

  always @(posedge last_word_clk)
    last_word <= read_pos[13:3];

  always @(posedge clk) begin
    if (rst | block_done) begin
      pending_valid <= 4'd0;
      flushing <= 1'b0;
      flush_step <= 3'd0;
      chain_all <= 1'b0;
    end else begin
      if (read_valid)
        pending_valid[read_pos[1:0]] <= ~read_pos[2];
      else if (flush_write)
        pending_valid[flush_step[1:0]] <= 1'b0;

      if (insert_finish)
        flushing <= 1'b1;
      else if (flushing & flush_step[2])
        flushing <= 1'b0;

      if (flushing)
        flush_step <= flush_step + 3'd1;

      if (flushing & flush_step[2])
        chain_all <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst)
      chain_wr_valid <= 1'b0;
    else
      chain_wr_valid <= pair_write | flush_write;
  end

  wire chain_wr_clk;

  clock_gate u_gate_chain_wr (
    .clk(clk),
    .enable(pair_write | flush_write),
    .scan_en(scan_en),
    .gated_clk(chain_wr_clk)
  );

  always @(posedge chain_wr_clk) begin
    if (pair_write) begin
      chain_wr_bank <= read_pos[1:0];
      chain_wr_word <= read_pos[13:3];
      chain_wr_data <= {entry, pending_entry[read_pos[1:0]]};
    end else begin
      chain_wr_bank <= flush_step[1:0];
      chain_wr_word <= last_word;
      chain_wr_data <= {19'd0, pending_entry[flush_step[1:0]]};
    end
  end

  // Once the word of q and q + 4 is written, every position up to q is written, and the
  // whole group of eight once q is its fourth lower half. This holds for the flush too,
  // because it writes the pending lower halves in rising order and their upper halves
  // have no entry.
  wire [11:0] next_word = {1'b0, chain_wr_word} + 12'd1;

  always @(posedge clk) begin
    if (rst | block_done)
      chain_ahead <= 1'b0;
    else
      chain_ahead <= {1'b0, start_pos} < chain_written;
  end

  always @(posedge clk) begin
    if (rst | block_done)
      chain_written <= 15'd0;
    else if (chain_wr_valid & (chain_wr_bank == 2'd3))
      chain_written <= {next_word, 3'b000};
    else if (chain_wr_valid)
      chain_written <= {1'b0, chain_wr_word, 1'b0, chain_wr_bank} + 15'd1;
  end

  // Head sweep after reset and after each block's last insert
  always @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_row <= 8'd0;
    end else if (insert_finish) begin
      sweeping <= 1'b1;
      sweep_row <= 8'd0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255)
        sweeping <= 1'b0;
    end
  end

endmodule
