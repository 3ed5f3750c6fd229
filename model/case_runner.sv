module case_runner;
  import henc_model_pkg::*;

  henc_model  model;
  henc_word_t expected [$];
  henc_word_t produced [$];
  string      case_file;
  string      line;
  string      text;
  int         file;
  int         line_number;
  int         failures;
  int         tokens;
  logic [55:0] token;
  logic [63:0] data;
  int unsigned bytes;
  int unsigned last;
  int unsigned status;

  // Strip a '#' comment and surrounding blanks.
  function automatic string clean(string raw);
    int first;
    int stop;
    stop = raw.len();
    for (int i = 0; i < raw.len(); i++)
      if (raw.getc(i) == "#") begin
        stop = i;
        break;
      end
    first = 0;
    while (first < stop && (raw.getc(first) == " " || raw.getc(first) == "\t"))
      first++;
    while (stop > first && (raw.getc(stop - 1) inside {" ", "\t", "\n", "\r"}))
      stop--;
    return (stop > first) ? raw.substr(first, stop - 1) : "";
  endfunction

  function automatic bit is_hex(string word);
    if (word.len() == 0)
      return 1'b0;
    for (int i = 0; i < word.len(); i++)
      if (!(word.getc(i) inside {["0":"9"], ["a":"f"], ["A":"F"]}))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    henc_word_t actual;

    if (!$value$plusargs("case=%s", case_file))
      $fatal(1, "CASE FAIL no +case=FILE given");
    file = $fopen(case_file, "r");
    if (file == 0)
      $fatal(1, "CASE FAIL cannot read %s", case_file);

    // READ CASE
    model = new();
    failures = 0;
    tokens = 0;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      text = clean(line);
      if (text == "")
        continue;
      if (text == "respin") begin
        model.respin = 1'b1;
      end else if (text == "reset") begin
        while (model.pop_word(actual))
          produced.push_back(actual);
        model.reset();
      end else if (text.getc(0) == ">") begin
        if ($sscanf(text, "> %h %d %d %d", data, bytes, last, status) != 4 || text.len() < 19 ||
            text.getc(18) != " " || !is_hex(text.substr(2, 17)) ||
            bytes > 7 || last > 1 || status > 1)
          $fatal(1, "CASE FAIL %s:%0d unreadable word line", case_file, line_number);
        expected.push_back(henc_word_t'{data: data, bytes: 3'(bytes), last: last[0], status: status[0]});
      end else begin
        if (text.len() != 14 || !is_hex(text) || $sscanf(text, "%h", token) != 1)
          $fatal(1, "CASE FAIL %s:%0d unreadable token line", case_file, line_number);
        model.push_token(token);
        tokens++;
      end
    end
    $fclose(file);
    while (model.pop_word(actual))
      produced.push_back(actual);

    // COMPARE
    for (int i = 0; i < expected.size(); i++) begin
      if (i >= produced.size()) begin
        $display("word %0d: expected %s, model gave none", i, word_text(expected[i]));
        failures++;
      end else if (!word_matches(expected[i], produced[i])) begin
        $display("word %0d: expected %s, model gave %s", i, word_text(expected[i]), word_text(produced[i]));
        failures++;
      end
    end
    for (int i = expected.size(); i < produced.size(); i++) begin
      $display("word %0d: none expected, model gave %s", i, word_text(produced[i]));
      failures++;
    end

    if (failures != 0 || expected.size() == 0)
      $fatal(1, "CASE FAIL %s: %0d tokens, %0d words expected, %0d mismatches", case_file, tokens,
             expected.size(), failures);
    $display("CASE PASS %s: %0d tokens, %0d words", case_file, tokens, expected.size());
    $finish;
  end
endmodule
