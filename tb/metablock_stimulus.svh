class metablock_stimulus;

  token_t count_tokens[$];
  token_t code_tokens[$];
  int     literals = 0;

  // Literals waiting to be placed, kept apart until the order is shuffled
  int     pool_context[$];
  int     pool_symbol[$];

  // TOKENS IN BOTH PASSES
  function void add(token_t token);
    count_tokens.push_back(token);
    code_tokens.push_back(token);
  endfunction

  function void add_count_only(token_t token);
    count_tokens.push_back(token);
  endfunction

  function void add_code_only(token_t token);
    code_tokens.push_back(token);
  endfunction

  function void add_literal(int context_id, int symbol);
    add(literal_token(context_id, symbol));
    literals++;
  endfunction

  function void add_precoded(int length, logic [45:0] bits);
    add(precoded_token(length, bits));
  endfunction

  function void add_random_precoded();
    add_precoded($urandom_range(MAX_FIELD_LENGTH), 46'(random_bits64()));
  endfunction

  function void add_config(int limit, int threshold);
    add(config_token(limit, threshold));
  endfunction

  function void add_status();
    add(status_token());
  endfunction

  function void finish();
    add(end_token());
  endfunction

  // LITERAL POOL
  function void add_counts(int context_id, int symbol, int count);
    repeat (count) begin
      pool_context.push_back(context_id);
      pool_symbol.push_back(symbol);
    end
  endfunction

  // Counts fall with rank roughly as 1 / (rank + 1), every listed symbol at least once
  function void add_skewed_counts(int context_id, int symbols[$], int total);
    int weight[$];
    int weight_sum;
    int draw;
    int rank;

    weight_sum = 0;
    foreach (symbols[i]) begin
      weight.push_back(4096 / (i + 1));
      weight_sum += weight[i];
    end
    foreach (symbols[i])
      add_counts(context_id, symbols[i], 1);
    for (int n = symbols.size(); n < total; n++) begin
      draw = $urandom_range(weight_sum - 1);
      rank = 0;
      while (draw >= weight[rank]) begin
        draw -= weight[rank];
        rank++;
      end
      add_counts(context_id, symbols[rank], 1);
    end
  endfunction

  function void shuffle_pool();
    int other;
    int held;
    for (int i = pool_context.size() - 1; i > 0; i--) begin
      other = $urandom_range(i);
      held = pool_context[i];
      pool_context[i] = pool_context[other];
      pool_context[other] = held;
      held = pool_symbol[i];
      pool_symbol[i] = pool_symbol[other];
      pool_symbol[other] = held;
    end
  endfunction

  // Moves the pool into the passes, with a precoded field after every few literals
  // and status requests at random literal positions.
  function void emit_pool(int precoded_every, int status_requests);
    int status_at[$];
    int total;

    total = pool_context.size();
    repeat (status_requests)
      status_at.push_back($urandom_range(total));
    for (int i = 0; i <= total; i++) begin
      foreach (status_at[j])
        if (status_at[j] == i)
          add_status();
      if (i == total)
        break;
      add_literal(pool_context[i], pool_symbol[i]);
      if (precoded_every > 0 && (i + 1) % precoded_every == 0)
        add_random_precoded();
    end
    pool_context.delete();
    pool_symbol.delete();
  endfunction

endclass
