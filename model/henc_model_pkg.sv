// API
//   henc_model model = new();        new(1'b1) follows the respin (higher index on ties, status bit 32)
//   model.push_token(token)          every accepted 56-bit token, in port order
//   model.pop_word(word)             next expected henc_word_t, returns 0 when none is due
//   model.reset()                    either reset pin, which also drops the words not yet popped
//   model.last_counted               henc_metablock of the latest counting pass (n, context_map, tree[k])
//   word_matches(expected, actual)   skips STATUS_MASK bits and bytes past out_bytes
//   lg(x), f(x), build_tree(counts), cluster_metablock(block, respin)
package henc_model_pkg;

  // OUTPUT WORD
  typedef struct packed {
    logic [63:0] data;
    logic [2:0]  bytes;  // valid bytes minus one
    logic        last;
    logic        status;
  } henc_word_t;

  // Status bits 63:40 carry the count-to-build cycles, which the model does not predict.
  localparam logic [63:0] STATUS_MASK = 64'h0000_00ff_ffff_ffff;

  // TOKEN KINDS
  localparam int unsigned KIND_LITERAL  = 0;
  localparam int unsigned KIND_PRECODED = 1;
  localparam int unsigned KIND_CONFIG   = 2;
  localparam int unsigned KIND_STATUS   = 3;
  localparam int unsigned KIND_END      = 4;

  // STATUS BITS
  localparam int unsigned BIT_RESERVED_KIND = 24;
  localparam int unsigned BIT_BAD_CONFIG    = 25;
  localparam int unsigned BIT_NO_METABLOCK  = 26;
  localparam int unsigned BIT_NO_CODE       = 27;
  localparam int unsigned BIT_LONG_PRECODED = 28;
  localparam int unsigned BIT_LONG_PASS     = 29;
  localparam int unsigned BIT_LIMITED       = 32;

  // LIMITS
  localparam int unsigned MAX_LITERALS   = 65535;
  localparam int unsigned MAX_PRECODED   = 46;
  localparam int unsigned MAX_CLUSTERS   = 16;
  localparam int unsigned MAX_LENGTH     = 15;
  localparam longint      NO_PARTNER     = (64'd1 << 22) - 1;
  localparam longint      MAX_MERGE_COST = (64'd1 << 22) - 2;
  localparam longint      MAX_COST       = (64'd1 << 28) - 1;

  localparam int unsigned LOG_TABLE [64] = '{
       0,   92,  182,  271,  358,  445,  530,  613,  696,  778,  858,  937, 1016, 1093, 1169, 1244,
    1319, 1392, 1465, 1536, 1607, 1677, 1746, 1814, 1882, 1949, 2015, 2080, 2145, 2208, 2272, 2334,
    2396, 2457, 2518, 2578, 2637, 2696, 2754, 2812, 2869, 2926, 2982, 3037, 3092, 3146, 3200, 3254,
    3307, 3359, 3412, 3463, 3514, 3565, 3615, 3665, 3715, 3764, 3812, 3861, 3908, 3956, 4003, 4050
  };

  typedef int unsigned histogram_t [256];

  // Loops over contexts take this variable as their bound because Verilator unrolls
  // constant 64-pass loops, which made its C++ build of the model take minutes.
  int contexts = 64;

  // COST ARITHMETIC

  function automatic int unsigned lg(int unsigned x);
    int unsigned lead;
    int unsigned mantissa;
    lead = 0;
    for (int position = 0; position < 16; position++)
      if (x[position])
        lead = position;
    mantissa = (x << (15 - lead)) & 32'h7fff;
    return 4096 * lead + LOG_TABLE[mantissa >> 9];
  endfunction

  function automatic longint f(int unsigned x);
    if (x == 0)
      return 0;
    return (longint'(x) * longint'(lg(x))) / 64;
  endfunction

  // Explicit start values, because gate-level runs fill uninitialised bench variables at random.
  longint f_cache [65536];
  bit     f_cache_ready = 1'b0;

  function automatic longint f_fast(int unsigned x);
    if (!f_cache_ready) begin
      for (int unsigned value = 0; value < 65536; value++)
        f_cache[value] = f(value);
      f_cache_ready = 1'b1;
    end
    return f_cache[x];
  endfunction

  // TREE BUILD

  class henc_tree;
    int unsigned length [256];
    int unsigned code [256];
    bit          limited;
    int unsigned weight_floor;
    int unsigned symbols;
  endclass

  // Lengths of sorted weights by the in-place method, longest first.
  function automatic void tree_lengths(input longint weight [], input int count, output longint result []);
    longint a [];
    int root;
    int leaf;
    int next;
    int available;
    int used;
    int depth;

    a = new[count];
    foreach (weight[i])
      a[i] = weight[i];

    a[0] = a[0] + a[1];
    root = 0;
    leaf = 2;
    for (next = 1; next <= count - 2; next++) begin
      if (leaf >= count || a[root] < a[leaf]) begin
        a[next] = a[root];
        a[root] = longint'(next);
        root++;
      end else begin
        a[next] = a[leaf];
        leaf++;
      end
      if (leaf >= count || (root < next && a[root] < a[leaf])) begin
        a[next] = a[next] + a[root];
        a[root] = longint'(next);
        root++;
      end else begin
        a[next] = a[next] + a[leaf];
        leaf++;
      end
    end

    a[count - 2] = 0;
    for (next = count - 3; next >= 0; next--)
      a[next] = a[a[next]] + 1;

    available = 1;
    used = 0;
    depth = 0;
    root = count - 2;
    next = count - 1;
    while (available > 0) begin
      while (root >= 0 && a[root] == longint'(depth)) begin
        used++;
        root--;
      end
      while (available > used) begin
        a[next] = longint'(depth);
        next--;
        available--;
      end
      available = 2 * used;
      depth++;
      used = 0;
    end

    result = a;
  endfunction

  function automatic henc_tree build_tree(histogram_t counts);
    henc_tree    tree;
    int unsigned order [256];
    int          count;
    longint      weight [];
    longint      lengths [];
    longint      weight_floor;
    int unsigned bl_count [16];
    int unsigned next_code [16];
    int unsigned code;

    tree = new();
    foreach (tree.length[s]) begin
      tree.length[s] = 0;
      tree.code[s] = 0;
    end

    // sort by count, then symbol
    count = 0;
    for (int s = 0; s < 256; s++) begin
      if (counts[s] != 0) begin
        int position;
        position = count;
        while (position > 0 && counts[order[position - 1]] > counts[s]) begin
          order[position] = order[position - 1];
          position--;
        end
        order[position] = s;
        count++;
      end
    end
    tree.symbols = count;
    tree.weight_floor = 1;
    tree.limited = 1'b0;
    if (count == 0)
      return tree;

    if (count == 1) begin
      tree.length[order[0]] = 1;
    end else begin
      weight = new[count];
      weight_floor = 1;
      forever begin
        for (int i = 0; i < count; i++)
          weight[i] = (longint'(counts[order[i]]) > weight_floor) ? longint'(counts[order[i]]) : weight_floor;
        tree_lengths(weight, count, lengths);
        if (lengths[0] <= longint'(MAX_LENGTH))
          break;
        weight_floor = weight_floor * 2;
      end
      for (int i = 0; i < count; i++)
        tree.length[order[i]] = int'(lengths[i]);
      tree.weight_floor = int'(weight_floor);
      tree.limited = weight_floor > 1;
    end

    // canonical codes
    foreach (bl_count[l])
      bl_count[l] = 0;
    for (int s = 0; s < 256; s++)
      if (tree.length[s] != 0)
        bl_count[tree.length[s]]++;
    bl_count[0] = 0;
    code = 0;
    next_code[0] = 0;
    for (int l = 1; l <= MAX_LENGTH; l++) begin
      code = (code + bl_count[l - 1]) << 1;
      next_code[l] = code;
    end
    for (int s = 0; s < 256; s++) begin
      if (tree.length[s] != 0) begin
        tree.code[s] = next_code[tree.length[s]];
        next_code[tree.length[s]]++;
      end
    end
    return tree;
  endfunction

  // METABLOCK

  class henc_metablock;
    histogram_t  hist [64];
    int unsigned literals;
    int unsigned limit;
    int unsigned threshold;

    // clustering result
    int unsigned n;
    bit          present [64];
    int unsigned context_map [64];
    int unsigned cluster_index [16];  // surviving cluster index of each number
    henc_tree    tree [16];
    bit          limited;
    int unsigned merges;

    // clustering work
    histogram_t  cluster_hist [64];
    longint      total [64];
    longint      cost [64];
    longint      pair_cost [64][64];
    bit          live [64];
    int unsigned owner [64];

    function new();
      for (int c = 0; c < contexts; c++)
        for (int s = 0; s < 256; s++)
          hist[c][s] = 0;
      literals = 0;
      limit = MAX_CLUSTERS;
      threshold = 0;
      n = 0;
      limited = 1'b0;
      merges = 0;
      for (int c = 0; c < contexts; c++) begin
        present[c] = 1'b0;
        context_map[c] = 0;
      end
    endfunction

    function longint own_cost(int k);
      longint value;
      value = f_fast(int'(total[k]));
      for (int s = 0; s < 256; s++)
        value -= f_fast(cluster_hist[k][s]);
      return value;
    endfunction

    function longint merge_cost(int a, int b);
      longint value;
      value = f_fast(int'(total[a] + total[b]));
      for (int s = 0; s < 256; s++)
        if ((cluster_hist[a][s] | cluster_hist[b][s]) != 0)
          value -= f_fast(cluster_hist[a][s] + cluster_hist[b][s]);
      value = value - cost[a] - cost[b];
      if (value < 0)
        value = 0;
      if (value > MAX_MERGE_COST)
        value = MAX_MERGE_COST;
      return value;
    endfunction

    function void cluster(bit respin);
      int     live_count;
      longint best_cost [64];
      int     best_partner [64];
      int     chosen;
      longint chosen_cost;
      int     a;
      int     b;
      int     number;

      // one cluster per present context
      live_count = 0;
      for (int c = 0; c < contexts; c++) begin
        cluster_hist[c] = hist[c];
        total[c] = 0;
        for (int s = 0; s < 256; s++)
          total[c] += longint'(hist[c][s]);
        present[c] = total[c] != 0;
        live[c] = present[c];
        owner[c] = c;
        if (live[c])
          live_count++;
      end
      for (int k = 0; k < contexts; k++)
        cost[k] = live[k] ? own_cost(k) : 0;
      for (int i = 0; i < contexts; i++)
        for (int j = i + 1; j < contexts; j++)
          if (live[i] && live[j]) begin
            pair_cost[i][j] = merge_cost(i, j);
            pair_cost[j][i] = pair_cost[i][j];
          end

      // rounds
      merges = 0;
      while (live_count > 0) begin
        for (int k = 0; k < contexts; k++) begin
          best_cost[k] = NO_PARTNER;
          best_partner[k] = -1;
          if (live[k])
            for (int j = 0; j < contexts; j++)
              if (live[j] && j != k && pair_cost[k][j] < best_cost[k]) begin
                best_cost[k] = pair_cost[k][j];
                best_partner[k] = j;
              end
        end

        chosen = -1;
        chosen_cost = 0;
        for (int k = 0; k < contexts; k++)
          if (live[k])
            if (chosen < 0 || best_cost[k] < chosen_cost || (respin && best_cost[k] == chosen_cost)) begin
              chosen = k;
              chosen_cost = best_cost[k];
            end

        if (live_count <= int'(limit) && chosen_cost >= longint'(threshold))
          break;

        // merge b into a
        a = (chosen < best_partner[chosen]) ? chosen : best_partner[chosen];
        b = (chosen < best_partner[chosen]) ? best_partner[chosen] : chosen;
        for (int s = 0; s < 256; s++)
          cluster_hist[a][s] += cluster_hist[b][s];
        total[a] += total[b];
        cost[a] = cost[a] + cost[b] + chosen_cost;
        if (cost[a] > MAX_COST)
          cost[a] = MAX_COST;
        live[b] = 1'b0;
        live_count--;
        merges++;
        for (int c = 0; c < contexts; c++)
          if (owner[c] == b)
            owner[c] = a;
        for (int j = 0; j < contexts; j++)
          if (live[j] && j != a) begin
            pair_cost[a][j] = merge_cost(a, j);
            pair_cost[j][a] = pair_cost[a][j];
          end
      end

      // number and build
      number = 0;
      limited = 1'b0;
      for (int k = 0; k < contexts; k++)
        if (live[k]) begin
          cluster_index[number] = k;
          tree[number] = build_tree(cluster_hist[k]);
          if (tree[number].limited)
            limited = 1'b1;
          for (int c = 0; c < contexts; c++)
            if (present[c] && owner[c] == k)
              context_map[c] = number;
          number++;
        end
      n = number;
    endfunction
  endclass

  function automatic void cluster_metablock(henc_metablock block, bit respin);
    block.cluster(respin);
  endfunction

  function automatic bit word_matches(henc_word_t expected, henc_word_t actual);
    logic [63:0] mask;
    mask = '1;
    if (expected.status)
      mask = STATUS_MASK;
    else if (expected.last)
      mask = (expected.bytes == 3'd7) ? '1 : ((64'd1 << (8 * (expected.bytes + 1))) - 1);
    return ((expected.data & mask) == (actual.data & mask)) && expected.bytes == actual.bytes &&
           expected.last == actual.last && expected.status == actual.status;
  endfunction

  function automatic string word_text(henc_word_t word);
    return $sformatf("%016h %0d %0d %0d", word.data, word.bytes, word.last, word.status);
  endfunction

  // ENGINE

  class henc_model;
    bit            respin;
    henc_word_t    words [$];

    // configuration and status
    int unsigned   pending_limit;
    int unsigned   pending_threshold;
    logic [63:0]   sticky;
    int unsigned   coded_count;

    // counting side
    henc_metablock counting;
    henc_metablock counted [$];
    henc_metablock last_counted;

    // coding side
    bit            coding_open;
    bit            coding_dropped;
    henc_metablock coding;
    logic [63:0]   word_bits;
    int unsigned   word_fill;
    longint        block_bits;

    function new(bit respin = 1'b0);
      this.respin = respin;
      reset();
    endfunction

    function void reset();
      words.delete();
      pending_limit = MAX_CLUSTERS;
      pending_threshold = 0;
      sticky = '0;
      coded_count = 0;
      counting = null;
      counted.delete();
      last_counted = null;
      coding_open = 1'b0;
      coding_dropped = 1'b0;
      coding = null;
      word_bits = '0;
      word_fill = 0;
      block_bits = 0;
    endfunction

    function bit pop_word(output henc_word_t word);
      if (words.size() == 0)
        return 1'b0;
      word = words.pop_front();
      return 1'b1;
    endfunction

    function void push_token(logic [55:0] token);
      int unsigned kind;
      kind = 32'(token[54:52]);
      if (token[55])
        coding_token(token, kind);
      else
        counting_token(token, kind);
    endfunction

    // COUNTING PASS

    function void counting_token(logic [55:0] token, int unsigned kind);
      int unsigned limit;
      if (counting == null)
        counting = new();
      case (kind)
        KIND_LITERAL: begin
          if (counting.literals >= MAX_LITERALS)
            sticky[BIT_LONG_PASS] = 1'b1;
          else begin
            counting.literals++;
            counting.hist[token[13:8]][token[7:0]]++;
          end
        end
        KIND_PRECODED, KIND_STATUS: ;
        KIND_CONFIG: begin
          limit = 32'(token[26:22]);
          if (limit == 0 || limit > MAX_CLUSTERS)
            sticky[BIT_BAD_CONFIG] = 1'b1;
          else begin
            pending_limit = limit;
            pending_threshold = 32'(token[21:0]);
          end
        end
        KIND_END: begin
          counting.limit = pending_limit;
          counting.threshold = pending_threshold;
          counting.cluster(respin);
          counted.push_back(counting);
          last_counted = counting;
          counting = null;
        end
        default: sticky[BIT_RESERVED_KIND] = 1'b1;
      endcase
    endfunction

    // CODING PASS

    function void coding_token(logic [55:0] token, int unsigned kind);
      int unsigned length;
      int unsigned context_id;
      int unsigned symbol;
      henc_tree    tree;

      if (kind > KIND_END) begin
        sticky[BIT_RESERVED_KIND] = 1'b1;
        if (!coding_open)
          open_pass();
        return;
      end

      if (!coding_open)
        open_pass();

      if (coding_dropped) begin
        if (kind == KIND_END) begin
          coding_open = 1'b0;
          coding_dropped = 1'b0;
        end
        return;
      end

      case (kind)
        KIND_LITERAL: begin
          context_id = 32'(token[13:8]);
          symbol = 32'(token[7:0]);
          tree = coding.present[context_id] ? coding.tree[coding.context_map[context_id]] : null;
          if (tree == null || tree.length[symbol] == 0)
            sticky[BIT_NO_CODE] = 1'b1;
          else
            for (int position = int'(tree.length[symbol]) - 1; position >= 0; position--)
              put_bit(tree.code[symbol][position]);
        end
        KIND_PRECODED: begin
          length = 32'(token[51:46]);
          if (length > MAX_PRECODED)
            sticky[BIT_LONG_PRECODED] = 1'b1;
          else
            for (int position = 0; position < int'(length); position++)
              put_bit(token[position]);
        end
        KIND_CONFIG: ;
        KIND_STATUS: put_status();
        KIND_END: close_pass();
        default: ;
      endcase
    endfunction

    function void open_pass();
      coding_open = 1'b1;
      if (counted.size() == 0) begin
        coding_dropped = 1'b1;
        sticky[BIT_NO_METABLOCK] = 1'b1;
        return;
      end
      coding = counted.pop_front();
      word_bits = '0;
      word_fill = 0;
      block_bits = 0;

      // header
      put_field(coding.n, 5);
      if (coding.n != 0)
        for (int c = 0; c < contexts; c++)
          put_field(coding.context_map[c], 4);
      for (int k = 0; k < int'(coding.n); k++)
        for (int s = 0; s < 256; s++)
          put_field(coding.tree[k].length[s], 4);
      if (respin && coding.limited)
        sticky[BIT_LIMITED] = 1'b1;
    endfunction

    function void close_pass();
      int unsigned byte_count;
      byte_count = (word_fill + 7) / 8;
      words.push_back(henc_word_t'{data: word_bits, bytes: 3'(byte_count - 1), last: 1'b1, status: 1'b0});
      word_bits = '0;
      word_fill = 0;
      coded_count++;
      coding_open = 1'b0;
      coding = null;
    endfunction

    // A full word is held until its next bit arrives, so a status reply lands after
    // floor((B - 1) / 64) words.
    function void put_bit(logic value);
      if (word_fill == 64) begin
        words.push_back(henc_word_t'{data: word_bits, bytes: 3'd7, last: 1'b0, status: 1'b0});
        word_bits = '0;
        word_fill = 0;
      end
      word_bits[word_fill] = value;
      word_fill++;
      block_bits++;
    endfunction

    function void put_field(int unsigned value, int unsigned width);
      for (int position = 0; position < int'(width); position++)
        put_bit(value[position]);
    endfunction

    function void put_status();
      logic [63:0] reply;
      reply = sticky;
      reply[15:0] = coded_count[15:0];
      reply[20:16] = coding.n[4:0];
      words.push_back(henc_word_t'{data: reply, bytes: 3'd7, last: 1'b0, status: 1'b1});
    endfunction
  endclass

endpackage
