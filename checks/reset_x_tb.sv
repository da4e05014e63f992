// Reset from an unknown start, in four states, for the RTL or a netlist
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 1.0;
  localparam int  RESET_CYCLES = 6;
  localparam int  IDLE_CYCLES = 400;
  localparam int  BLOCK_LIMIT = 3000;

  // The block repeats an 8-byte period, so every hashed position from 8 on
  // has exactly one entry: the match of length min(32, n - p) at distance 8.
  localparam int  BLOCK_BYTES = 40;
  localparam int  BLOCK_PERIOD = 8;

  reg          clk = 0;
  reg          rst_n = 0;
  reg          scan_clk = 0;
  reg          test_mode = 0;
  reg          scan_en = 0;
  reg  [7:0]   scan_in = 0;
  wire [7:0]   scan_out;
  reg  [127:0] s_axis_tdata = 0;
  reg  [15:0]  s_axis_tkeep = 0;
  reg          s_axis_tuser = 0;
  reg          s_axis_tlast = 0;
  reg          s_axis_tvalid = 0;
  wire         s_axis_tready;
  wire [127:0] m_data;
  wire         m_valid;
  reg          m_ready = 1;

  fife_mf dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_data(m_data),
    .m_valid(m_valid),
    .m_ready(m_ready)
  );

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int cycle = 0;
  int release_cycle = -1;

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("reset check: cycle %0d: %s", cycle, text);
  endtask

  // Outputs at every cycle
  // Samples are taken just before the rising edge, and inputs change a
  // quarter period after it.
  bit in_reset = 1;
  bit block_sent = 0;
  int unknown_data_cycles = 0;

  always begin
    @(posedge clk);
    cycle++;
    #(PERIOD * 0.9);
    if (in_reset) begin
      // The synchroniser closes both ports from the second edge on
      if (cycle >= 2 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b during reset", s_axis_tready));
      if (cycle >= 2 && m_valid !== 1'b0)
        fail($sformatf("m_valid is %b during reset", m_valid));
    end else begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown after reset");
      if ($isunknown(m_valid)) fail("m_valid is unknown after reset");
      if (m_valid === 1'b1 && $isunknown(m_data)) fail($sformatf("m_data is %h while m_valid is 1", m_data));
      if (m_valid === 1'b1 && !block_sent) fail("m_valid rose before any stream beat was sent");
      if (m_valid === 1'b0 && $isunknown(m_data)) unknown_data_cycles++;
    end
  end

  // Expected beats of the block
  function automatic byte block_byte(int position);
    return 8'h61 + position % BLOCK_PERIOD;
  endfunction

  function automatic bit [127:0] expected_beat(int position);
    bit [127:0] beat = '0;
    int length = BLOCK_BYTES - position < 32 ? BLOCK_BYTES - position : 32;
    beat[13:0] = position;
    beat[17] = 1;
    beat[18] = position == BLOCK_BYTES - 1;
    if (position >= BLOCK_PERIOD && position + 4 <= BLOCK_BYTES) begin
      beat[16:14] = 1;
      beat[24:19] = length;
      beat[38:25] = BLOCK_PERIOD;
    end
    return beat;
  endfunction

  // Output collector
  int beats_seen = 0;
  bit block_done = 0;

  always begin
    @(posedge clk);
    #(PERIOD * 0.9);
    if (m_valid === 1'b1 && m_ready && !$isunknown(m_data)) begin
      if (beats_seen >= BLOCK_BYTES) begin
        fail($sformatf("unexpected beat %h after the block's last", m_data));
      end else if (m_data !== expected_beat(beats_seen)) begin
        fail($sformatf("beat %0d is %h, expected %h", beats_seen, m_data, expected_beat(beats_seen)));
      end
      beats_seen++;
      if (beats_seen == BLOCK_BYTES) block_done = 1;
    end
  end

  // Stream beat handshake
  // Called a quarter period after an edge. The beat is taken at the first
  // edge before which tready is seen high.
  task automatic send_beat(bit [127:0] data, bit [15:0] keep, bit last);
    s_axis_tdata = data;
    s_axis_tkeep = keep;
    s_axis_tuser = 0;
    s_axis_tlast = last;
    s_axis_tvalid = 1;
    forever begin
      #(PERIOD * 0.65);
      if (s_axis_tready === 1'b1) break;
      @(posedge clk);
      #(PERIOD * 0.25);
    end
    @(posedge clk);
    #(PERIOD * 0.25);
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tkeep = 0;
    s_axis_tlast = 0;
  endtask

  task automatic send_block();
    int position = 0;
    while (position < BLOCK_BYTES) begin
      bit [127:0] data = '0;
      bit [15:0] keep = '0;
      for (int lane = 0; lane < 16 && position < BLOCK_BYTES; lane++) begin
        data[8 * lane +: 8] = block_byte(position);
        keep[lane] = 1;
        position++;
      end
      send_beat(data, keep, position == BLOCK_BYTES);
    end
  endtask

  // Watchdog
  initial begin
    #(PERIOD * (RESET_CYCLES + IDLE_CYCLES + BLOCK_LIMIT));
    $fatal(1, "reset check: FAIL, time-out after %0d cycles with %0d of %0d beats", cycle, beats_seen, BLOCK_BYTES);
  end

  // Sequence
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD * 0.25);
    rst_n = 1;
    in_reset = 0;
    release_cycle = cycle;

    // The head table sweep holds tready low for its first 256 cycles
    repeat (IDLE_CYCLES) @(posedge clk);
    #(PERIOD * 0.25);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready still low after the idle cycles");

    block_sent = 1;
    send_block();
    wait (block_done);
    repeat (20) @(posedge clk);
    #(PERIOD * 0.95);

    if (errors == 0) begin
      $display("reset check: m_data partly unknown in %0d idle cycles after release", unknown_data_cycles);
      $display("reset check: PASS, outputs known from release at cycle %0d, %0d beats of a %0d-byte block checked, %0d cycles",
               release_cycle, beats_seen, BLOCK_BYTES, cycle);
      $finish;
    end
    $fatal(1, "reset check: FAIL, %0d errors", errors);
  end

endmodule
