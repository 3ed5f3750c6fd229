  // WORKLOAD

  // Four families of symbol sets stand for text, markup, numbers and binary data.
  function automatic void family_symbols(int family, ref int binary[$], ref int symbols[$]);
    string letters;
    symbols.delete();
    case (family)
      0: letters = " etaoinshrdlcumwfgypbvkjxqz";
      1: letters = "<>/=\"' divspanclhref";
      2: letters = "0123456789.,:;-+ ";
      default: letters = "";
    endcase
    for (int i = 0; i < letters.len(); i++)
      symbols.push_back(int'(letters[i]));
    if (family == 3)
      symbols = binary;
  endfunction

  function automatic metablock_stimulus workload_block();
    metablock_stimulus block;
    int contexts[$];
    int binary[$];
    int symbols[$];
    int weight[16];
    int weight_sum;
    int share;
    int remaining;
    int other;
    int held;

    block = new();
    pick_contexts(16, contexts);
    pick_symbols(48, binary);
    foreach (binary[i])
      binary[i] = 128 + binary[i] / 2;
    weight_sum = 0;
    foreach (weight[i]) begin
      weight[i] = $urandom_range(1, 4);
      weight_sum += weight[i];
    end

    block.add_config(4, 0);
    remaining = 2048;
    foreach (contexts[i]) begin
      share = (i == 15) ? remaining : 2048 * weight[i] / weight_sum;
      remaining -= share;
      family_symbols(i % 4, binary, symbols);
      repeat (3) begin
        other = $urandom_range(symbols.size() - 2);
        held = symbols[other];
        symbols[other] = symbols[other + 1];
        symbols[other + 1] = held;
      end
      while (symbols.size() > share || (symbols.size() > 8 && $urandom_range(3) == 0))
        void'(symbols.pop_back());
      block.add_skewed_counts(contexts[i], symbols, share);
    end
    block.shuffle_pool();
    block.emit_pool(4, 1);
    block.finish();
    return block;
  endfunction

  task automatic test_workload();
    metablock_stimulus blocks[$];
    int blocks_total;
    int worst;
    int found;

    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    blocks_total = 4;
    repeat (blocks_total)
      blocks.push_back(workload_block());

    // Counting of N+1 goes ahead of coding of N
    send_pass(blocks[0], 0);
    for (int n = 0; n < blocks_total; n++) begin
      if (n + 1 < blocks_total)
        send_pass(blocks[n + 1], 0);
      send_pass(blocks[n], 1);
    end
    wait_drained(400000);

    worst = 0;
    for (int n = 0; n < blocks_total; n++) begin
      found = -1;
      foreach (status_block[i])
        if (status_block[i] == n)
          found = status_cycles[i];
      if (found <= 0)
        fail($sformatf("no count-to-build figure for meta-block %0d", n));
      note($sformatf("workload: meta-block %0d count-to-build %0d cycles", n, found));
      if (n > 0 && found > worst)
        worst = found;
    end
    note($sformatf("FIGURE metablock_cycles %0d", worst));
    finish_test(20000);
  endtask

  // RANDOM

  function automatic token_t random_config();
    int limit;
    int threshold;
    int roll;
    limit = ($urandom_range(9) == 0) ? (($urandom_range(1) == 0) ? 0 : $urandom_range(17, 31))
                                     : $urandom_range(1, 16);
    roll = $urandom_range(4);
    threshold = (roll < 2) ? 0 : (roll < 4) ? $urandom_range(20000) : $urandom_range(22'h3fffff);
    return config_token(limit, threshold);
  endfunction

  function automatic metablock_stimulus random_block();
    metablock_stimulus block;
    int contexts[$];
    int symbols[$];
    int shared[$];
    int context_count;
    int roll;

    block = new();
    roll = $urandom_range(99);
    context_count = (roll < 5)  ? 0 :
                    (roll < 40) ? $urandom_range(1, 4) :
                    (roll < 85) ? $urandom_range(5, 12) : $urandom_range(13, 16);
    pick_contexts(context_count, contexts);
    pick_symbols($urandom_range(1, 40), shared);
    foreach (contexts[i]) begin
      roll = $urandom_range(19);
      if (roll < 5)
        symbols = shared;
      else if (roll == 5)
        pick_symbols(256, symbols);
      else
        pick_symbols($urandom_range(1, 40), symbols);
      block.add_skewed_counts(contexts[i], symbols, symbols.size() + $urandom_range(80));
    end
    block.shuffle_pool();

    if ($urandom_range(9) < 7)
      block.add(random_config());
    if ($urandom_range(9) < 2)
      block.add_code_only(random_config());
    block.emit_pool($urandom_range(6), $urandom_range(3));
    if ($urandom_range(9) < 2)
      block.add(random_config());

    // Occasional protocol errors
    if ($urandom_range(11) == 0)
      block.add(reserved_token($urandom_range(5, 7)));
    if ($urandom_range(11) == 0)
      block.add(precoded_token($urandom_range(47, 63), 46'(random_bits64())));
    if ($urandom_range(11) == 0)
      block.add_code_only(literal_token($urandom_range(63), $urandom_range(255)));
    block.finish();
    return block;
  endfunction

  task automatic test_random();
    metablock_stimulus blocks[$];
    int blocks_total;
    int counted;
    int coded;

    noise_fields = 1'b1;
    blocks_total = $urandom_range(5, 7);
    repeat (blocks_total)
      blocks.push_back(random_block());

    // Never more than two meta-blocks counted ahead of coding
    counted = 0;
    coded = 0;
    while (coded < blocks_total) begin
      if (counted < blocks_total && (counted == coded || (counted == coded + 1 && $urandom_range(1) == 1))) begin
        send_pass(blocks[counted], 0);
        counted++;
      end else begin
        send_pass(blocks[coded], 1);
        coded++;
      end
    end

    // Back-pressure and gaps change every few thousand cycles
    fork
      forever begin
        gap_percent = ($urandom_range(3) == 0) ? 0 : $urandom_range(60);
        ready_mode = $urandom_range(READY_ALWAYS, READY_BURSTS);
        ready_percent = $urandom_range(10, 95);
        burst_low = $urandom_range(1, 16);
        burst_high = $urandom_range(1, 16);
        wait_core($urandom_range(500, 4000));
      end
    join_none
    finish_test(200000);
  endtask

  // LIMITS

  // Sixteen groups of four contexts on their own 16 symbols, two identical pairs in each group.
  // Every best partner stays inside its group, which keeps the re-evaluation after each merge short.
  function automatic metablock_stimulus grouped_block();
    metablock_stimulus block;
    int contexts[$];
    int count[16];

    block = new();
    pick_contexts(64, contexts);
    block.add_config(16, 0);
    for (int group = 0; group < 16; group++)
      for (int pair = 0; pair < 2; pair++) begin
        for (int s = 0; s < 16; s++)
          count[s] = ($urandom_range(2) == 0) ? 0 : $urandom_range(1, 4);
        count[pair] = 3;
        for (int s = 0; s < 16; s++) begin
          block.add_counts(contexts[4 * group + 2 * pair], 16 * group + s, count[s]);
          block.add_counts(contexts[4 * group + 2 * pair + 1], 16 * group + s, count[s]);
        end
      end
    block.shuffle_pool();
    block.emit_pool(5, 1);
    block.finish();
    return block;
  endfunction

  function automatic metablock_stimulus small_block(int context_count, int limit);
    metablock_stimulus block;
    int contexts[$];
    int symbols[$];

    block = new();
    pick_contexts(context_count, contexts);
    block.add_config(limit, 0);
    foreach (contexts[i]) begin
      pick_symbols($urandom_range(2, 12), symbols);
      block.add_skewed_counts(contexts[i], symbols, symbols.size() + $urandom_range(30));
    end
    block.shuffle_pool();
    block.emit_pool(3, 1);
    block.finish();
    return block;
  endfunction

  // Fibonacci counts on 17 symbols make a 16-bit code before length limiting
  function automatic metablock_stimulus fibonacci_block();
    metablock_stimulus block;
    int symbols[$];
    int previous;
    int current;
    int next;

    block = new();
    block.add_config(16, 0);
    pick_symbols(17, symbols);
    previous = 0;
    current = 1;
    foreach (symbols[i]) begin
      block.add_counts(21, symbols[i], current);
      next = previous + current;
      previous = current;
      current = next;
    end
    block.add_skewed_counts(44, '{65, 66, 67, 68}, 40);
    block.shuffle_pool();
    block.emit_pool(16, 1);
    block.finish();
    return block;
  endfunction

  function automatic metablock_stimulus empty_block();
    metablock_stimulus block;
    block = new();
    block.add_config(16, 0);
    repeat (4)
      block.add_random_precoded();
    block.add_status();
    block.add_random_precoded();
    block.finish();
    return block;
  endfunction

  function automatic metablock_stimulus single_symbol_block();
    metablock_stimulus block;
    int contexts[$];
    block = new();
    block.add_config(16, 0);
    pick_contexts(10, contexts);
    foreach (contexts[i])
      block.add_counts(contexts[i], (i < 3) ? 97 : $urandom_range(255), $urandom_range(1, 40));
    block.shuffle_pool();
    block.emit_pool(4, 1);
    block.finish();
    return block;
  endfunction

  // Identical and proportional histograms give zero merge costs that tie
  function automatic metablock_stimulus tie_block();
    metablock_stimulus block;
    int base[8] = '{3, 5, 1, 9, 2, 7, 4, 6};
    int contexts[8] = '{2, 17, 33, 40, 41, 50, 58, 63};
    int scale[8] = '{1, 1, 1, 2, 3, 1, 2, 1};

    block = new();
    block.add_config(2, 0);
    for (int i = 0; i < 8; i++)
      for (int s = 0; s < 8; s++)
        block.add_counts(contexts[i], (i == 7) ? 200 + s : 32 + 11 * s, base[s] * scale[i]);
    block.shuffle_pool();
    block.emit_pool(0, 1);
    block.finish();
    return block;
  endfunction

  // Two pairs of equal merge cost on their own symbols, the second pair a relabelled copy of the first.
  // One merge is allowed, so the tie rule of the minimum search decides which pair it takes.
  function automatic metablock_stimulus equal_pairs_block(int first[4], int second[4]);
    metablock_stimulus block;
    int contexts[4] = '{5, 12, 40, 51};
    block = new();
    block.add_config(3, 0);
    for (int pair = 0; pair < 2; pair++)
      for (int s = 0; s < 4; s++) begin
        block.add_counts(contexts[2 * pair], 10 + 90 * pair + s, first[s]);
        block.add_counts(contexts[2 * pair + 1], 10 + 90 * pair + s, second[s]);
      end
    block.shuffle_pool();
    block.emit_pool(0, 1);
    block.finish();
    return block;
  endfunction

  // Context 20 costs the same with 30 as with 45, and all three best partners tie, so both the
  // partner rule and the minimum rule decide the one merge.
  function automatic metablock_stimulus equal_partners_block();
    metablock_stimulus block;
    block = new();
    block.add_config(2, 0);
    block.add_counts(20, 120, 4);
    block.add_counts(20, 121, 4);
    block.add_counts(30, 120, 2);
    block.add_counts(45, 121, 2);
    block.shuffle_pool();
    block.emit_pool(0, 1);
    block.finish();
    return block;
  endfunction

  function automatic metablock_stimulus full_alphabet_block();
    metablock_stimulus block;
    int contexts[4] = '{0, 16, 35, 63};
    block = new();
    block.add_config(16, 0);
    block.add_code_only(status_token());
    foreach (contexts[i])
      for (int s = 0; s < 256; s++)
        block.add_counts(contexts[i], s, $urandom_range(1, 3));
    block.shuffle_pool();
    block.emit_pool(8, 0);
    block.finish();
    return block;
  endfunction

  // Lane arithmetic at a kept carry. Of four contexts, the fourth lane takes the pair of the second and third
  // in the first pair sweep. They are twins of 4,150 literals each, so their running total carries into bit 13
  // once, and they must merge. Their literals alternate between the two banks, which counted 8,300 literals
  // about 4,500 cycles sooner than one context in one bank.
  function automatic metablock_stimulus lane_total_block();
    metablock_stimulus block;
    block = new();
    block.add_config(3, 0);
    block.add_counts(2, 30, 3);
    block.add_counts(2, 31, 2);
    block.add_counts(2, 32, 1);
    for (int s = 40; s < 44; s++)
      block.add_counts(13, s, 1);
    block.shuffle_pool();
    block.emit_pool(0, 1);
    for (int i = 0; i < 4150; i++) begin
      block.add_literal(6, 64 + i / 2075);
      block.add_literal(9, 64 + i / 2075);
    end
    block.finish();
    return block;
  endfunction

  // Of five contexts, the eighth job of the first pair sweep is the third and fourth, one from each lane channel
  // (banks 4 and 8). They are twins, so they must merge, and symbol 50 sums 8 and 8, which carries out of
  // bit 3 with nothing to propagate in bits 4 to 7.
  function automatic metablock_stimulus lane_channel_block();
    metablock_stimulus block;
    int contexts[5] = '{1, 2, 4, 24, 33};
    block = new();
    block.add_config(4, 0);
    foreach (contexts[i])
      if (i == 2 || i == 3) begin
        block.add_counts(contexts[i], 50, 8);
        block.add_counts(contexts[i], 51, 3);
        block.add_counts(contexts[i], 52, 5);
      end else begin
        block.add_counts(contexts[i], 100 + 2 * i, 2);
        block.add_counts(contexts[i], 101 + 2 * i, 1);
      end
    block.shuffle_pool();
    block.emit_pool(0, 1);
    block.finish();
    return block;
  endfunction

  task automatic test_limits();
    metablock_stimulus wide;
    metablock_stimulus middle;
    metablock_stimulus narrow;
    metablock_stimulus blocks[$];
    int first_status;

    gap_percent = 5;
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // 64 contexts to 16 clusters, then fewer contexts down to a limit of 1
    wide = grouped_block();
    middle = small_block(8, 5);
    narrow = small_block(6, 1);
    send_pass(wide, 0);
    send_pass(middle, 0);
    send_pass(wide, 1);
    send_pass(narrow, 0);
    send_pass(middle, 1);
    send_pass(narrow, 1);
    wait_drained(1500000);
    note($sformatf("limits: 64, 8 and 6 contexts done at cycle %0d, count-to-build %0d, %0d and %0d cycles",
                   core_cycles, status_cycles[0], status_cycles[1], status_cycles[2]));

    // Length limiting, and an empty meta-block between two ordinary ones
    blocks = '{fibonacci_block(), empty_block(), small_block(3, 16)};
    send_pass(blocks[0], 0);
    send_pass(blocks[1], 0);
    send_pass(blocks[0], 1);
    send_pass(blocks[2], 0);
    send_pass(blocks[1], 1);
    send_pass(blocks[2], 1);

    // Single-symbol clusters and ties
    blocks = '{single_symbol_block(), tie_block(), equal_pairs_block('{4, 2, 1, 0}, '{3, 3, 0, 2}),
               equal_pairs_block('{5, 3, 1, 0}, '{5, 3, 1, 0}), equal_partners_block()};
    foreach (blocks[i]) begin
      send_pass(blocks[i], 0);
      send_pass(blocks[i], 1);
    end
    wait_drained(300000);
    note($sformatf("limits: length limiting, empty, single-symbol and tie meta-blocks done at cycle %0d",
                   core_cycles));

    // 256-symbol clusters coded right behind the next counting pass
    blocks = '{full_alphabet_block(), small_block(2, 16)};
    first_status = status_block.size();
    send_pass(blocks[0], 0);
    send_pass(blocks[1], 0);
    send_pass(blocks[0], 1);
    send_pass(blocks[1], 1);
    wait_drained(300000);
    if (status_block.size() <= first_status)
      fail("no status reply from the 256-symbol meta-block");
    else
      note($sformatf("limits: 256-symbol clusters, count-to-build %0d cycles, tree build not visible alone",
                     status_cycles[first_status]));

    // Carries in the cost lanes
    blocks = '{lane_total_block(), lane_channel_block()};
    send_pass(blocks[0], 0);
    send_pass(blocks[1], 0);
    send_pass(blocks[0], 1);
    send_pass(blocks[1], 1);
    wait_drained(100000);
    note($sformatf("limits: lane carry meta-blocks done at cycle %0d, count-to-build %0d and %0d cycles",
                   core_cycles, status_cycles[status_cycles.size() - 2], status_cycles[status_cycles.size() - 1]));
    finish_test(20000);
  endtask

  // ERRORS

  task automatic test_errors();
    metablock_stimulus orphan;
    metablock_stimulus first;
    metablock_stimulus second;
    metablock_stimulus bare;
    metablock_stimulus after_bare;
    metablock_stimulus tiny;
    metablock_stimulus long_pass;
    int contexts[5] = '{1, 12, 28, 45, 60};

    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 70;

    // A coding pass with nothing counted is dropped whole
    orphan = new();
    orphan.add_literal(1, 1);
    orphan.add_precoded(12, 46'hfff);
    orphan.add_status();
    orphan.finish();
    send_pass(orphan, 1);

    // Reserved kinds and bad configurations in a counting pass
    first = new();
    first.add_config(2, 0);
    first.add(reserved_token(5));
    first.add_count_only(config_token(0, 100));
    first.add_count_only(config_token(17, 0));
    first.add_count_only(config_token(31, 5));
    first.add_count_only(precoded_token(63, 46'h1));
    foreach (contexts[i])
      first.add_skewed_counts(contexts[i], '{10 + i, 20 + i, 30, 40, 50}, 12 + 3 * i);
    first.shuffle_pool();
    first.emit_pool(4, 0);

    // Coding-pass errors, each followed by a status request
    first.add_code_only(status_token());
    first.add_code_only(config_token(16, 0));
    first.add_code_only(reserved_token(6));
    first.add_code_only(status_token());
    first.add_code_only(literal_token(2, 10));
    first.add_code_only(status_token());
    first.add_code_only(literal_token(1, 200));
    first.add_code_only(status_token());
    first.add_code_only(precoded_token(47, 46'h3));
    first.add_code_only(status_token());
    first.add_code_only(precoded_token(63, 46'h5));
    first.add_code_only(reserved_token(7));
    first.add_code_only(precoded_token(46, 46'h2aaa_aaaa_aaaa));
    first.add_code_only(literal_token(12, 30));
    first.finish();

    // Configuration in both passes while the other meta-block clusters
    second = small_block(4, 1);
    bare = new();
    bare.add_config(3, 0);
    bare.add_random_precoded();
    bare.add_count_only(config_token(0, 0));
    bare.add_random_precoded();
    bare.add_status();
    bare.finish();
    after_bare = new();
    for (int i = 0; i < 7; i++)
      after_bare.add_skewed_counts(3 + 8 * i, '{i, i + 1, 100}, 9 + i);
    after_bare.shuffle_pool();
    after_bare.emit_pool(2, 1);
    after_bare.finish();

    send_pass(first, 0);
    send_pass(second, 0);
    send_pass(first, 1);
    send_pass(bare, 0);
    send_pass(second, 1);
    send_pass(after_bare, 0);
    send_pass(bare, 1);
    send_pass(after_bare, 1);
    wait_drained(300000);
    note($sformatf("errors: protocol errors and configuration ordering done at cycle %0d", core_cycles));

    // Bank reuse: tiny counting passes each followed at once by their coding pass
    repeat (3) begin
      tiny = new();
      tiny.add_literal($urandom_range(63), $urandom_range(255));
      tiny.add_status();
      tiny.finish();
      send_pass(tiny, 0);
      send_pass(tiny, 1);
    end
    wait_drained(100000);

    // 65,537 literals, of which the last two are not counted. The 65,535th carries a symbol of its own,
    // and the 65,537th another one, so the count limit shows in the code lengths. The merge cost of
    // contexts 3 and 9 (33,024 and 32,511 literals) comes to 4,194,379 before the clamp, so with the
    // threshold at the clamp value the two clusters stay apart, and a cost that wrapped would merge them.
    long_pass = new();
    long_pass.add_config(16, 22'h3ffffe);
    for (int i = 0; i < 32511; i++) begin
      long_pass.add_count_only(literal_token(3, 7));
      long_pass.add_count_only(literal_token(9, 200));
    end
    repeat (512)
      long_pass.add_count_only(literal_token(3, 7));
    long_pass.add_count_only(literal_token(3, 8));
    long_pass.add_count_only(literal_token(9, 200));
    long_pass.add_count_only(literal_token(3, 9));
    long_pass.add_code_only(status_token());
    repeat (20) begin
      long_pass.add_code_only(literal_token(3, 7));
      long_pass.add_code_only(literal_token(9, 200));
    end
    long_pass.add_code_only(literal_token(3, 8));
    long_pass.add_code_only(literal_token(3, 9));
    long_pass.add_code_only(literal_token(3, 8));
    long_pass.add_code_only(status_token());
    long_pass.finish();
    gap_percent = 0;
    send_pass(long_pass, 0);
    send_pass(long_pass, 1);
    wait_drained(400000);
    gap_percent = 10;
    note($sformatf("errors: over-long counting pass done at cycle %0d", core_cycles));

    // Sticky bits clear with a reset
    pulse_reset(0, 20, 3, 10);
    tiny = small_block(2, 16);
    send_pass(tiny, 0);
    send_pass(tiny, 1);
    wait_drained(100000);

    // With the bits clear, a bad limit in a coding pass sets nothing, and a reserved kind in a dropped coding pass
    // sets bit 24, after a status request and, after another reset, as the pass's first token
    tiny = small_block(2, 16);
    tiny.code_tokens.push_front(config_token(0, 0));
    tiny.code_tokens.insert(tiny.code_tokens.size() - 1, config_token(17, 0));
    tiny.code_tokens.insert(tiny.code_tokens.size() - 1, status_token());
    send_pass(tiny, 0);
    send_pass(tiny, 1);
    orphan = new();
    orphan.add_status();
    orphan.add(reserved_token(6));
    orphan.add_precoded(5, 46'h15);
    orphan.finish();
    send_pass(orphan, 1);
    tiny = small_block(1, 16);
    tiny.code_tokens.push_front(status_token());
    send_pass(tiny, 0);
    send_pass(tiny, 1);
    wait_drained(100000);
    pulse_reset(0, min_reset, 0, min_reset);
    orphan = new();
    orphan.add(reserved_token(7));
    orphan.add_status();
    orphan.finish();
    send_pass(orphan, 1);
    tiny = small_block(1, 16);
    tiny.code_tokens.push_front(status_token());
    send_pass(tiny, 0);
    send_pass(tiny, 1);
    finish_test(100000);
  endtask

  // STATUS

  // Precoded fields that bring the meta-block's bit count from position to target
  function automatic void advance_bits(metablock_stimulus block, ref int position, input int target);
    int length;
    while (position < target) begin
      length = (target - position > MAX_FIELD_LENGTH) ? MAX_FIELD_LENGTH : target - position;
      block.add_code_only(precoded_token(length, 46'(random_bits64())));
      position += length;
    end
  endfunction

  function automatic void build_status_stream(ref metablock_stimulus blocks[$]);
    metablock_stimulus empty;
    metablock_stimulus single;
    metablock_stimulus limited;
    metablock_stimulus tail;
    int position;
    int targets[8] = '{63, 64, 65, 127, 128, 129, 191, 192};

    // With no literal the header is the 5-bit cluster count alone
    empty = new();
    empty.add_config(16, 0);
    empty.add_code_only(status_token());
    position = 5;
    foreach (targets[i]) begin
      advance_bits(empty, position, targets[i]);
      empty.add_code_only(precoded_token(0, 46'h0));
      empty.add_code_only(status_token());
    end
    advance_bits(empty, position, 256);
    empty.finish();

    // One context with one symbol codes each literal in one bit after a 1,285-bit header
    single = new();
    single.add_config(16, 0);
    repeat (200)
      single.add_count_only(literal_token(7, 90));
    single.add_code_only(status_token());
    position = 1285;
    for (int boundary = 1344; boundary <= 1472; boundary += 64) begin
      while (position < boundary - 2) begin
        single.add_code_only(literal_token(7, 90));
        position++;
      end
      repeat (3) begin
        single.add_code_only(literal_token(7, 90));
        position++;
        single.add_code_only(status_token());
      end
    end
    advance_bits(single, position, 1536);
    single.finish();

    // A request first in a coding pass while the next meta-block needs length limiting
    limited = fibonacci_block();
    tail = small_block(3, 2);
    tail.code_tokens.push_front(status_token());

    blocks = '{empty, single, limited, tail};
  endfunction

  task automatic send_status_stream(metablock_stimulus blocks[$]);
    send_pass(blocks[0], 0);
    send_pass(blocks[1], 0);
    send_pass(blocks[0], 1);
    send_pass(blocks[2], 0);
    send_pass(blocks[1], 1);
    send_pass(blocks[3], 0);
    send_pass(blocks[2], 1);
    send_pass(blocks[3], 1);
  endtask

  task automatic test_status();
    metablock_stimulus blocks[$];
    henc_word_t first_round[$];
    logic [63:0] mask;

    build_status_stream(blocks);

    // Long stalls
    record_words = 1'b1;
    gap_percent = 0;
    ready_mode = READY_BURSTS;
    burst_low = 7;
    burst_high = 2;
    send_status_stream(blocks);
    wait_drained(200000);
    first_round = recorded;
    recorded.delete();

    // Short random stalls and token gaps after a reset
    pulse_reset(0, 12, 0, 12);
    gap_percent = 30;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_status_stream(blocks);
    wait_drained(200000);

    if (recorded.size() != first_round.size())
      fail($sformatf("%0d words with long stalls, %0d with short ones", first_round.size(), recorded.size()));
    foreach (first_round[i]) begin
      if (i >= recorded.size())
        break;
      mask = first_round[i].status ? 64'h0000_00ff_ffff_ffff : '1;
      if ((first_round[i].data & mask) != (recorded[i].data & mask) || first_round[i].status != recorded[i].status ||
          first_round[i].last != recorded[i].last || first_round[i].bytes != recorded[i].bytes)
        fail($sformatf("word %0d differs between stall patterns: %s and %s", i,
                       word_text(first_round[i]), word_text(recorded[i])));
    end
    note($sformatf("status: %0d words identical under both stall patterns", recorded.size()));
    finish_test(20000);
  endtask

  // RESETS

  localparam int ANCHOR_COUNTING = 0;   // a token of a counting pass
  localparam int ANCHOR_CODING   = 1;   // a token of a coding pass
  localparam int ANCHOR_OUTPUT   = 2;   // an output word
  localparam int ANCHOR_CROSSING = 3;   // the end of a coding pass, while its last word crosses

  localparam int PINS_CORE   = 0;
  localparam int PINS_FABRIC = 1;
  localparam int PINS_BOTH   = 2;

  function automatic metablock_stimulus reset_block(bit with_error);
    metablock_stimulus block;
    block = small_block(1, 16);
    if (with_error)
      block.count_tokens.push_front(reserved_token(5));
    block.code_tokens.insert(block.code_tokens.size() - 1, status_token());
    return block;
  endfunction

  // The stream after a reset has no literals, so it skips the cost sweep and the tree build. The next trial's
  // meta-block codes literals after this reset, and the status request shows the sticky bits cleared.
  function automatic metablock_stimulus restart_block();
    metablock_stimulus block;
    block = new();
    block.add_config(16, 0);
    block.add_random_precoded();
    block.add_status();
    block.add_random_precoded();
    block.finish();
    return block;
  endfunction

  function automatic real random_length();
    return min_reset + 0.001 * $urandom_range(20000);
  endfunction

  task automatic reset_trial(int anchor, int pins, real offset, bit shortest, bit offer_early);
    metablock_stimulus interrupted;
    metablock_stimulus restarted;
    longint target;
    real core_delay;
    real core_length;
    real fabric_delay;
    real fabric_length;

    interrupted = reset_block(1'b1);
    send_pass(interrupted, 0);
    send_pass(interrupted, 1);
    case (anchor)
      ANCHOR_COUNTING: target = tokens_taken + 4;
      ANCHOR_CODING:   target = tokens_taken + interrupted.count_tokens.size() + 3;
      ANCHOR_CROSSING: target = tokens_taken + interrupted.count_tokens.size() + interrupted.code_tokens.size();
      default:         target = words_taken + 3;
    endcase
    if (anchor == ANCHOR_OUTPUT)
      while (words_taken < target)
        @(word_taken);
    else
      while (tokens_taken < target)
        @(token_taken);
    #(offset);

    core_length = shortest ? min_reset : random_length();
    fabric_length = shortest ? min_reset : random_length();
    core_delay = 0.0;
    fabric_delay = 0.0;
    if (pins == PINS_BOTH && !shortest) begin
      if ($urandom_range(1) == 0)
        core_delay = 0.001 * $urandom_range(3000);
      else
        fabric_delay = 0.001 * $urandom_range(3000);
    end
    if (pins == PINS_FABRIC)
      core_length = 0;
    if (pins == PINS_CORE)
      fabric_length = 0;

    // The next stream is offered during the reset or from the first cycle after it
    restarted = restart_block();
    fork
      pulse_reset(core_delay, core_length, fabric_delay, fabric_length);
      if (offer_early) begin
        wait (discard && !token_flush);
        send_pass(restarted, 0);
        send_pass(restarted, 1);
      end
    join
    if (!offer_early) begin
      send_pass(restarted, 0);
      send_pass(restarted, 1);
    end
    wait_drained(50000);
  endtask

  // A reset at the shortest length a given number of cycles after the end of a counting pass is taken
  task automatic sweep_end_trial(int pins, int delay);
    metablock_stimulus block;
    longint target;

    block = small_block(5, 16);
    send_pass(block, 0);
    send_pass(block, 1);
    target = tokens_taken + block.count_tokens.size();
    while (tokens_taken < target)
      @(token_taken);
    wait_core(delay);
    #0.3;
    pulse_reset(0.0, (pins == PINS_FABRIC) ? 0.0 : min_reset, 0.0, (pins == PINS_CORE) ? 0.0 : min_reset);
    block = restart_block();
    send_pass(block, 0);
    send_pass(block, 1);
    wait_drained(50000);
  endtask

  task automatic test_resets();
    metablock_stimulus block;
    real step;
    int steps;
    int trials;

    gap_percent = 0;
    ready_mode = READY_ALWAYS;
    trials = 0;
    for (int anchor = ANCHOR_COUNTING; anchor <= ANCHOR_CROSSING; anchor++)
      for (int pins = PINS_CORE; pins <= PINS_BOTH; pins++) begin
        step = (anchor == ANCHOR_OUTPUT) ? FABRIC_PERIOD / 2.0 :
               (anchor == ANCHOR_CROSSING) ? 0.85 : core_period / 2.0;
        steps = (anchor == ANCHOR_CROSSING) ? 6 : 3;
        for (int k = 0; k < steps; k++) begin
          reset_trial(anchor, pins, 0.05 + step * k, (k % 2) == 0, (k % 3) == 1);
          trials++;
        end
      end
    note($sformatf("resets: %0d trials done at cycle %0d", trials, core_cycles));

    // Resets in the last cycles of the first cost sweep and just after it, while its results are in the lanes
    for (int delay = 250; delay <= 300; delay++)
      sweep_end_trial(delay % 3, delay);
    note($sformatf("resets: sweep-end trials done at cycle %0d", core_cycles));

    // A reset while the output is stalled
    ready_mode = READY_RANDOM;
    ready_percent = 0;
    block = reset_block(1'b0);
    send_pass(block, 0);
    send_pass(block, 1);
    while (!(out_valid === 1'b1))
      @(posedge clk_fabric);
    wait_core(200);
    pulse_reset(0.3, min_reset, 0.0, 0.0);
    ready_mode = READY_ALWAYS;
    block = reset_block(1'b0);
    send_pass(block, 0);
    send_pass(block, 1);
    wait_drained(50000);

    // In test mode the pins reset the logic without the synchronizers
    drive_test_mode(1'b1);
    pulse_reset(0.3, min_reset, 0.3, min_reset);
    block = reset_block(1'b0);
    send_pass(block, 0);
    send_pass(block, 1);
    wait_drained(50000);
    @(posedge clk_core);
    #0.3;
    begin_reset();
    drive_core_reset(1'b0);
    drive_fabric_reset(1'b0);
    #(min_reset);
    drive_test_mode(1'b0);
    #(min_reset);
    drive_core_reset(1'b1);
    drive_fabric_reset(1'b1);
    restart_model();
    fork
      check_clear();
    join_none

    block = reset_block(1'b0);
    send_pass(block, 0);
    send_pass(block, 1);
    finish_test(50000);
  endtask

  // REVISIONS

  // The base and the respin differ in two places that show at the ports. Two pairs tie on merge cost with one
  // merge allowed, so the context map names the pair that merged (contexts 5 and 12 in the base, 40 and 51 in
  // the respin). A length-limited meta-block then sets status bit 32 in the respin, and the bit must stay set in
  // the next meta-block and clear with a reset.
  task automatic test_revisions();
    metablock_stimulus blocks[$];
    int replies;
    int limited_replies;
    string revision;

    gap_percent = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    record_words = 1'b1;

    blocks = '{equal_pairs_block('{4, 2, 1, 0}, '{3, 3, 0, 2}), fibonacci_block(), small_block(3, 16)};
    blocks[1].code_tokens.insert(blocks[1].code_tokens.size() - 1, status_token());
    send_pass(blocks[0], 0);
    send_pass(blocks[1], 0);
    send_pass(blocks[0], 1);
    send_pass(blocks[2], 0);
    send_pass(blocks[1], 1);
    send_pass(blocks[2], 1);
    wait_drained(200000);

    pulse_reset(0, min_reset, 0, min_reset);
    blocks = '{small_block(2, 16)};
    send_pass(blocks[0], 0);
    send_pass(blocks[0], 1);
    wait_drained(100000);

    replies = 0;
    limited_replies = 0;
    foreach (recorded[i])
      if (recorded[i].status) begin
        replies++;
        if (recorded[i].data[32])
          limited_replies++;
      end
    revision = RESPIN ? "respin" : "base";
    note($sformatf("revisions: %s model, %0d of %0d status replies with bit 32 set", revision, limited_replies,
                   replies));
    finish_test(20000);
  endtask

