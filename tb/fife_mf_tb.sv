// Self-checking top-level testbench of the match finder
`timescale 1ns/1ps

// Stream source, reference model and data generators
package fife_mf_tb_pkg;

  localparam int BLOCK_MAX = 16384;
  localparam int GEN_MAX = BLOCK_MAX + 256;
  localparam int PAIRS = 6;
  localparam int CONTESTS = 2 * PAIRS;
  localparam int CONTEST_FIRST = 14552;
  localparam int CONTEST_SPACING = 152;
  localparam int CONTEST_MISSES = 24;
  localparam int CONTEST_LEAD = 6;
  localparam int CONTEST_LEAD_FIRST = 14265;
  localparam int CONTEST_HITS_MAX = 12;
  localparam bit [31:0] HASH_MULTIPLIER = 32'd2654435761;
  localparam bit [31:0] HASH_INVERSE = 32'h0E8B_2F51;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    bit           user;
    bit           last;
    int           gap;
    bit           mark;
  } beat_t;

  function automatic logic [127:0] config_word(int depth, int min_match, int stop_len, int window_log2);
    logic [127:0] word = '0;
    word[6:0] = 7'(depth);
    word[10:8] = 3'(min_match);
    word[21:16] = 6'(stop_len);
    word[27:24] = 4'(window_log2);
    return word;
  endfunction

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic string beat_text(logic [127:0] beat);
    string text;
    text = $sformatf("pos %0d count %0d list_end %0b block_end %0b", beat[13:0], beat[16:14],
                     beat[17], beat[18]);
    for (int slot = 0; slot < 4; slot++)
      text = {text, $sformatf(" (%0d,%0d)", beat[19 + 20 * slot +: 6], beat[25 + 20 * slot +: 14])};
    if (beat[127:99] != 0) text = {text, $sformatf(" reserved %h", beat[127:99])};
    return text;
  endfunction

  class match_bench;

    // Random numbers
    // Our own generators keep a run identical between simulators and independent of any reseeding
    // of $urandom. Stalls draw from a second sequence, so the stream does not depend on the design's timing.
    bit [31:0] rng_state = 32'h1234_5678;
    bit [31:0] stall_state = 32'h8765_4321;

    function void seed_from(int unsigned seed, string name);
      rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
      for (int index = 0; index < name.len(); index++)
        rng_state = (rng_state << 5) ^ (rng_state >> 27) ^ 32'(name[index]);
      if (rng_state == 0) rng_state = 1;
      stall_state = rng_state ^ 32'h5A5A_0F0F;
      if (stall_state == 0) stall_state = 1;
    endfunction

    function bit [31:0] rnd();
      rng_state = xorshift(rng_state);
      return rng_state;
    endfunction

    function int rnd_range(int low, int high);
      return low + int'(rnd() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rnd() % 100) < percent;
    endfunction

    // Calls are kept one per statement, because argument order differs between simulators.
    function logic [127:0] random_word();
      logic [127:0] word;
      for (int index = 0; index < 4; index++) word[32 * index +: 32] = rnd();
      return word;
    endfunction

    function bit stall_chance(int percent);
      stall_state = xorshift(stall_state);
      return int'(stall_state % 100) < percent;
    endfunction

    function int stall_range(int low, int high);
      stall_state = xorshift(stall_state);
      return low + int'(stall_state % (high - low + 1));
    endfunction

    // -------------------------------------------------------------------
    // Reference model of the match rules

    int unsigned cfg_depth;
    int unsigned cfg_min_match;
    int unsigned cfg_stop_len;
    int unsigned cfg_window_log2;

    byte unsigned block_bytes [BLOCK_MAX];
    int           block_length = 0;
    bit           block_open = 0;
    int           block_count = 0;
    longint       position_total = 0;
    longint       hashed_total = 0;

    bit           head_valid [4096];
    int           head_position [4096];
    int           first_candidate [BLOCK_MAX];
    int           prior_position [BLOCK_MAX];
    bit [4:0]     check_value [BLOCK_MAX];

    logic [127:0] expect_q [$];
    int           expect_block_q [$];

    // Chain entries {check, prior} of each block in flight, by block number
    bit [18:0]    chain_table [int][$];

    function new();
      model_reset();
    endfunction

    function void model_reset();
      cfg_depth = 32;
      cfg_min_match = 4;
      cfg_stop_len = 32;
      cfg_window_log2 = 14;
      block_length = 0;
      block_open = 0;
      expect_q.delete();
      expect_block_q.delete();
      chain_table.delete();
    endfunction

    function void model_config(logic [127:0] data);
      int unsigned depth = data[6:0];
      int unsigned min_match = data[10:8];
      int unsigned stop_len = data[21:16];
      int unsigned window_log2 = data[27:24];
      cfg_depth = (depth == 0) ? 1 : (depth > 64) ? 64 : depth;
      cfg_min_match = (min_match < 4) ? 4 : (min_match > 6) ? 6 : min_match;
      cfg_stop_len = (stop_len < 5) ? 5 : (stop_len > 33) ? 33 : stop_len;
      if (cfg_stop_len < cfg_min_match) cfg_stop_len = cfg_min_match;
      cfg_window_log2 = (window_log2 < 8) ? 8 : (window_log2 > 14) ? 14 : window_log2;
    endfunction

    function logic [127:0] pack_beat(int position, int count, bit list_end, bit block_end,
                                     int lengths [8], int distances [8], int first);
      logic [127:0] beat = '0;
      beat[13:0] = 14'(position);
      beat[16:14] = 3'(count);
      beat[17] = list_end;
      beat[18] = block_end;
      for (int slot = 0; slot < count; slot++) begin
        beat[19 + 20 * slot +: 6] = 6'(lengths[first + slot]);
        beat[25 + 20 * slot +: 14] = 14'(distances[first + slot]);
      end
      return beat;
    endfunction

    function void model_position(int position, int length);
      int lengths [8];
      int distances [8];
      int listed = 0;
      int first;
      int kept;
      bit block_end = (position == length - 1);

      // Chain walk
      if (position + 4 <= length) begin
        int candidate = first_candidate[position];
        int visited = 0;
        int limit = (length - position < 32) ? length - position : 32;
        forever begin
          int next;
          if (candidate < 0 || candidate >= position) break;
          if (position - candidate >= (1 << cfg_window_log2)) break;
          visited++;
          if (check_value[candidate] == check_value[position]) begin
            int run = 0;
            while (run < limit && block_bytes[candidate + run] == block_bytes[position + run]) run++;
            if (run >= 4 && (listed == 0 || run > lengths[listed - 1])) begin
              if (listed == 8) begin
                for (int slot = 0; slot < 7; slot++) begin
                  lengths[slot] = lengths[slot + 1];
                  distances[slot] = distances[slot + 1];
                end
                listed = 7;
              end
              lengths[listed] = run;
              distances[listed] = position - candidate;
              listed++;
              if (run >= cfg_stop_len) break;
            end
          end
          if (visited == cfg_depth) break;
          next = prior_position[candidate];
          if (next >= candidate) break;
          candidate = next;
        end
      end

      // Minimum match and packing
      first = 0;
      while (first < listed && lengths[first] < cfg_min_match) first++;
      kept = listed - first;
      if (kept <= 4) begin
        expect_q.push_back(pack_beat(position, kept, 1, block_end, lengths, distances, first));
        expect_block_q.push_back(block_count);
      end else begin
        expect_q.push_back(pack_beat(position, 4, 0, 0, lengths, distances, first));
        expect_block_q.push_back(block_count);
        expect_q.push_back(pack_beat(position, kept - 4, 1, block_end, lengths, distances, first + 4));
        expect_block_q.push_back(block_count);
      end
    endfunction

    function void model_block();
      int length = block_length;
      for (int bucket = 0; bucket < 4096; bucket++) head_valid[bucket] = 0;

      // Head and chain insert
      for (int position = 0; position + 4 <= length; position++) begin
        bit [31:0] gram;
        bit [31:0] hash;
        int bucket;
        gram = {block_bytes[position + 3], block_bytes[position + 2],
                block_bytes[position + 1], block_bytes[position]};
        hash = gram * 32'd2654435761;
        bucket = int'(hash[31:20]);
        check_value[position] = hash[19:15];
        if (head_valid[bucket]) begin
          first_candidate[position] = head_position[bucket];
          prior_position[position] = head_position[bucket];
        end else begin
          first_candidate[position] = -1;
          prior_position[position] = position;
        end
        head_position[bucket] = position;
        head_valid[bucket] = 1;
        chain_table[block_count].push_back({check_value[position], 14'(prior_position[position])});
        hashed_total++;
      end

      for (int position = 0; position < length; position++) model_position(position, length);
      position_total += length;
      block_count++;
    endfunction

    // One stream beat as the design takes it
    function void model_beat(logic [127:0] data, logic [15:0] keep, bit user, bit last);
      int bytes = 0;
      if (user) begin
        if (!block_open) model_config(data);
        return;
      end
      while (bytes < 16 && keep[bytes]) bytes++;
      for (int index = 0; index < bytes; index++) begin
        if (block_length < BLOCK_MAX) begin
          block_bytes[block_length] = data[8 * index +: 8];
          block_length++;
        end
      end
      if (bytes > 0) block_open = 1;
      if (last) begin
        if (block_length > 0) model_block();
        block_length = 0;
        block_open = 0;
      end
    endfunction

    // -------------------------------------------------------------------
    // Stream source

    beat_t drive_q [$];
    int    in_gap_percent = 0;
    int    in_gap_max = 1;

    function void push_beat(logic [127:0] data, logic [15:0] keep, bit user, bit last, bit mark = 0);
      beat_t beat;
      beat.data = data;
      beat.keep = keep;
      beat.user = user;
      beat.last = last;
      beat.gap = (in_gap_percent > 0 && chance(in_gap_percent)) ? rnd_range(1, in_gap_max) : 0;
      beat.mark = mark;
      drive_q.push_back(beat);
      model_beat(data, keep, user, last);
    endfunction

    function void push_config(int depth, int min_match, int stop_len, int window_log2);
      logic [127:0] word = config_word(depth, min_match, stop_len, window_log2);
      logic [15:0] keep;
      bit last;

      // Ignored fields carry noise. The far rule bit stays 0, so the same runs hold for both steppings.
      word[127:33] = 95'(random_word());
      word[7] = rnd() & 1;
      word[15:11] = 5'(rnd());
      word[23:22] = 2'(rnd());
      word[31:28] = 4'(rnd());
      keep = 16'(rnd());
      last = rnd() & 1;
      push_beat(word, keep, 1, last);
    endfunction

    // Random settings, some outside their ranges
    function void push_random_config();
      int depth = chance(20) ? rnd_range(0, 127) : rnd_range(1, 64);
      int min_low = chance(20) ? 0 : 4;
      int min_high = chance(20) ? 7 : 6;
      int min_match = rnd_range(min_low, min_high);
      int stop_len = chance(20) ? rnd_range(0, 63) : rnd_range(5, 33);
      int window_log2 = chance(20) ? rnd_range(0, 15) : rnd_range(8, 14);
      push_config(depth, min_match, stop_len, window_log2);
    endfunction

    // Any settings at all
    function void push_wild_config();
      int depth = rnd_range(0, 127);
      int min_match = rnd_range(0, 7);
      int stop_len = rnd_range(0, 63);
      int window_log2 = rnd_range(0, 15);
      push_config(depth, min_match, stop_len, window_log2);
    endfunction

    byte unsigned gen [GEN_MAX];
    int           gen_length = 0;

    // Send gen[0 .. length-1] as one block, optionally with a packet inside it.
    // Only a tlast beat may be short, so an empty tlast beat can only follow a full beat.
    function void push_block(int length, bit empty_tail = 0, int inner_config_at = -1,
                             bit mark_first = 0);
      int offset = 0;
      int beat_index = 0;
      if (length % 16 != 0) empty_tail = 0;
      while (offset < length) begin
        int take = (length - offset < 16) ? length - offset : 16;
        logic [127:0] data = random_word();
        logic [15:0] keep = '0;
        bit last;
        for (int index = 0; index < take; index++) begin
          data[8 * index +: 8] = gen[offset + index];
          keep[index] = 1;
        end
        offset += take;
        last = (offset >= length) && !empty_tail;
        push_beat(data, keep, 0, last, mark_first && beat_index == 0);
        beat_index++;
        if (beat_index == inner_config_at && offset < length) push_wild_config();
      end
      if (empty_tail) push_beat(random_word(), 16'h0000, 0, 1);
    endfunction

    // -------------------------------------------------------------------
    // Data generators

    function void gen_random(int length, int alphabet);
      for (int index = 0; index < length; index++) gen[index] = 8'(rnd() % alphabet);
      gen_length = length;
    endfunction

    // Literals from an alphabet mixed with copies of earlier bytes
    function void gen_repeats(int length, int alphabet, int copy_percent, int max_distance, int max_copy);
      int position = 0;
      while (position < length) begin
        if (position > 4 && chance(copy_percent)) begin
          int reach = (position < max_distance) ? position : max_distance;
          int distance = rnd_range(1, reach);
          int run = rnd_range(3, max_copy);
          for (int index = 0; index < run && position < length; index++) begin
            gen[position] = gen[position - distance];
            position++;
          end
        end else begin
          int run = rnd_range(1, 12);
          for (int index = 0; index < run && position < length; index++) begin
            gen[position] = 8'(rnd() % alphabet);
            position++;
          end
        end
      end
      gen_length = length;
    endfunction

    // Text from a small vocabulary, with an occasional long quote of earlier text
    function void gen_text(int length);
      byte unsigned words [48][10];
      int word_length [48];
      int position = 0;
      for (int word = 0; word < 48; word++) begin
        word_length[word] = rnd_range(2, 9);
        for (int index = 0; index < 10; index++) words[word][index] = 8'(8'h61 + rnd() % 26);
      end
      while (position < length) begin
        if (position > 200 && chance(4)) begin
          int distance = rnd_range(40, (position < 4000) ? position : 4000);
          int run = rnd_range(8, 60);
          for (int index = 0; index < run && position < length; index++) begin
            gen[position] = gen[position - distance];
            position++;
          end
        end else begin
          int word = chance(70) ? rnd_range(0, 15) : rnd_range(0, 47);
          for (int index = 0; index < word_length[word] && position < length; index++) begin
            gen[position] = words[word][index];
            position++;
          end
          if (position < length) begin
            gen[position] = chance(90) ? 8'h20 : (chance(50) ? 8'h2c : 8'h0a);
            position++;
          end
        end
      end
      gen_length = length;
    endfunction

    // A 32-byte period whose 32 grams fall in 32 different buckets, or 0 when none is found
    function bit gen_period(int length);
      byte unsigned pattern [32];
      bit found = 0;
      for (int attempt = 0; attempt < 1000 && !found; attempt++) begin
        bit used [4096];
        found = 1;
        for (int index = 0; index < 32; index++) pattern[index] = 8'(rnd());
        for (int bucket = 0; bucket < 4096; bucket++) used[bucket] = 0;
        for (int start = 0; start < 32; start++) begin
          bit [31:0] gram;
          bit [31:0] hash;
          gram = {pattern[(start + 3) % 32], pattern[(start + 2) % 32],
                  pattern[(start + 1) % 32], pattern[start]};
          hash = gram * 32'd2654435761;
          if (used[hash[31:20]]) found = 0;
          used[hash[31:20]] = 1;
        end
      end
      for (int index = 0; index < length; index++) gen[index] = pattern[index % 32];
      gen_length = length;
      return found;
    endfunction

    // Hash words
    // The multiplier is odd, so a word with any wanted hash is that hash times the multiplier's
    // inverse mod 2^32.
    function bit [31:0] gram_hash(int position);
      bit [31:0] gram = {gen[position + 3], gen[position + 2], gen[position + 1], gen[position]};
      return gram * HASH_MULTIPLIER;
    endfunction

    function void put_word(int position, bit [31:0] word);
      for (int index = 0; index < 4; index++) gen[position + index] = word[8 * index +: 8];
    endfunction

    // Planted words
    // A walk is planted as one word at its position and at its candidate, which then has exactly
    // 4 equal bytes, and a number of words of the same bucket but another check between them.
    // Every other gram of a planted bucket is then broken up by changing a byte that no planted
    // word holds, so that the walk visits only what was planted.
    bit          fixed [GEN_MAX];
    bit          planted [GEN_MAX];
    bit [11:0]   planted_buckets [$];

    function void clear_plants();
      for (int index = 0; index < GEN_MAX; index++) begin
        fixed[index] = 0;
        planted[index] = 0;
      end
      planted_buckets.delete();
    endfunction

    function void fix_word(int position, int bytes);
      for (int index = 0; index < bytes; index++) fixed[position + index] = 1;
      planted[position] = 1;
    endfunction

    function void plant_walk(int position, int candidate, int hops, int first, int step);
      bit [31:0] word = rnd();
      bit [31:0] hash = word * HASH_MULTIPLIER;
      put_word(candidate, word);
      put_word(position, word);
      fix_word(candidate, 5);
      fix_word(position, 5);
      if (position + 4 < gen_length) gen[candidate + 4] = ~gen[position + 4];
      for (int hop = 0; hop < hops; hop++) begin
        bit [4:0] other = hash[19:15] + 5'(rnd_range(1, 31));
        put_word(first + hop * step, {hash[31:20], other, 15'(rnd())} * HASH_INVERSE);
        fix_word(first + hop * step, 4);
      end
      planted_buckets.push_back(hash[31:20]);
    endfunction

    function bit clear_strays();
      bit planted_set [4096];
      foreach (planted_buckets[index]) planted_set[planted_buckets[index]] = 1;
      for (int pass = 0; pass < 8; pass++) begin
        bit clean = 1;
        for (int place = 0; place + 4 <= gen_length; place++) begin
          bit [31:0] hash = gram_hash(place);
          if (planted[place] || !planted_set[hash[31:20]]) continue;
          foreach (planted_buckets[index]) begin
            if (hash[31:20] != planted_buckets[index]) continue;
            clean = 0;
            for (int offset = 3; offset >= 0; offset--) begin
              if (!fixed[place + offset]) begin
                gen[place + offset] = 8'(rnd());
                break;
              end
            end
          end
        end
        if (clean) return 1;
      end
      return 0;
    endfunction

    // Chain words of a planted bucket, one with another check and one with the same check
    // but other bytes
    function void plant_miss(int position, bit [31:0] hash);
      bit [4:0] other = hash[19:15] + 5'(rnd_range(1, 31));
      put_word(position, {hash[31:20], other, 15'(rnd())} * HASH_INVERSE);
      fix_word(position, 4);
    endfunction

    function void plant_hit(int position, bit [31:0] hash);
      bit [14:0] low = hash[14:0] + 15'(rnd_range(1, 32767));
      put_word(position, {hash[31:15], low} * HASH_INVERSE);
      fix_word(position, 4);
    endfunction

    // Drain block
    // The walks of n - 12 to n - 9 each visit 64 candidates whose check differs, all in
    // chain bank 0, so that they outlast the head sweep. The walks of n - 8 to n - 5 then
    // visit 56 more such candidates, four hits in rows of window banks 0 and 1 and a 4-byte
    // match in row 0. Their hits lie in chain banks 0 to 3, so the walkers read them at
    // once, while the lanes share two window banks and fall behind.
    function bit plant_drain(int length);
      bit [31:0] hashes [9];
      for (int attempt = 0; attempt < 100; attempt++) begin
        bit distinct = 1;
        gen_random(length, 256);
        clear_plants();
        for (int index = 0; index < 9; index++) begin
          hashes[index] = gram_hash(length - 12 + index);
          for (int other = 0; other < index; other++)
            if (hashes[other][31:20] == hashes[index][31:20]) distinct = 0;
        end
        if (!distinct) continue;
        for (int index = 0; index < 12; index++) fix_word(length - 12 + index, 1);
        for (int index = 0; index < 9; index++) planted_buckets.push_back(hashes[index][31:20]);

        for (int walk = 0; walk < 4; walk++)
          for (int hop = 0; hop < 64; hop++) plant_miss(7000 + 8 * (4 * hop + walk), hashes[walk]);

        for (int walk = 0; walk < 4; walk++) begin
          int position = length - 8 + walk;
          int match = 9 * walk;
          for (int hop = 0; hop < 56; hop++) plant_miss(5000 + 8 * (4 * hop + walk), hashes[4 + walk]);
          for (int hop = 1; hop <= 4; hop++) plant_hit(256 * (walk + 4 * hop) + match, hashes[4 + walk]);
          for (int index = 0; index < 4; index++) gen[match + index] = gen[position + index];
          gen[match + 4] = ~gen[position + 4];
          fix_word(match, 5);
        end
        if (clear_strays()) return 1;
      end
      return 0;
    endfunction

    // Ranking contests
    // Each contest pairs the walk of an older position with that of a newer one on another lane,
    // and there is one contest of each kind for every pair of lanes. Both walks visit hits whose
    // rows lie in window banks k and k + 1, where k is the pair's number, in rows that no other
    // planted hit uses. The hits match fewer than 4 bytes, so the lists stay empty. The
    // walkers are idle when the records come, so the older position's walk starts first.
    //
    // In the first kind both walks then visit 24 candidates with another check, which keep each
    // walker busy until its lane has read every hit row, so neither lane is draining while their
    // hits meet and the newer walk must win. In the second kind the older walk first visits 6
    // candidates with another check, so that its hits meet those of the newer walk, and ends
    // after 4 hits, too few to fill its queue. Its walker then starts the next walk of its lane,
    // whose only candidate has another check and whose chain read shows when the older lane
    // began to drain. From then on the older walk must win. Its walker then holds the newest
    // walk, so these contests do not tell the draining term from the age order.
    int contest_lanes [PAIRS][2] = '{'{0, 1}, '{1, 2}, '{2, 3}, '{0, 2}, '{1, 3}, '{0, 3}};
    int contest_hit_counts [2][2] = '{'{12, 8}, '{4, 12}};
    int contest_positions [CONTESTS][3];
    int contest_hits [CONTESTS][2][CONTEST_HITS_MAX];
    int contest_next_candidates [CONTESTS];

    // The other half of a watched chain word holds a gram of a bucket of its own, which no walk
    // visits, so that the word is read only for the planted candidate. The three grams between
    // the two words can take no other byte, so their buckets must be free as well.
    function void plant_quiet(int candidate, ref bit used [4096]);
      int quiet = candidate ^ 4;
      int first = (quiet < candidate) ? quiet : candidate;
      bit [11:0] bucket;
      bit free;
      do begin
        bucket = 12'(rnd());
        put_word(quiet, {bucket, 20'(rnd())} * HASH_INVERSE);
        free = !used[bucket];
        for (int place = first + 1; place < first + 4; place++) begin
          bit [31:0] hash = gram_hash(place);
          if (used[hash[31:20]] || hash[31:20] == bucket) free = 0;
        end
      end while (!free);
      used[bucket] = 1;
      for (int place = first + 1; place < first + 4; place++) begin
        bit [31:0] hash = gram_hash(place);
        used[hash[31:20]] = 1;
      end
      fix_word(quiet, 4);
      planted_buckets.push_back(bucket);
    endfunction

    // The lane of a position is its record count since reset mod 4, so the block must be the
    // first after reset. Misses lie below byte 4,800, hits in rows 160 to 445, then come the lead
    // candidates of the second kind and from byte 14,552 the contests, 152 bytes apart.
    function bit plant_contests(int length);
      bit [31:0] hashes [CONTESTS][3];
      bit        used [4096];
      for (int attempt = 0; attempt < 100; attempt++) begin
        bit distinct = 1;
        gen_random(length, 256);
        clear_plants();
        for (int contest = 0; contest < CONTESTS; contest++) begin
          int kind = contest / PAIRS;
          int pair = contest % PAIRS;
          int older = CONTEST_FIRST + CONTEST_SPACING * contest + contest_lanes[pair][0];
          int newer = older + contest_lanes[pair][1] - contest_lanes[pair][0];
          int words = kind ? 3 : 2;

          // The words overlap, so their bytes are kept as drawn
          fix_word(older, 4 + 4 * kind);
          fix_word(newer, 4);
          if (kind) fix_word(older + 4, 4);
          contest_positions[contest] = '{older, newer, older + 4};
          for (int word = 0; word < words; word++) begin
            hashes[contest][word] = gram_hash(contest_positions[contest][word]);
            foreach (planted_buckets[index])
              if (planted_buckets[index] == hashes[contest][word][31:20]) distinct = 0;
            planted_buckets.push_back(hashes[contest][word][31:20]);
          end
        end
        if (!distinct) continue;
        foreach (used[bucket]) used[bucket] = 0;
        foreach (planted_buckets[index]) used[planted_buckets[index]] = 1;

        for (int contest = 0; contest < CONTESTS; contest++) begin
          int kind = contest / PAIRS;
          int pair = contest % PAIRS;
          int first_row = 20 + 20 * kind;
          for (int side = 0; side < 2; side++) begin
            int count = contest_hit_counts[kind][side];
            int walk = 2 * contest + side;

            // Hits nearest first, in rows 8m + pair
            for (int hit = 0; hit < count; hit++) begin
              int row = 8 * (first_row + contest_hit_counts[kind][0] * side + count - 1 - hit) + pair;
              int candidate = 32 * row + (side ? 14 : 4);
              plant_hit(candidate, hashes[contest][side]);
              plant_quiet(candidate, used);
              contest_hits[contest][side][hit] = candidate;
            end

            if (kind == 0 || side == 1)
              for (int miss = 0; miss < CONTEST_MISSES; miss++)
                plant_miss(41 + 2 * side + 8 * (2 * CONTESTS * miss + walk), hashes[contest][side]);
            else
              for (int miss = 0; miss < CONTEST_LEAD; miss++)
                plant_miss(CONTEST_LEAD_FIRST + 8 * (CONTEST_LEAD * pair + miss), hashes[contest][side]);
          end
          if (kind) begin
            contest_next_candidates[contest] = 41 + 8 * (2 * CONTESTS * CONTEST_MISSES + contest);
            plant_miss(contest_next_candidates[contest], hashes[contest][2]);
            plant_quiet(contest_next_candidates[contest], used);
          end
        end
        if (clear_strays()) return 1;
      end
      return 0;
    endfunction

    // Random bytes in which the given position finds 5 equal bytes at its nearest candidate and
    // 20 at the next one, at 10
    function void gen_short_first(int length, int position);
      int nearest = (10 + position) / 2;
      gen_random(length, 256);
      for (int index = 0; index < 20; index++) begin
        gen[10 + index] = gen[position + index];
        if (index < 5) gen[nearest + index] = gen[position + index];
      end
      gen[30] = ~gen[position + 20];
      gen[nearest + 5] = ~gen[position + 5];
    endfunction

    function void push_random_block(int max_length);
      int length = chance(20) ? rnd_range(1, 40) : rnd_range(41, max_length);
      int kind = rnd_range(0, 3);
      int alphabet = rnd_range(2, 256);
      int copy_percent = rnd_range(5, 60);
      int max_distance = rnd_range(8, 16000);
      int max_copy = rnd_range(4, 70);
      bit empty_tail = chance(10);
      int inner_config_at = chance(15) ? rnd_range(1, 8) : -1;
      case (kind)
        0: gen_random(length, alphabet);
        1: gen_repeats(length, alphabet, copy_percent, max_distance, max_copy);
        2: gen_text(length);
        default: gen_repeats(length, 4, 30, 300, 40);
      endcase
      push_block(gen_length, empty_tail, inner_config_at);
    endfunction

  endclass

endpackage

module fife_mf_tb;

  import fife_mf_tb_pkg::*;

  localparam int PROGRESS_LIMIT = 8000;
  localparam int INTAKE_LIMIT = 20000;
  localparam int SWEEP_LIMIT = 2000;
  localparam int SWEEP_CYCLES = 256;
  localparam int GOLDEN_IN_MAX = 8192;
  localparam int GOLDEN_OUT_MAX = 65536;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         scan_clk;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [127:0] m_data;
  wire          m_valid;
  logic         m_ready;

  fife_mf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_data       (m_data),
    .m_valid      (m_valid),
    .m_ready      (m_ready)
  );

  // Run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 1.0;
  longint      cycle_limit = 600000;

  match_bench bench;

  // Failure
  longint cycle = 0;
  bit     failed = 0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("[cycle %0d] %s", cycle, message);
      $display("BENCH FAIL");
      $fatal(1, "bench failure");
    end
  endfunction

  // ---------------------------------------------------------------------
  // Output checks

  int     out_stall_percent = 0;
  int     out_burst_max = 1;
  bit     out_hold_low = 0;
  int     out_burst_left = 0;
  bit     out_draw = 1;
  longint out_beats = 0;
  longint out_block_ends = 0;
  longint last_block_end_cycle = -1;
  longint out_idle = 0;
  bit     held_valid = 0;
  logic [127:0] held_data = '0;

  function automatic void check_beat(logic [127:0] seen);
    logic [127:0] expected;
    int block;
    if (bench.expect_q.size() == 0) begin
      fail($sformatf("extra output beat %0d: seen %s", out_beats, beat_text(seen)));
      return;
    end
    expected = bench.expect_q.pop_front();
    block = bench.expect_block_q.pop_front();
    if (seen !== expected) begin
      fail($sformatf("output beat %0d (block %0d) differs\n  expected %s\n  seen     %s",
                     out_beats, block, beat_text(expected), beat_text(seen)));
      return;
    end
    out_beats++;
    if (seen[18]) begin
      out_block_ends++;
      last_block_end_cycle = cycle;
      bench.chain_table.delete(block);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Chain entries at the macros

  // Every chain write holds the entries of positions q and q + 4 of the block in flight, the upper
  // one 0 where q + 4 has no hash, at word q >> 3 of bank q mod 4. The models take their bank
  // from the instance path. A block's chain writes come after the previous block has drained
  // and before its own last beat leaves, so the block in flight is that of the next expected beat.
  longint chain_writes = 0;

  function automatic bit chain_word_fits(int block, int bank, bit [10:0] word, bit [38:0] data);
    bit [18:0] lower = {data[16:0], data[36:35]};
    bit [18:0] upper = {data[33:17], data[38:37]};
    int entries = bench.chain_table.exists(block) ? bench.chain_table[block].size() : 0;
    int position = 8 * int'(word) + bank;
    if (data[34] || bank < 0 || bank > 3 || position >= entries) return 0;
    return lower == bench.chain_table[block][position]
           && upper == ((position + 4 < entries) ? bench.chain_table[block][position + 4] : 19'd0);
  endfunction

  function automatic void check_chain_writes();
    while (macro_watch::chain_words.size() > 0) begin
      int        bank = macro_watch::chain_banks.pop_front();
      bit [10:0] word = macro_watch::chain_words.pop_front();
      bit [38:0] data = macro_watch::chain_data.pop_front();
      int        block;
      int        later;
      int        other = -1;

      // Writes before the first reset, or while rst_n is low, belong to no block of the model
      if (!reset_acted || !rst_n) continue;
      if (bench.expect_block_q.size() == 0) begin
        fail($sformatf("chain word %0d written with no block in flight", word));
        return;
      end
      if (bank < 0) begin
        fail("a chain macro has no bank number in its instance path");
        return;
      end
      block = bench.expect_block_q[0];
      if (!chain_word_fits(block, bank, word, data)) begin
        later = block;
        for (int index = 0; index < 4; index++)
          if (chain_word_fits(block, index, word, data)) other = index;
        if (other >= 0)
          fail($sformatf("chain word %0d of block %0d written to bank %0d, but it holds the entries of bank %0d",
                         word, block, bank, other));
        else if (bench.chain_table.next(later) && chain_word_fits(later, bank, word, data))
          fail($sformatf("chain word %0d of block %0d written while block %0d still has beats to leave",
                         word, later, block));
        else
          fail($sformatf("chain word %0d of block %0d written with entries %h and %h (bit 34 %b), %s %0d", word,
                         block, {data[16:0], data[36:35]}, {data[33:17], data[38:37]}, data[34],
                         "which no positions hold in bank", bank));
        return;
      end
      chain_writes++;
    end
  endfunction

  // ---------------------------------------------------------------------
  // Clocks and reset

  // The bench steps on the clock that the core runs on, scan_clk in test mode
  wire core_clock = test_mode ? scan_clk : clk;
  real cycle_ns = 1.0;

  // Rising edges as the clock generators make them
  realtime clk_rise_time = -1.0;
  realtime scan_clk_rise_time = -1.0;

  bit      reset_acted = 0;
  bit      reset_closed = 0;
  realtime fall_time = 0;
  bit      in_take = 0;
  longint  accepted_beats = 0;
  longint  take_cycles [$];
  longint  mark_cycle = -1;
  longint  intake_idle = 0;
  longint  release_cycle = -1;
  longint  first_ready_cycle = -1;
  longint  first_take_cycle = -1;
  bit      valid_at_fall = 0;
  longint  out_beats_at_fall = 0;
  longint  closing_out_beats = 0;
  longint  closing_in_beats = 0;

  initial begin
    clk = 0;
    scan_clk = 0;
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    m_ready = 0;
  end

  // rst_n falls at a fraction of the cycle after a rising edge. The ports keep working up to the
  // second edge after the fall, or the third when the fall comes in the last tenth of the cycle and
  // may miss the synchroniser's setup. Transfers at those edges are checked as usual, and only
  // then are the old lists and the unfinished stream dropped.
  task automatic reset_fall(real fraction);
    int close_edge = (fraction > 0.9) ? 3 : 2;
    longint out_before;
    longint in_before;
    @(posedge core_clock);
    #(cycle_ns * fraction);
    valid_at_fall = s_axis_tvalid;
    out_beats_at_fall = out_beats;
    fall_time = $realtime;
    out_before = closing_out_beats;
    in_before = closing_in_beats;
    rst_n = 0;
    repeat (close_edge) @(posedge core_clock);
    $display("rst_n fell %0.3f ns after an edge, %0d output and %0d stream beats taken before the close",
             cycle_ns * fraction, closing_out_beats - out_before, closing_in_beats - in_before);
    reset_closed = 1;
    reset_acted = 1;
    in_take = 0;
    s_axis_tvalid = 0;
    held_valid = 0;
    bench.model_reset();
    bench.drive_q.delete();
    clear_idle_state();
  endtask

  task automatic reset_rise(real fraction);
    @(posedge core_clock);
    #(cycle_ns * fraction);
    if ($realtime - fall_time < 3.0 * cycle_ns)
      fail($sformatf("rst_n was held low for %0.3f ns, less than three cycles", $realtime - fall_time));
    rst_n = 1;
    reset_closed = 0;
    release_cycle = cycle;
    first_ready_cycle = -1;
    first_take_cycle = -1;
  endtask

  // Both handshakes come from registers behind the synchroniser, so they may change only at a
  // rising edge of the core clock, and never between edges when rst_n moves.
  function automatic void check_port_change(string name, logic value);
    realtime edge_time = test_mode ? scan_clk_rise_time : clk_rise_time;
    if (edge_time < 0) return;
    if ($realtime != edge_time)
      fail($sformatf("%s changed to %b at %0.3f ns, %0.3f ns after the last rising clock edge", name,
                     value, $realtime, $realtime - edge_time));
    if (reset_closed && rst_n === 1'b0 && value === 1'b1)
      fail($sformatf("%s rose while rst_n is low", name));
  endfunction

  always @(s_axis_tready) check_port_change("s_axis_tready", s_axis_tready);
  always @(m_valid) check_port_change("m_valid", m_valid);

  // ---------------------------------------------------------------------
  // First-beat latency

  // A block's first match beat may appear on m_valid no sooner than FIRST_BEAT_CYCLES after the
  // edge that took its first data beat. Position 0 has an empty list, so its one beat is the
  // block's first, and blocks without bytes give none.
  localparam int FIRST_BEAT_CYCLES = 47;
  longint first_take_q [$];
  bit     block_taken = 0;
  longint first_beat_min = -1;

  function automatic void check_first_beat();
    longint latency;
    if (!rst_n && reset_closed) begin
      first_take_q.delete();
      block_taken = 0;
      return;
    end
    if (!reset_acted) return;

    if (s_axis_tvalid && s_axis_tready === 1'b1 && !s_axis_tuser) begin
      if (!block_taken && (s_axis_tkeep != 0 || !s_axis_tlast)) first_take_q.push_back(cycle);
      block_taken = !s_axis_tlast;
    end

    if (m_valid === 1'b1 && !held_valid && m_data[13:0] == 14'd0) begin
      if (first_take_q.size() == 0) begin
        fail("a block's first match beat appeared before any of its data beats was taken");
        return;
      end
      latency = cycle - first_take_q.pop_front();
      if (first_beat_min < 0 || latency < first_beat_min) first_beat_min = latency;
      if (latency < FIRST_BEAT_CYCLES)
        fail($sformatf("a block's first match beat appeared %0d cycles after its first data beat, under %0d",
                       latency, FIRST_BEAT_CYCLES));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Idle macros

  // The block is idle once every block taken has closed and all its lists have left, and the
  // head sweep is done, until the next data beat is taken. No macro may be enabled then. The
  // sweep starts after a block's last head write, which comes before its last list leaves, so
  // it is done SWEEP_CYCLES after the last data beat or list beat, and after a reset it is done
  // when s_axis_tready first rises. The margin covers the few cycles between the head write
  // and the sweep's first row. The bench sets the flag before the edge that it judges, and an
  // edge that takes a data beat is not judged.
  localparam int IDLE_MARGIN = 16;
  bit     in_block = 0;
  bit     block_has_bytes = 0;
  longint blocks_in = 0;
  longint blocks_out = 0;
  longint quiet_from = 0;
  longint idle_cycles = 0;
  longint idle_intervals = 0;
  bit     idle_before = 0;

  // Enables at the edge before this sample
  function automatic void check_idle_enables();
    if (macro_watch::idle_enables > 0)
      fail($sformatf("macro enabled in an idle cycle, after %0d idle cycles in %0d intervals, at %s",
                     idle_cycles, idle_intervals, macro_watch::idle_enabler));
    if (macro_watch::idle) idle_cycles++;
    idle_before = macro_watch::idle;
    macro_watch::idle = 0;
  endfunction

  function automatic void clear_idle_state();
    in_block = 0;
    block_has_bytes = 0;
    blocks_in = 0;
    blocks_out = 0;
  endfunction

  // Transfers at the coming edge
  function automatic void track_idle(bit data_taken, bit beat_left);
    if (data_taken) begin
      quiet_from = cycle + 1;
      if (s_axis_tkeep[0]) block_has_bytes = 1;
      in_block = !s_axis_tlast;
      if (s_axis_tlast && block_has_bytes) blocks_in++;
      if (s_axis_tlast) block_has_bytes = 0;
    end
    if (beat_left) begin
      quiet_from = cycle + 1;
      if (m_data[18]) blocks_out++;
    end
  endfunction

  function automatic void set_idle(bit data_taken);
    bit idle = rst_n === 1'b1 && !reset_closed && first_ready_cycle >= 0 && !data_taken && !in_block
               && blocks_in == blocks_out && cycle + 1 - quiet_from > SWEEP_CYCLES + IDLE_MARGIN;
    if (idle && !idle_before) idle_intervals++;
    macro_watch::idle = idle;
  endfunction

  // ---------------------------------------------------------------------
  // Cycle loop

  // Inputs change a quarter period after the rising edge and outputs are sampled just before the
  // next one, so no sample races the design's registers, in RTL or in a netlist.

  task automatic drive();
    if (in_take) begin
      in_take = 0;
      s_axis_tvalid = 0;
      if (bench.drive_q.size() > 0) void'(bench.drive_q.pop_front());
    end
    if (!s_axis_tvalid && bench.drive_q.size() > 0 && bench.drive_q[0].gap > 0) begin
      bench.drive_q[0].gap--;
    end else if (bench.drive_q.size() > 0) begin
      s_axis_tvalid = 1;
      s_axis_tdata = bench.drive_q[0].data;
      s_axis_tkeep = bench.drive_q[0].keep;
      s_axis_tuser = bench.drive_q[0].user;
      s_axis_tlast = bench.drive_q[0].last;
    end else begin
      s_axis_tvalid = 0;
    end

    if (out_hold_low) begin
      m_ready = 0;
    end else if (out_stall_percent == 0) begin
      m_ready = 1;
    end else begin
      if (out_burst_left == 0) begin
        out_draw = !bench.stall_chance(out_stall_percent);
        out_burst_left = bench.stall_range(1, out_burst_max);
      end
      out_burst_left--;
      m_ready = out_draw;
    end
  endtask

  task automatic sample();
    bit data_taken;
    check_first_beat();
    check_chain_writes();
    check_idle_enables();
    if (reset_acted) begin
      if ($isunknown(m_valid)) fail("m_valid is unknown after reset");
      if ($isunknown(s_axis_tready)) fail("s_axis_tready is unknown after reset");
    end

    if (!rst_n && reset_closed) begin
      if (s_axis_tready !== 1'b0) fail("s_axis_tready is not 0 from the second edge after rst_n fell");
      if (m_valid !== 1'b0) fail("m_valid is not 0 from the second edge after rst_n fell");
      return;
    end
    if (!reset_acted) return;

    // Intake handshake
    if (s_axis_tready === 1'b1 && first_ready_cycle < 0) begin
      first_ready_cycle = cycle;
      if (release_cycle >= 0 && cycle - release_cycle > SWEEP_LIMIT)
        fail($sformatf("s_axis_tready first rose %0d cycles after reset", cycle - release_cycle));
      if (release_cycle >= 0 && cycle - release_cycle < SWEEP_CYCLES)
        fail($sformatf("s_axis_tready rose %0d cycles after reset, inside the head table sweep",
                       cycle - release_cycle));
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      if (first_take_cycle < 0) first_take_cycle = cycle;
      if (!rst_n) closing_in_beats++;
      in_take = 1;
      accepted_beats++;
      if (macro_watch::read_log) take_cycles.push_back(cycle + 1);
      intake_idle = 0;
      if (bench.drive_q.size() > 0 && bench.drive_q[0].mark) mark_cycle = cycle;
    end else if (bench.drive_q.size() > 0 && m_ready) begin
      intake_idle++;
    end
    if (release_cycle >= 0 && first_ready_cycle < 0 && cycle - release_cycle > SWEEP_LIMIT)
      fail($sformatf("s_axis_tready still low %0d cycles after reset", cycle - release_cycle));
    if (intake_idle > INTAKE_LIMIT)
      fail($sformatf("no stream beat accepted and no output for %0d cycles, %0d beats waiting",
                     intake_idle, bench.drive_q.size()));

    // Output held while stalled
    if (held_valid) begin
      if (m_valid !== 1'b1) fail("m_valid fell while m_ready was low");
      else if (m_data !== held_data)
        fail($sformatf("m_data changed while m_ready was low\n  before %s\n  now    %s",
                       beat_text(held_data), beat_text(m_data)));
    end
    held_valid = m_valid && !m_ready;
    held_data = m_data;

    // Idle state after this cycle's transfers
    data_taken = s_axis_tvalid && s_axis_tready === 1'b1 && !s_axis_tuser;
    track_idle(data_taken, m_valid === 1'b1 && m_ready);
    set_idle(data_taken);

    // Output handshake
    if (m_valid && m_ready) begin
      check_beat(m_data);
      if (!rst_n) closing_out_beats++;
      out_idle = 0;
      intake_idle = 0;
    end else if (bench.expect_q.size() > 0 && m_ready) begin
      out_idle++;
      if (out_idle > PROGRESS_LIMIT)
        fail($sformatf("no output beat for %0d ready cycles, next expected %s", out_idle,
                       beat_text(bench.expect_q[0])));
    end

    if (cycle > cycle_limit) fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
  endtask

  task automatic cycle_loop();
    forever begin
      @(posedge core_clock);
      cycle++;
      #(cycle_ns * 0.25);
      drive();
      #(cycle_ns * 0.65);
      sample();
    end
  endtask

  // ---------------------------------------------------------------------
  // Shared steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clock);
  endtask

  // Wait until every queued beat is taken and every expected beat has left.
  task automatic wait_drained();
    while (bench.drive_q.size() > 0 || bench.expect_q.size() > 0 || s_axis_tvalid)
      @(posedge core_clock);
  endtask

  task automatic wait_accepted(longint count);
    longint target = accepted_beats + count;
    while (accepted_beats < target) @(posedge core_clock);
  endtask

  // A directed case first checks that the model gives the list that it was built for, a single
  // entry at the given position of the latest block.
  function automatic void require_list(string name, int position, int length, int distance);
    for (int index = bench.expect_q.size() - 1; index >= 0; index--) begin
      logic [127:0] beat = bench.expect_q[index];
      if (beat[13:0] != 14'(position)) continue;
      if (beat[16:14] != 3'd1 || beat[24:19] != 6'(length) || beat[38:25] != 14'(distance))
        fail($sformatf("%s: the model gives %s, not (%0d,%0d)", name, beat_text(beat), length,
                       distance));
      return;
    end
    fail($sformatf("%s: no expected beat for position %0d", name, position));
  endfunction

  task automatic wait_block_ends(longint count);
    while (out_block_ends < count) @(posedge core_clock);
  endtask

  // The run ends idle, and the idle check must have judged it
  task automatic check_idle_end();
    if (s_axis_tready !== 1'b1) fail("s_axis_tready is low with every list out and nothing to send");
    if (!idle_before) fail("the block is not idle 400 cycles after the last list left");
    $display("no macro enabled in %0d idle cycles of %0d intervals", idle_cycles, idle_intervals);
  endtask

  task automatic finish_pass();
    wait_drained();

    // Nothing more may leave
    out_stall_percent = 0;
    out_hold_low = 0;
    wait_cycles(400);
    #(cycle_ns * 0.95);
    check_idle_end();
    if (bench.hashed_total > 0 && chain_writes == 0) fail("no chain write reached the macro models");
    $display("checked %0d output beats of %0d blocks, %0d positions, %0d stream beats, %0d chain writes",
             out_beats, bench.block_count, bench.position_total, accepted_beats, chain_writes);
    $display("shortest first-beat latency %0d cycles", first_beat_min);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic start_reset();
    wait_cycles(2);
    reset_fall(0.4);
    wait_cycles(8);
    reset_rise(0.6);
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int blocks = 3;
    longint bytes = 0;
    longint cycles;
    longint period_rate;
    longint stop_rate;
    cycle_limit = 1500000;

    // Conflict-free stream at depth 32 without an early stop
    bench.push_config(32, 4, 33, 14);
    if (!bench.gen_period(BLOCK_MAX)) fail("no 32-byte period with 32 distinct buckets was found");
    for (int block = 0; block < blocks; block++) begin
      bench.push_block(BLOCK_MAX, 0, -1, block == 0);
      bytes += BLOCK_MAX;
    end
    wait_block_ends(blocks);
    cycles = last_block_end_cycle - mark_cycle + 1;
    period_rate = bytes * 1000 / cycles;
    $display("period stream: %0d bytes in %0d cycles from cycle %0d", bytes, cycles, mark_cycle);
    $display("FIGURE throughput_mbps %0d", period_rate);
    $display("FIGURE steady_start_ns %0d", longint'(mark_cycle * period_ns));
    $display("FIGURE steady_end_ns %0d", longint'(last_block_end_cycle * period_ns));
    if (period_rate < 120)
      fail($sformatf("period stream at %0d MB/s, below the goal of 120", period_rate));
    wait_drained();

    // The same stream with an early stop at 5. Every walk meets a 32-byte match at its first
    // candidate, so its walks end early and the block must go faster than without the stop.
    bench.push_config(32, 4, 5, 14);
    bench.push_block(BLOCK_MAX, 0, -1, 1);
    wait_block_ends(blocks + 1);
    cycles = last_block_end_cycle - mark_cycle + 1;
    stop_rate = longint'(BLOCK_MAX) * 1000 / cycles;
    $display("period stream with stop 5: %0d bytes in %0d cycles, %0d MB/s", BLOCK_MAX, cycles,
             stop_rate);
    if (stop_rate <= period_rate)
      fail($sformatf("the early stop gave %0d MB/s, no faster than %0d MB/s without it", stop_rate,
                     period_rate));
    wait_drained();

    // Mixed data at the default settings
    bench.push_config(32, 4, 32, 14);
    bench.gen_text(8192);
    bench.push_block(bench.gen_length, 0, -1, 1);
    bench.gen_repeats(4096, 256, 40, 2000, 40);
    bench.push_block(bench.gen_length);
    wait_block_ends(blocks + 3);
    cycles = last_block_end_cycle - mark_cycle + 1;
    $display("mixed stream: %0d bytes in %0d cycles", 8192 + 4096, cycles);
    $display("FIGURE mixed_mbps %0d", longint'(8192 + 4096) * 1000 / cycles);
  endtask

  task automatic run_stalls();
    bench.in_gap_percent = 30;
    bench.in_gap_max = 6;
    out_stall_percent = 35;
    out_burst_max = 12;
    for (int block = 0; block < 20; block++) begin
      if (bench.chance(60)) bench.push_random_config();
      if (bench.chance(10)) bench.push_random_config();
      bench.push_random_block(1500);

      // Now and then the output is held long enough to fill every buffer.
      if (bench.chance(25)) begin
        int delay = bench.rnd_range(20, 400);
        int hold = bench.rnd_range(100, 1500);
        wait_cycles(delay);
        out_hold_low = 1;
        wait_cycles(hold);
        out_hold_low = 0;
      end
      if (bench.chance(30)) wait_drained();
    end
  endtask

  task automatic run_turnover();
    byte unsigned tail [24];
    bit planted = 0;
    int old_block;
    longint old_beats;

    // The tail repeats the head, so the last walks reach position 0 while the next block starts.
    for (int block = 0; block < 3; block++) begin
      int length = (block == 2) ? BLOCK_MAX + 40 : BLOCK_MAX;
      bench.gen_random(length, 256);
      for (int index = 0; index < 40; index++) bench.gen[BLOCK_MAX - 40 + index] = bench.gen[index];
      for (int index = 0; index < 64; index++) bench.gen[8000 + index] = bench.gen[index + 5];
      bench.push_block(length);
    end
    wait_drained();

    // Short blocks that repeat the previous block
    bench.gen_repeats(600, 16, 20, 500, 30);
    bench.push_block(bench.gen_length);
    bench.push_block(bench.gen_length);
    bench.push_block(bench.gen_length);
    wait_drained();

    // The walk of 16,360 passes 60 candidates of its bucket whose check differs, and then meets
    // candidate 8 with 4 equal bytes. The next block follows at once, and its bytes 8 to 19 are
    // those of 16,360 to 16,371, so a walk that read the next block's row 0 would find 12. The
    // walk of 16,380 does the same towards candidate 24. It is one of the block's last four
    // starts, so a design that opened the next block at the last start would lose its match.
    bench.push_config(64, 4, 32, 14);
    for (int attempt = 0; attempt < 10 && !planted; attempt++) begin
      bench.gen_random(BLOCK_MAX, 256);
      bench.clear_plants();
      bench.plant_walk(16360, 8, 60, 200, 266);
      bench.plant_walk(16380, 24, 60, 333, 266);
      planted = bench.clear_strays();
    end
    if (!planted) fail("no block was found without stray grams in the buckets of the walks");
    for (int index = 0; index < 24; index++) tail[index] = bench.gen[16360 + index];
    bench.push_block(BLOCK_MAX);
    require_list("walk of 16,360 across the block boundary", 16360, 4, 16352);
    require_list("walk of 16,380 across the block boundary", 16380, 4, 16356);
    bench.gen_random(2000, 256);
    for (int index = 0; index < 12; index++) bench.gen[8 + index] = tail[index];
    bench.gen[20] = ~tail[12];
    bench.gen[24] = ~tail[20];
    bench.push_block(bench.gen_length);
    wait_drained();

    // The output is held across the block boundary, so the walkers stop at full list buffers
    // while the old block's last start records wait in insert, and the next block is offered at
    // once. The last 64 bytes repeat the first 64, with a copy broken every 8 bytes at 8,000, so
    // the longest matches of the last positions lie where the next block writes first.
    bench.push_config(32, 4, 32, 14);
    bench.gen_random(BLOCK_MAX, 256);
    for (int index = 0; index < 64; index++) begin
      bench.gen[BLOCK_MAX - 64 + index] = bench.gen[index];
      bench.gen[8000 + index] = (index % 8 == 7) ? ~bench.gen[index] : bench.gen[index];
    end
    old_block = bench.block_count;
    bench.push_block(BLOCK_MAX);
    old_beats = accepted_beats + bench.drive_q.size();
    bench.gen_random(2000, 256);
    bench.push_block(bench.gen_length);
    while (bench.expect_block_q.size() > 0 && bench.expect_block_q[0] == old_block &&
           bench.expect_q[0][13:0] < 14'(BLOCK_MAX - 88))
      @(posedge core_clock);
    out_hold_low = 1;
    $display("output held at position %0d of the old block", bench.expect_q[0][13:0]);
    wait_cycles(1000);
    if (accepted_beats < old_beats)
      fail($sformatf("the old block was not fully taken while the output was held, %0d beats short",
                     old_beats - accepted_beats));
    if (bench.expect_block_q[0] != old_block || bench.expect_q[0][13:0] > 14'(BLOCK_MAX - 64))
      fail("the old block's last lists left before the output was held");
    out_hold_low = 0;
  endtask

  task automatic run_drain();
    int lengths [3] = '{24, 40, 120};
    int length = 9216;
    byte unsigned row_zero [32];

    // A short block that follows a drain is still in insert, with no walk started, when its
    // last beat is taken. The next block is offered at once and must wait for its walks.
    foreach (lengths[index]) begin
      wait_drained();
      bench.gen_repeats(lengths[index], 4, 40, lengths[index], 20);
      bench.push_block(lengths[index]);
      bench.gen_repeats(400, 4, 40, 400, 20);
      bench.push_block(400);
    end
    wait_drained();

    // Walks that outlast the sweep, and lanes that hold their last candidates after every
    // walker is idle. The next block is offered at once, and its row 0 differs in every byte,
    // so a lane that read it would lose the 4-byte matches.
    bench.push_config(64, 4, 32, 14);
    if (!bench.plant_drain(length)) fail("no drain block was found without stray grams");
    for (int index = 0; index < 32; index++) row_zero[index] = bench.gen[index];
    bench.push_block(length);
    for (int walk = 0; walk < 4; walk++)
      require_list($sformatf("walk of %0d to row 0", length - 8 + walk), length - 8 + walk, 4,
                   length - 8 - 8 * walk);
    bench.gen_random(2000, 256);
    for (int index = 0; index < 32; index++) bench.gen[index] = ~row_zero[index];
    bench.push_block(bench.gen_length);
  endtask

  // Window ranking
  // The hits of each contest are read in walk order, so each hit's chain read and its rows can be
  // found in the logs in turn. A hit waits for its rows from the later of two edges: that of its
  // chain read plus TOKEN_CYCLES, and the one after its lane took the previous hit's last row. The
  // first hit is not judged, since tokens of the walker's previous walk may still be ahead of it.
  // A read of the other walk's row on that bank while a hit waits is a contested read.
  //
  // In a contest of the first kind the newer walk must win every contested read. In one of the
  // second kind the older walk must win from the second edge after the chain read of its lane's
  // next walk on, and reads before then are not judged. The RTL ranks that lane as draining from
  // the first such edge, so the second leaves one edge of margin.
  //
  // TOKEN_CYCLES covers the test stage, the token register and the queue head. The rank run on the
  // RTL reads the rows of every hit that meets no contest exactly 4 edges after its chain read.
  localparam int TOKEN_CYCLES = 4;

  function automatic longint edge_cycle(realtime time_ns);
    return longint'(time_ns / period_ns + 0.5);
  endfunction

  // The logs are in time order, so a search starts at the first read from the given edge on
  function automatic int first_read_from(ref realtime times [$], input longint from);
    int low = 0;
    int high = times.size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (edge_cycle(times[middle]) < from) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic longint find_chain_read(int candidate, longint after);
    for (int index = first_read_from(macro_watch::chain_read_times, after + 1);
         index < macro_watch::chain_read_times.size(); index++)
      if (macro_watch::chain_read_banks[index] == candidate % 4
          && macro_watch::chain_read_words[index] == 11'(candidate >> 3))
        return edge_cycle(macro_watch::chain_read_times[index]);
    return -1;
  endfunction

  function automatic longint find_window_read(int bank, int row, longint from);
    for (int index = first_read_from(macro_watch::window_read_times, from);
         index < macro_watch::window_read_times.size(); index++)
      if (macro_watch::window_read_banks[index] == bank
          && macro_watch::window_read_addresses[index] == 6'(row >> 3))
        return edge_cycle(macro_watch::window_read_times[index]);
    return -1;
  endfunction

  function automatic void check_contests(int first_beat);
    longint contested_total [2] = '{0, 0};
    for (int contest = 0; contest < CONTESTS; contest++) begin
      int     kind = contest / PAIRS;
      int     bank = contest % PAIRS;
      int     counts [2] = bench.contest_hit_counts[kind];
      longint last_chain = -1;
      longint drains = -1;
      longint waits [2][CONTEST_HITS_MAX];
      longint reads [2][CONTEST_HITS_MAX][2];
      longint contested = 0;

      // Chain reads and row reads of every hit
      for (int side = 0; side < 2; side++) begin
        int     position = bench.contest_positions[contest][side];
        longint chain = take_cycles[first_beat + (position + 31) / 16];
        longint served = -1;
        for (int hit = 0; hit < counts[side]; hit++) begin
          int candidate = bench.contest_hits[contest][side][hit];
          chain = find_chain_read(candidate, chain);
          if (chain < 0) begin
            fail($sformatf("window ranking: no chain read of hit %0d of the walk of %0d", candidate, position));
            return;
          end
          waits[side][hit] = (hit > 0 && served + 1 > chain + TOKEN_CYCLES) ? served + 1 : chain + TOKEN_CYCLES;
          for (int half = 0; half < 2; half++) begin
            reads[side][hit][half] = find_window_read(bank + half, (candidate >> 5) + half, waits[side][hit]);
            if (reads[side][hit][half] < 0) begin
              fail($sformatf("window ranking: row %0d of hit %0d of the walk of %0d was not read",
                             (candidate >> 5) + half, candidate, position));
              return;
            end
          end
          served = (reads[side][hit][0] > reads[side][hit][1]) ? reads[side][hit][0] : reads[side][hit][1];
        end
        if (side == 0) last_chain = chain;
      end

      // Start of the older lane's next walk, which follows the older walk's last chain read
      if (kind) begin
        drains = find_chain_read(bench.contest_next_candidates[contest], last_chain);
        if (drains < 0) begin
          fail($sformatf("window ranking: no chain read of the walk of %0d", bench.contest_positions[contest][2]));
          return;
        end
        drains += 2;
      end

      // Reads of one walk while a hit of the other waits on the same bank
      for (int side = 0; side < 2; side++) begin
        for (int hit = 1; hit < counts[side]; hit++) begin
          for (int half = 0; half < 2; half++) begin
            for (int other = 0; other < counts[1 - side]; other++) begin
              longint read = reads[1 - side][other][half];
              int     won = (bench.contest_hits[contest][1 - side][other] >> 5) + half;
              int     waited = (bench.contest_hits[contest][side][hit] >> 5) + half;
              if (read < waits[side][hit] || read >= reads[side][hit][half]) continue;
              if (kind && read < drains) continue;
              contested++;
              if (kind == 0 && side == 1)
                fail($sformatf("window ranking: bank %0d read row %0d of the walk of %0d at cycle %0d %s %0d",
                               bank + half, won, bench.contest_positions[contest][0], read,
                               "while the newer walk waited for row", waited));
              if (kind == 1 && side == 0)
                fail($sformatf("window ranking: bank %0d read row %0d of the walk of %0d at cycle %0d %s %0d",
                               bank + half, won, bench.contest_positions[contest][1], read,
                               "while the draining walk waited for row", waited));
            end
          end
        end
      end
      if (contested == 0)
        fail($sformatf("window ranking: the contest of the walks of %0d and %0d had no judged read",
                       bench.contest_positions[contest][0], bench.contest_positions[contest][1]));
      contested_total[kind] += contested;
    end
    $display("window ranking: %0d contested reads won by the newer walk and %0d by the draining one in %0d contests",
             contested_total[0], contested_total[1], CONTESTS);
  endfunction

  task automatic run_rank();
    int length = BLOCK_MAX;
    int first_beat;

    // The contest block must be the first after reset
    if (!bench.plant_contests(length)) fail("no contest block was found without stray grams");
    macro_watch::read_log = 1;
    bench.push_config(64, 4, 33, 14);
    first_beat = bench.drive_q.size();
    bench.push_block(length);
    wait_drained();
    macro_watch::read_log = 0;
    check_contests(first_beat);

    // A packet while idle, then a short block at its settings
    wait_cycles(300);
    bench.push_config(16, 5, 20, 12);
    wait_cycles(300);
    bench.gen_repeats(200, 8, 30, 150, 20);
    bench.push_block(bench.gen_length);
  endtask

  task automatic run_config();
    int depths [6] = '{1, 64, 0, 100, 32, 7};
    int mins [6] = '{4, 5, 6, 2, 7, 5};
    int stops [6] = '{5, 32, 33, 3, 40, 12};
    int windows [6] = '{8, 10, 12, 14, 5, 15};
    longint base;
    out_stall_percent = 10;
    out_burst_max = 4;

    // Settings across their ranges and past them, each with an ignored packet inside the block.
    // The first block opens after a drain and carries its packet right behind its first beat.
    for (int index = 0; index < 6; index++) begin
      bench.push_config(depths[index], mins[index], stops[index], windows[index]);
      if (windows[index] == 12) bench.gen_repeats(5000, 64, 25, 5000, 40);
      else bench.gen_repeats(1200, (index % 2) ? 4 : 64, 35, 3000, 40);
      bench.push_block(bench.gen_length, 0, index + 1);
    end
    wait_drained();

    // Minimum match changes while the earlier lists are held back
    out_stall_percent = 0;
    base = out_beats;
    bench.push_config(32, 4, 32, 14);
    bench.gen_repeats(1500, 8, 30, 1000, 36);
    bench.push_block(bench.gen_length);
    bench.push_config(32, 6, 32, 14);
    bench.push_block(bench.gen_length, 0, 3);
    while (out_beats < base + 400) @(posedge core_clock);
    out_hold_low = 1;
    wait_cycles(3000);
    out_hold_low = 0;
    bench.push_config(1, 5, 5, 9);
    bench.push_block(bench.gen_length);
    wait_drained();

    // Fast walks over near repeats, so walks start as soon as their chain entries are written.
    // Each block follows different data, so an entry read too early shows as a wrong list.
    for (int index = 0; index < 4; index++) begin
      bench.push_config(index < 2 ? 1 : 2, 4, 5, 14);
      bench.gen_repeats(1500, 3 + index, 70, 1 + index, 40);
      bench.push_block(bench.gen_length);
    end

    // Short blocks of every length modulo 8 that end in a run of one byte, so the last walks
    // need the chain entries that only the block's final flush writes
    for (int index = 0; index < 8; index++) begin
      bench.push_config(index % 2 + 1, 4, 5, 14);
      bench.gen_repeats(300 + 9 * index, 3 + index % 4, 70, 1 + index % 4, 40);
      for (int offset = 1; offset <= 12; offset++)
        bench.gen[bench.gen_length - offset] = 8'(8'h41 + index);
      bench.push_block(bench.gen_length);
    end
    wait_drained();

    // A packet after an empty block, both while idle, then changes under stalls
    wait_cycles(300);
    bench.push_beat('0, 16'h0000, 0, 1);
    wait_cycles(300);
    bench.push_config(64, 4, 33, 14);
    wait_cycles(300);
    bench.in_gap_percent = 20;
    bench.in_gap_max = 3;
    out_stall_percent = 30;
    out_burst_max = 8;
    bench.gen_repeats(1000, 2, 20, 200, 40);
    bench.push_block(bench.gen_length);
    bench.push_config(3, 6, 20, 11);
    bench.push_block(bench.gen_length);

    // A stop length of 5 under a minimum match of 6 is raised to 6, so the walk of 560 passes its
    // 5-byte nearest candidate, which the output skips, and reaches the 20-byte one at 10.
    bench.push_config(32, 6, 5, 14);
    bench.gen_short_first(600, 560);
    bench.push_block(bench.gen_length);
    require_list("stop length under the minimum match", 560, 20, 550);
  endtask

  task automatic run_reset();
    byte unsigned saved [GEN_MAX];
    int saved_length;
    longint base;
    real fractions [6] = '{0.1, 0.3, 0.5, 0.7, 0.85, 0.0};
    bench.in_gap_percent = 15;
    bench.in_gap_max = 3;
    out_stall_percent = 20;
    out_burst_max = 5;

    // Mid-block with the stream valid, after settings that the reset must clear
    bench.in_gap_percent = 0;
    bench.push_config(8, 6, 12, 10);
    bench.gen_repeats(3000, 32, 30, 2000, 40);
    saved = bench.gen;
    saved_length = bench.gen_length;
    bench.push_block(saved_length);
    wait_accepted(90);
    reset_fall(0.45);
    if (!valid_at_fall) fail("the stream was not valid when reset fell");
    $display("reset fell with the stream valid after %0d beats had left", out_beats_at_fall);

    // The next block waits on the bus through reset and the sweep.
    bench.gen = saved;
    bench.push_block(saved_length);
    bench.in_gap_percent = 15;
    wait_cycles(5);
    reset_rise(0.55);
    while (first_ready_cycle < 0) @(posedge core_clock);
    if (first_take_cycle != first_ready_cycle)
      fail("the first beat after reset was not taken when s_axis_tready first rose");
    $display("s_axis_tready rose %0d cycles after reset", first_ready_cycle - release_cycle);
    wait_drained();

    // Reset while idle, and idle again after the sweep
    wait_cycles(300);
    reset_fall(0.5);
    wait_cycles(4);
    reset_rise(0.5);
    wait_cycles(400);

    // Output backed up at reset
    bench.gen_repeats(2000, 8, 30, 1000, 40);
    saved = bench.gen;
    saved_length = bench.gen_length;
    base = out_beats;
    bench.push_block(saved_length);
    while (out_beats < base + 300) @(posedge core_clock);
    out_hold_low = 1;
    wait_cycles(1500);
    reset_fall(0.3);
    bench.gen = saved;
    bench.push_block(saved_length);
    wait_cycles(3);
    out_hold_low = 0;
    reset_rise(0.7);
    wait_drained();

    // Reset while a packet waits for the earlier lists to leave
    bench.in_gap_percent = 0;
    bench.gen_repeats(1500, 8, 30, 1000, 40);
    base = out_beats;
    bench.push_block(bench.gen_length);
    bench.push_config(4, 6, 5, 8);
    bench.push_block(bench.gen_length);
    while (out_beats < base + 200) @(posedge core_clock);
    out_hold_low = 1;
    wait_cycles(800);
    reset_fall(0.35);
    bench.push_block(bench.gen_length);
    wait_cycles(3);
    out_hold_low = 0;
    reset_rise(0.65);
    wait_drained();

    // Reset again during the head sweep
    bench.gen_random(700, 256);
    bench.push_block(bench.gen_length);
    wait_cycles(100);
    reset_fall(0.5);
    wait_cycles(4);
    reset_rise(0.5);
    wait_cycles(60);
    reset_fall(0.5);
    bench.gen_repeats(900, 16, 30, 800, 30);
    bench.push_block(bench.gen_length);
    wait_cycles(2);
    reset_rise(0.5);
    wait_drained();

    // Reset at several points of the cycle, the last 3 ps before an edge. Each fall comes once
    // just after backed-up lists are released, and once as a block's first beats are taken.
    fractions[5] = 1.0 - 0.003 / cycle_ns;
    bench.in_gap_percent = 0;
    out_stall_percent = 0;
    foreach (fractions[index]) begin
      bench.gen_repeats(2500, 16, 30, 2000, 30);
      base = out_beats;
      bench.push_block(bench.gen_length);
      while (out_beats < base + 40) @(posedge core_clock);
      out_hold_low = 1;
      wait_cycles(300);
      out_hold_low = 0;
      reset_fall(fractions[index]);
      wait_cycles(2);
      reset_rise(0.5);

      bench.push_block(bench.gen_length);
      wait_accepted(1);
      reset_fall(fractions[index]);
      wait_cycles(2);
      reset_rise(0.5);
    end
    $display("%0d output and %0d stream beats were taken between a fall of rst_n and the close",
             closing_out_beats, closing_in_beats);
    if (closing_out_beats == 0) fail("no output beat was taken between a fall of rst_n and the close");
    if (closing_in_beats == 0) fail("no stream beat was taken between a fall of rst_n and the close");

    // Test mode with scan_en low. The core runs on scan_clk alone while clk keeps running,
    // so an edge of clk that reached the core would take a beat twice or lose an output.
    reset_fall(0.4);
    test_mode = 1;
    cycle_ns = period_ns * 10.0;
    wait_cycles(4);
    bench.gen_repeats(800, 16, 30, 600, 30);
    bench.push_block(bench.gen_length);
    bench.push_config(6, 5, 10, 9);
    bench.push_block(bench.gen_length);
    reset_rise(0.6);
    while (first_ready_cycle < 0) @(posedge core_clock);
    if (first_take_cycle != first_ready_cycle)
      fail("the first beat after reset in test mode was not taken when s_axis_tready first rose");
  endtask

  task automatic run_edges();
    bench.in_gap_percent = 10;
    bench.in_gap_max = 2;
    out_stall_percent = 10;
    out_burst_max = 3;

    // Tiny blocks, an empty block and every short last beat
    for (int length = 1; length <= 5; length++) begin
      bench.gen_random(length, 256);
      bench.push_block(length);
    end
    bench.push_beat('0, 16'h0000, 0, 1);
    bench.gen_random(5, 2);
    bench.push_block(5, 1);
    for (int tail = 0; tail <= 16; tail++) begin
      bench.gen_repeats(32 + tail, 4, 30, 40, 20);
      bench.push_block(bench.gen_length, tail == 0);
    end
    for (int length = 6; length <= 12; length++) begin
      bench.gen_random(length, 2);
      bench.push_block(length);
    end
    bench.gen_text(300);
    for (int index = 0; index < 40; index++) bench.gen[index + 260] = bench.gen[index];
    bench.push_block(300);

    // Exactly 16 KB ending on a full beat, then again with an empty last beat
    bench.gen_repeats(BLOCK_MAX, 256, 8, 16000, 40);
    for (int index = 0; index < 40; index++) bench.gen[BLOCK_MAX - 40 + index] = bench.gen[index];
    bench.push_block(BLOCK_MAX);
    bench.push_block(BLOCK_MAX, 1);
  endtask

  // Stream and expected beats written by the reference model
  logic [147:0] golden_in [GOLDEN_IN_MAX];
  logic [131:0] golden_out [GOLDEN_OUT_MAX];

  task automatic run_golden_case(string name);
    string in_file = {"tests/cases/", name, ".in.hex"};
    string out_file = {"tests/cases/", name, ".out.hex"};
    int handle;
    int beats = 0;
    int expected = 0;
    int offset;

    handle = $fopen(in_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", in_file});
      return;
    end
    $fclose(handle);
    handle = $fopen(out_file, "r");
    if (handle == 0) begin
      fail({"cannot open ", out_file});
      return;
    end
    $fclose(handle);
    for (int index = 0; index < GOLDEN_IN_MAX; index++) golden_in[index] = '0;
    for (int index = 0; index < GOLDEN_OUT_MAX; index++) golden_out[index] = '0;
    $readmemh(in_file, golden_in);
    $readmemh(out_file, golden_out);

    // Every case starts from the default settings, as the model does, whatever the case before it
    // left behind. The packet is not counted as one of the case's beats.
    bench.push_config(32, 4, 32, 14);
    offset = bench.expect_q.size();
    while (beats < GOLDEN_IN_MAX && golden_in[beats][147] === 1'b1) begin
      bench.push_beat(golden_in[beats][127:0], golden_in[beats][143:128], golden_in[beats][145],
                      golden_in[beats][144]);
      beats++;
    end
    while (expected < GOLDEN_OUT_MAX && golden_out[expected][131] === 1'b1) expected++;
    if (beats == 0) fail({"no stream beat in ", in_file});

    // The bench model must give exactly the file's beats.
    if (bench.expect_q.size() - offset != expected)
      fail($sformatf("%s: the bench model gives %0d beats, the file %0d", name,
                     bench.expect_q.size() - offset, expected));
    for (int index = 0; index < expected; index++) begin
      if (bench.expect_q[offset + index] !== golden_out[index][127:0])
        fail($sformatf("%s: the bench model and the file differ at beat %0d\n  model %s\n  file  %s",
                       name, index, beat_text(bench.expect_q[offset + index]),
                       beat_text(golden_out[index][127:0])));
    end
    $display("%s: %0d stream beats, %0d expected beats, the bench model agrees", name, beats, expected);
  endtask

  task automatic run_golden();
    string names [6] = '{"text", "repeat", "config", "packets", "edges", "far"};

    bench.in_gap_percent = 10;
    bench.in_gap_max = 3;
    out_stall_percent = 15;
    out_burst_max = 4;
    foreach (names[index]) begin
      run_golden_case(names[index]);
      wait_drained();
      $display("%s: drained at cycle %0d", names[index], cycle);
    end
  endtask

  task automatic run_random();
    for (int block = 0; block < 24; block++) begin
      bench.in_gap_percent = bench.rnd_range(0, 40);
      bench.in_gap_max = bench.chance(15) ? bench.rnd_range(20, 80) : bench.rnd_range(1, 8);
      out_stall_percent = bench.chance(30) ? 0 : bench.rnd_range(5, 50);
      out_burst_max = bench.rnd_range(1, 20);
      if (bench.chance(70)) bench.push_random_config();
      bench.push_random_block(bench.chance(10) ? 5000 : 1000);
      if (bench.chance(25)) wait_drained();
    end
  endtask

  // ---------------------------------------------------------------------
  // Main

  initial begin
    string period_text;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    if (period_ns <= 0.0) period_ns = 1.0;
    cycle_ns = period_ns;
    bench = new();
    bench.seed_from(seed, test_name);
    macro_watch::chain_log = 1;
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk_rise_time = $realtime;
        clk = 1;
        #(period_ns / 2.0);
        clk = 0;
      end
      forever begin
        #(period_ns * 5.0);
        if (!scan_clk) scan_clk_rise_time = $realtime;
        scan_clk = ~scan_clk;
      end
      cycle_loop();
    join_none

    start_reset();
    case (test_name)
      "workload": run_workload();
      "stalls":   run_stalls();
      "turnover": run_turnover();
      "drain":    run_drain();
      "rank":     run_rank();
      "config":   run_config();
      "reset":    run_reset();
      "edges":    run_edges();
      "golden":   run_golden();
      "random":   run_random();
      default:    fail({"unknown test ", test_name});
    endcase
    finish_pass();
  end

endmodule
