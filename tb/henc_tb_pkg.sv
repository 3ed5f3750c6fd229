package henc_tb_pkg;

  typedef logic [55:0] token_t;

  // TOKEN KINDS
  localparam int KIND_LITERAL  = 0;
  localparam int KIND_PRECODED = 1;
  localparam int KIND_CONFIG   = 2;
  localparam int KIND_STATUS   = 3;
  localparam int KIND_END      = 4;

  localparam int MAX_PASS_LITERALS = 65535;
  localparam int MAX_FIELD_LENGTH  = 46;

  // Set to fill every field that a kind does not use with random bits
  bit noise_fields = 1'b0;

  function automatic logic [63:0] random_bits64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic token_t make_token(int kind, logic [51:0] fields, logic [51:0] used);
    token_t token;
    logic [51:0] filler;
    filler = noise_fields ? random_bits64() : '0;
    token = {1'b0, 3'(kind), (fields & used) | (filler & ~used)};
    return token;
  endfunction

  // TOKEN ENCODING
  function automatic token_t literal_token(int context_id, int symbol);
    return make_token(KIND_LITERAL, {38'd0, 6'(context_id), 8'(symbol)}, 52'h3fff);
  endfunction

  // Bits above the length are not sent, so they may carry noise too.
  function automatic token_t precoded_token(int length, logic [45:0] bits);
    logic [51:0] used;
    used = {6'h3f, 46'd0};
    for (int position = 0; position < 46; position++)
      if (position < length)
        used[position] = 1'b1;
    return make_token(KIND_PRECODED, {6'(length), bits}, used);
  endfunction

  function automatic token_t config_token(int limit, int threshold);
    return make_token(KIND_CONFIG, {25'd0, 5'(limit), 22'(threshold)}, 52'h7ff_ffff);
  endfunction

  function automatic token_t status_token();
    return make_token(KIND_STATUS, '0, '0);
  endfunction

  function automatic token_t end_token();
    return make_token(KIND_END, '0, '0);
  endfunction

  function automatic token_t reserved_token(int kind);
    return make_token(kind, '0, '0);
  endfunction

  function automatic token_t as_pass(token_t token, bit coding);
    token[55] = coding;
    return token;
  endfunction

  function automatic string token_text(token_t token);
    case (int'(token[54:52]))
      KIND_LITERAL:  return $sformatf("literal context %0d symbol %0d", token[13:8], token[7:0]);
      KIND_PRECODED: return $sformatf("precoded length %0d", token[51:46]);
      KIND_CONFIG:   return $sformatf("configuration limit %0d threshold %0d", token[26:22], token[21:0]);
      KIND_STATUS:   return "status request";
      KIND_END:      return "meta-block end";
      default:       return $sformatf("reserved kind %0d", token[54:52]);
    endcase
  endfunction

  `include "metablock_stimulus.svh"

endpackage
