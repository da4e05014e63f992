diff --git a/rtl/fife_mf.v b/rtl/fife_mf.v
index e929201..d2c66cb 100644
--- a/rtl/fife_mf.v
+++ b/rtl/fife_mf.v
@@ -123,6 +123,18 @@ module fife_mf #(
     .backend_idle(backend_idle)
   );
 
+  // Far candidate rule
+  // Settings change only while the pipeline is empty, so this one register,
+  // loaded with the others, serves every list.
+  reg cfg_far_rule;
+
+  always @(posedge core_clk) begin
+    if (rst)
+      cfg_far_rule <= 1'b0;
+    else if (cfg_load)
+      cfg_far_rule <= cfg_reserved;
+  end
+
   // The registered tready still shows 1 for the cycle in which the internal
   // reset is asserted, so rst_sync_n closes the port for that cycle.
   assign s_axis_tready = insert_tready & rst_sync_n;
@@ -324,6 +336,7 @@ module fife_mf #(
     .scan_en(scan_en),
     .cfg_stop_len(cfg_stop_len),
     .cfg_min_match(cfg_min_match),
+    .cfg_far_rule(cfg_far_rule),
     .win_wr_valid(win_wr_valid),
     .win_wr_row(win_wr_row),
     .win_wr_data(win_wr_data),
diff --git a/rtl/match_backend.v b/rtl/match_backend.v
index 0699cc2..eca4000 100644
--- a/rtl/match_backend.v
+++ b/rtl/match_backend.v
@@ -10,6 +10,7 @@ module match_backend #(
   input                    scan_en,
   input  [5:0]             cfg_stop_len,
   input  [2:0]             cfg_min_match,
+  input                    cfg_far_rule,
   input                    win_wr_valid,
   input  [8:0]             win_wr_row,
   input  [255:0]           win_wr_data,
@@ -248,6 +249,7 @@ module match_backend #(
     .rst(rst),
     .scan_en(scan_en),
     .cfg_min_match(cfg_min_match),
+    .cfg_far_rule(cfg_far_rule),
     .list_closed(list_closed),
     .list_count(list_count),
     .list_entries(list_entries),
diff --git a/rtl/match_output.v b/rtl/match_output.v
--- a/rtl/match_output.v
+++ b/rtl/match_output.v
@@ -11,6 +11,7 @@
   input                       rst,
   input                       scan_en,
   input  [2:0]                cfg_min_match,
+  input                       cfg_far_rule,
   input  [2*LANES-1:0]        list_closed,
   input  [4*2*LANES-1:0]      list_count,
   input  [160*2*LANES-1:0]    list_entries,
@@ -96,6 +97,14 @@
   assign skip_second = (count > 4'd1) && (second_length < {3'd0, cfg_min_match});
   assign listed = {entries[159:20], first_length, first_distance};
 
