// Reference model scenarios

module model_tb;
  import prs_model_pkg::*;

  prs_model     model;
  prs_core_in_t next_in;
  bit           reset_level;
  int           edges;
  int           checks;
  int           mismatches;
  int           line_number;
  bit           size_match;
  string        case_name;

  function automatic prs_core_in_t idle_input();
    prs_core_in_t in = '0;
    in.core_rst_n = reset_level;
    return in;
  endfunction

  // Parse a decimal or 0x-prefixed hexadecimal number
  function automatic bit to_number(string token, output longint unsigned value);
    int first;
    int base;
    int digit;
    byte c;

    value = 0;
    base = 10;
    first = 0;
    if (token.len() > 2 && token.substr(0, 1) == "0x") begin
      base = 16;
      first = 2;
    end
    if (token.len() <= first)
      return 0;
    for (int i = first; i < token.len(); i++) begin
      c = token[i];
      if (c >= "0" && c <= "9")
        digit = c - "0";
      else if (base == 16 && c >= "a" && c <= "f")
        digit = c - "a" + 10;
      else if (base == 16 && c >= "A" && c <= "F")
        digit = c - "A" + 10;
      else
        return 0;
      value = value * base + longint'(digit);
    end
    return 1;
  endfunction

  function automatic void fail_line(string message);
    mismatches++;
    $display("  %s:%0d: %s", case_name, line_number, message);
  endfunction

  function automatic longint unsigned lane_number(string tokens[$], int position);
    longint unsigned lane;

    lane = number(tokens, position);
    if (lane > 7) begin
      fail_line($sformatf("lane %0d is out of range", lane));
      lane = 0;
    end
    return lane;
  endfunction

  function automatic longint unsigned number(string tokens[$], int position);
    longint unsigned value;

    if (!to_number(tokens[position], value))
      fail_line($sformatf("'%s' is not a number", tokens[position]));
    return value;
  endfunction

  function automatic void compare(string what, longint unsigned seen, longint unsigned wanted);
    checks++;
    if (seen != wanted)
      fail_line($sformatf("after edge %0d, %s is 0x%0h, expected 0x%0h", edges, what, seen, wanted));
  endfunction

  // Split a line into words, dropping a trailing comment
  function automatic void split(string line, ref string tokens[$]);
    string word;

    tokens.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#")
        break;
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == 8'd13) begin
        if (word.len() != 0)
          tokens.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
    if (word.len() != 0)
      tokens.push_back(word);
  endfunction

  function automatic void advance(prs_core_in_t in);
    model.step(in);
    edges++;
  endfunction

  function automatic void expect_value(string tokens[$]);
    prs_core_out_t out;
    string name;

    out = model.outputs();
    name = tokens[1];
    if (tokens.size() == 3) begin
      case (name)
        "gr_valid": compare(name, out.gr_valid, number(tokens, 2));
        "gr_ok":    compare(name, out.gr_ok, number(tokens, 2));
        "gr_group": compare(name, out.gr_group, number(tokens, 2));
        "gr_hold":  compare(name, out.gr_hold, number(tokens, 2));
        "al_valid": compare(name, out.al_valid, number(tokens, 2));
        "head":     compare(name, model.head(), number(tokens, 2));
        "busy":     compare(name, model.walk_busy(), number(tokens, 2));
        "updates":  compare(name, model.updates_applied(), number(tokens, 2));
        default:    fail_line($sformatf("unknown expectation '%s'", name));
      endcase
    end else if (tokens.size() == 4) begin
      case (name)
        "al":     compare($sformatf("al_preg lane %s", tokens[2]),
                          out.al_preg[10*lane_number(tokens, 2) +: 10], number(tokens, 3));
        "count":  compare($sformatf("count of %s", tokens[2]),
                          model.count(int'(number(tokens, 2))), number(tokens, 3));
        "mapped": compare($sformatf("mapped %s", tokens[2]),
                          model.is_mapped(int'(number(tokens, 2))), number(tokens, 3));
        "reg":    compare($sformatf("register %s", tokens[2]),
                          model.read_reg(16'(number(tokens, 2))), number(tokens, 3));
        default:  fail_line($sformatf("unknown expectation '%s'", name));
      endcase
    end else begin
      fail_line("expect takes a name and one or two values");
    end
  endfunction

  // Run one command line
  function automatic void execute(string tokens[$]);
    string command;
    int arguments;
    longint unsigned lane;

    command = tokens[0];
    arguments = tokens.size() - 1;
    case (command)
      "size":
        if (arguments == 1 && tokens[1] == "any")
          size_match = 1'b1;
        else if (arguments == 1 && (tokens[1] == "64" || tokens[1] == "96" || tokens[1] == "128"))
          size_match = number(tokens, 1) == REGS_PER_SLICE;
        else
          fail_line("size takes 64, 96, 128 or any");
      "revision":
        if (arguments == 1 && tokens[1] == "eco")
          model.revision = PRS_ECO;
        else if (arguments == 1 && tokens[1] == "base")
          model.revision = PRS_BASE;
        else
          fail_line("revision takes base or eco");
      "reset":
        if (arguments == 1) begin
          next_in = idle_input();
          next_in.core_rst_n = 1'b0;
          repeat (int'(number(tokens, 1)))
            advance(next_in);
          next_in = idle_input();
        end else begin
          fail_line("reset takes an edge count");
        end
      "core_rst_n":
        if (arguments == 1 && (tokens[1] == "0" || tokens[1] == "1")) begin
          reset_level = tokens[1] == "1";
          next_in.core_rst_n = reset_level;
        end else begin
          fail_line("core_rst_n takes 0 or 1");
        end
      "idle":
        if (arguments == 1)
          repeat (int'(number(tokens, 1)))
            advance(idle_input());
        else
          fail_line("idle takes an edge count");
      "share":
        if (arguments == 2) begin
          lane = lane_number(tokens, 1);
          next_in.rn_share_valid[lane] = 1'b1;
          next_in.rn_share_preg[10*lane +: 10] = 10'(number(tokens, 2));
        end else begin
          fail_line("share takes a lane and an ID");
        end
      "alloc":
        if (arguments >= 1)
          for (int i = 1; i <= arguments; i++)
            next_in.rn_alloc_valid[lane_number(tokens, i)] = 1'b1;
        else
          fail_line("alloc takes one or more lanes");
      "commit":
        if (arguments == 2) begin
          lane = lane_number(tokens, 1);
          next_in.cm_valid[lane] = 1'b1;
          next_in.cm_preg[10*lane +: 10] = 10'(number(tokens, 2));
        end else begin
          fail_line("commit takes a lane and an ID");
        end
      "flush":
        if (arguments == 1) begin
          next_in.fl_valid = 1'b1;
          next_in.fl_group = 6'(number(tokens, 1));
        end else begin
          fail_line("flush takes a group tag");
        end
      "edge":
        if (arguments <= 1) begin
          repeat ((arguments == 0) ? 1 : int'(number(tokens, 1)))
            advance(next_in);
          next_in = idle_input();
        end else begin
          fail_line("edge takes at most an edge count");
        end
      "write":
        if (arguments == 2)
          model.write_reg(16'(number(tokens, 1)), 32'(number(tokens, 2)));
        else
          fail_line("write takes an address and data");
      "expect":
        if (arguments >= 2)
          expect_value(tokens);
        else
          fail_line("expect takes a name and a value");
      default:
        fail_line($sformatf("unknown command '%s'", command));
    endcase
  endfunction

  // Run one case file and return 1 when every check passed
  function automatic bit run_case(string path);
    int fd;
    string line;
    string tokens[$];

    case_name = path;
    edges = 0;
    checks = 0;
    mismatches = 0;
    line_number = 0;
    model = new();
    reset_level = 1'b1;
    size_match = 1'b1;
    next_in = idle_input();

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("case %s: cannot open", path);
      return 0;
    end

    while ($fgets(line, fd) != 0) begin
      line_number++;
      split(line, tokens);
      // Skip the lines of a size block for another build
      if (tokens.size() != 0 && (size_match || tokens[0] == "size"))
        execute(tokens);
    end
    $fclose(fd);

    if (checks == 0) begin
      $display("case %s: FAILED, no checks", path);
      return 0;
    end
    if (mismatches != 0) begin
      $display("case %s: FAILED, %0d errors in %0d checks, %0d edges", path, mismatches, checks, edges);
      return 0;
    end
    $display("case %s: passed, %0d checks, %0d edges", path, checks, edges);
    return 1;
  endfunction

  initial begin
    string list;
    string path;
    int passed;
    int failed;
    int start;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("case=%s", list)) begin
      $display("no +case=FILE[,FILE...] given");
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    $display("model cases at %0d registers a slice", REGS_PER_SLICE);

    // run each comma-separated case
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        path = list.substr(start, i - 1);
        start = i + 1;
        if (path.len() == 0)
          continue;
        if (run_case(path))
          passed++;
        else
          failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1);
    $finish;
  end
endmodule
