module case_runner;
  import henc_model_pkg::*;

  henc_model  model;
  henc_word_t expected [$];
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
        model.reset();
      end else if (text.getc(0) == ">") begin
        if ($sscanf(text, "> %h %d %d %d", data, bytes, last, status) != 4)
          $fatal(1, "CASE FAIL %s:%0d unreadable word line", case_file, line_number);
        expected.push_back(henc_word_t'{data: data, bytes: 3'(bytes), last: last[0], status: status[0]});
      end else begin
        if ($sscanf(text, "%h", token) != 1)
          $fatal(1, "CASE FAIL %s:%0d unreadable token line", case_file, line_number);
        model.push_token(token);
        tokens++;
      end
    end
    $fclose(file);

    // COMPARE
    for (int i = 0; i < expected.size(); i++) begin
      if (!model.pop_word(actual)) begin
        $display("word %0d: expected %s, model gave none", i, word_text(expected[i]));
        failures++;
      end else if (!word_matches(expected[i], actual)) begin
        $display("word %0d: expected %s, model gave %s", i, word_text(expected[i]), word_text(actual));
        failures++;
      end
    end
    while (model.pop_word(actual)) begin
      $display("extra word from the model: %s", word_text(actual));
      failures++;
    end

    if (failures != 0 || expected.size() == 0)
      $fatal(1, "CASE FAIL %s: %0d tokens, %0d words expected, %0d mismatches", case_file, tokens,
             expected.size(), failures);
    $display("CASE PASS %s: %0d tokens, %0d words", case_file, tokens, expected.size());
    $finish;
  end
endmodule