+  // Under the far rule a first entry of 4 bytes from more than 4,096 bytes back
+  // is skipped too. No later entry can be 4 bytes long, so the skip stays a prefix.
+  wire first_far;
+  wire skip_first_any;
+
+  assign first_far = cfg_far_rule && (count != 4'd0) && (first_length == 6'd4) && (first_distance > 14'd4096);
+  assign skip_first_any = skip_first || first_far;
+
   // Beats for both skip decisions
   // skip_first is the latest of the stage's decisions, so the beat, its count and its list
   // end are cut for both of its values, and it only selects between the two.
@@ -140,7 +149,7 @@
   assign start_skip = sent + {2'b00, skip_second, !skip_second};
   assign cut_keep = cut_beat(start_keep, count, listed);
   assign cut_skip = cut_beat(start_skip, count, listed);
-  assign cut = skip_first ? cut_skip : cut_keep;
+  assign cut = skip_first_any ? cut_skip : cut_keep;
   assign list_end = cut[83];
   assign beat = {29'd0, cut[79:0], list_end && last, list_end, cut[82:80], pos};
 
diff --git a/tb/fife_mf_tb.sv b/tb/fife_mf_tb.sv
index b3338c3..94749ce 100644
--- a/tb/fife_mf_tb.sv
+++ b/tb/fife_mf_tb.sv
@@ -98,6 +98,7 @@ package fife_mf_tb_pkg;
     int unsigned cfg_min_match;
     int unsigned cfg_stop_len;
     int unsigned cfg_window_log2;
+    bit          cfg_far_rule;
 
     byte unsigned block_bytes [BLOCK_MAX];
     int           block_length = 0;
@@ -123,6 +124,7 @@ package fife_mf_tb_pkg;
       cfg_min_match = 4;
       cfg_stop_len = 32;
       cfg_window_log2 = 14;
+      cfg_far_rule = 0;
       block_length = 0;
       block_open = 0;
       expect_q.delete();
@@ -139,6 +141,7 @@ package fife_mf_tb_pkg;
       cfg_stop_len = (stop_len < 5) ? 5 : (stop_len > 33) ? 33 : stop_len;
       if (cfg_stop_len < cfg_min_match) cfg_stop_len = cfg_min_match;
       cfg_window_log2 = (window_log2 < 8) ? 8 : (window_log2 > 14) ? 14 : window_log2;
+      cfg_far_rule = data[32];
     endfunction
 
     function logic [127:0] pack_beat(int position, int count, bit list_end, bit block_end,
@@ -197,9 +200,11 @@ package fife_mf_tb_pkg;
         end
       end
 
-      // Minimum match and packing
+      // Minimum match, far rule and packing
       first = 0;
-      while (first < listed && lengths[first] < cfg_min_match) first++;
+      while (first < listed && (lengths[first] < cfg_min_match ||
+                                (cfg_far_rule && lengths[first] == 4 && distances[first] > 4096)))
+        first++;
       kept = listed - first;
       if (kept <= 4) begin
         expect_q.push_back(pack_beat(position, kept, 1, block_end, lengths, distances, first));
@@ -283,13 +288,16 @@ package fife_mf_tb_pkg;
       model_beat(data, keep, user, last);
     endfunction
 
-    function void push_config(int depth, int min_match, int stop_len, int window_log2);
+    function void push_config(int depth, int min_match, int stop_len, int window_log2,
+                              bit far_rule = 0);
       logic [127:0] word = config_word(depth, min_match, stop_len, window_log2);
       logic [15:0] keep;
       bit last;
 
-      // Ignored fields carry noise. The far rule bit stays 0, so the same runs hold for both steppings.
+      // Ignored fields carry noise. Only the far run sets the far rule bit, so the other runs
+      // are those of the base.
       word[127:33] = 95'(random_word());
+      word[32] = far_rule;
       word[7] = rnd() & 1;
       word[15:11] = 5'(rnd());
       word[23:22] = 2'(rnd());
@@ -519,6 +527,34 @@ package fife_mf_tb_pkg;
       gen[nearest + 5] = ~gen[position + 5];
     endfunction
 
+    // Random bytes with copies of exactly 4 bytes from just inside and beyond 4,096 bytes back
+    function void gen_far_singles(int length);
+      int positions [8] = '{5000, 6000, 7000, 8000, 9000, 10000, 13000, 16100};
+      int distances [8] = '{4095, 4096, 4097, 6144, 8191, 8192, 12288, 16000};
+      gen_random(length, 256);
+      foreach (positions[index]) begin
+        int position = positions[index];
+        int source = position - distances[index];
+        if (position + 5 > length) continue;
+        for (int offset = 0; offset < 4; offset++) gen[position + offset] = gen[source + offset];
+        gen[position - 1] = ~gen[source - 1];
+        gen[position + 4] = ~gen[source + 4];
+      end
+    endfunction
+
+    // Random bytes with one position whose list holds six far entries of 4 to 9 bytes,
+    // the shortest nearest, so that it fills two beats. The block must be at least 10 KB.
+    function void gen_far_ladder(int length);
+      int position = length - 200;
+      gen_random(length, 256);
+      for (int step = 0; step < 6; step++) begin
+        int source = position - 4500 - 1000 * step;
+        for (int offset = 0; offset < 4 + step; offset++) gen[source + offset] = gen[position + offset];
+        gen[source - 1] = ~gen[position - 1];
+        gen[source + 4 + step] = ~gen[position + 4 + step];
+      end
+    endfunction
+
     function void push_random_block(int max_length);
       int length = chance(20) ? rnd_range(1, 40) : rnd_range(41, max_length);
       int kind = rnd_range(0, 3);
@@ -1308,11 +1344,19 @@ module fife_mf_tb;
   task automatic run_golden_case(string name);
     string in_file = {"tests/cases/", name, ".in.hex"};
     string out_file = {"tests/cases/", name, ".out.hex"};
+    string stepping_file = {"tests/cases/", name, ".stepping_b.hex"};
     int handle;
     int beats = 0;
     int expected = 0;
     int offset;
 
+    // A case that sets the far rule has its own expectation for stepping B
+    handle = $fopen(stepping_file, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+      out_file = stepping_file;
+    end
+
     handle = $fopen(in_file, "r");
     if (handle == 0) begin
       fail({"cannot open ", in_file});
@@ -1369,6 +1413,54 @@ module fife_mf_tb;
     end
   endtask
 
+  task automatic run_far();
+    longint base;
+    cycle_limit = 1500000;
+    bench.in_gap_percent = 10;
+    bench.in_gap_max = 3;
+    out_stall_percent = 20;
+    out_burst_max = 6;
+
+    // Rule on, with a packet inside the block that would clear it
+    bench.push_config(32, 4, 32, 14, 1);
+    bench.gen_far_singles(BLOCK_MAX);
+    bench.push_block(bench.gen_length, 0, 5);
+    bench.gen_far_ladder(BLOCK_MAX);
+    bench.push_block(bench.gen_length);
+
+    // Rule off, then on at a minimum match of 5
+    bench.push_config(32, 4, 32, 14, 0);
+    bench.push_block(bench.gen_length);
+    bench.push_config(16, 5, 20, 14, 1);
+    bench.gen_far_singles(12000);
+    bench.push_block(bench.gen_length);
+    wait_drained();
+
+    // The rule turns on while the earlier lists are held back
+    out_stall_percent = 0;
+    base = out_beats;
+    bench.push_config(32, 4, 32, 14, 0);
+    bench.gen_far_ladder(12000);
+    bench.push_block(bench.gen_length);
+    bench.push_config(32, 4, 32, 14, 1);
+    bench.push_block(bench.gen_length);
+    while (out_beats < base + 6000) @(posedge clk);
+    out_hold_low = 1;
+    wait_cycles(3000);
+    out_hold_low = 0;
+    wait_drained();
+
+    // Reset clears the rule
+    bench.push_config(32, 4, 32, 14, 1);
+    bench.gen_far_singles(BLOCK_MAX);
+    bench.push_block(bench.gen_length);
+    wait_drained();
+    reset_fall(0.4);
+    wait_cycles(8);
+    reset_rise(0.6);
+    bench.push_block(bench.gen_length);
+  endtask
+
   task automatic run_random();
     for (int block = 0; block < 24; block++) begin
       bench.in_gap_percent = bench.rnd_range(0, 40);
@@ -1421,6 +1513,7 @@ module fife_mf_tb;
       "edges":    run_edges();
       "golden":   run_golden();
       "random":   run_random();
+      "far":      run_far();
       default:    fail({"unknown test ", test_name});
     endcase
     finish_pass();
