// Case reader and link checks of the tile and top benches
//
// The bench includes its level's stimulus format before this file, and
// declares LINKS, RESET_REACH, CONFIG_REACH and the link arrays link_valid,
// link_sof, link_eof and link_data. It defines apply, check_cycle,
// check_end, lists_text and holds_packet, which the code below calls, and
// runs the case with load_case, then run_cycles.

  // expected words: data, sof, eof, link, cycle and, on a list's first word, the event's reference cycle
  localparam int STIM_HEADER_W = COUNT_W + HEADER_ID_W;
  localparam int EXP_SOF_BIT = WORD_W;
  localparam int EXP_EOF_BIT = WORD_W + 1;
  localparam int EXP_LINK_LSB = WORD_W + HEX_W;
  localparam int EXP_LINK_W = HEX_W;
  localparam int EXP_CYCLE_LSB = EXP_LINK_LSB + EXP_LINK_W;
  localparam int EXP_REF_LSB = EXP_CYCLE_LSB + COUNT_W;
  localparam int EXP_W = EXP_REF_LSB + COUNT_W;

  // capacity of the case memories
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_LISTS = MAX_CYCLES / MIN_START_GAP + 1;
  localparam int MAX_WORDS = MAX_LISTS * LIST_DEPTH * LINKS;

  // checks, with the latency bound of Requirements, item 5
  localparam int LATENCY_MAX = 15;
  localparam int MISMATCH_LIMIT = 20;
  localparam int WATCHDOG_MARGIN = 256;
  localparam int PROGRESS_STEPS = 4;

  // power windows: kind, first cycle and cycle count
  localparam int WIN_FIRST_LSB = HEX_W;
  localparam int WIN_CYCLES_LSB = WIN_FIRST_LSB + COUNT_W;
  localparam int WIN_W = WIN_CYCLES_LSB + COUNT_W;
  localparam int MAX_WINDOWS = 4;
  localparam int WINDOW_KINDS = 3;

  // case memories, entry 0 is the header
  logic [STIM_W-1:0] stim_mem [MAX_CYCLES + 2];
  logic [EXP_W-1:0] exp_mem [MAX_WORDS + 2];
  logic [WIN_W-1:0] win_mem [MAX_WINDOWS + 2];

  // run settings
  string test_name = "";
  string case_name = "";
  int seed = 0;
  real period_ns = 0.941;
  int period_ps = 0;
  real high_ns = 0.0;
  real low_ns = 0.0;
  real drive_ns = 0.0;
  bit clock_on = 1'b0;
  bit stopped = 1'b0;

  // case sizes
  int unsigned stim_cycles = 0;
  int unsigned exp_words = 0;
  int unsigned first_compared = 0;

  // power windows of the run, in time order
  int unsigned windows = 0;
  string window_name [MAX_WINDOWS];
  int unsigned window_first [MAX_WINDOWS];
  int unsigned window_cycles [MAX_WINDOWS];
  longint window_from_ps [MAX_WINDOWS];
  longint window_to_ps [MAX_WINDOWS];

  // expected lists, reference cycle of each list in order
  int unsigned list_ref [LINKS][MAX_LISTS];
  int unsigned lists_expected [LINKS] = '{default: 0};
  int unsigned lists_paired [LINKS] = '{default: 0};

  // observed state
  int unsigned cycle = 0;
  int unsigned edges = 0;
  int unsigned exp_ptr = 1;
  int unsigned failures = 0;
  int unsigned mismatches = 0;
  int unsigned lists_seen [LINKS] = '{default: 0};
  int unsigned list_words [LINKS] = '{default: 0};
  int last_reset = -RESET_REACH - 1;
  int max_latency = -1;

  // expected words of the current cycle
  logic [LINKS-1:0] want_valid;
  logic [LINKS-1:0] want_sof;
  logic [LINKS-1:0] want_eof;
  logic [WORD_W-1:0] want_data [LINKS] = '{default: '0};

  // report one failure, stop at the limit
  function automatic void fail(string line);
    if (stopped)
      return;
    $display("%s", line);
    failures++;
    if (line.substr(0, 7) == "MISMATCH")
      mismatches++;
    if (failures >= MISMATCH_LIMIT) begin
      $display("stopping after %0d failed checks at cycle %0d", failures, cycle);
      stopped = 1'b1;
    end
  endfunction

  // end the run with its summary and verdict
  function automatic void finish_run();
    string latency_text;
    latency_text = "no latency measured";
    if (max_latency >= 0)
      latency_text = $sformatf("largest latency %0d cycles", max_latency);
    $display("SUMMARY test %s: %0d cycles, %s, %0d mismatches, %0d failed checks in all, %s", case_name, cycle,
             lists_text(), mismatches, failures, latency_text);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    stopped = 1'b1;
    $finish;
  endfunction

  // fail before the first cycle
  function automatic void abort(string line);
    $display("%s", line);
    failures++;
    stopped = 1'b1;
  endfunction

  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // read the plusargs and the clock's timing
  function automatic void read_plusargs();
    if (!$value$plusargs("test=%s", test_name))
      abort("CASE no +test=NAME given");
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed))
      case_name = $sformatf("%s_%0d", test_name, seed);
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      abort($sformatf("CASE +period_ns=%f is not a period", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = (period_ps / 8) / 1000.0;
  endfunction

  // read the plusargs, then the case's stimulus, expected words and power windows
  function automatic bit load_case();
    read_plusargs();
    return !stopped && load_stim({CASE_FOLDER, case_name, ".stim"}) && load_exp({CASE_FOLDER, case_name, ".exp"})
           && load_windows({CASE_FOLDER, case_name, ".win"});
  endfunction

  function automatic string window_kind(int unsigned kind);
    case (kind)
      0: return "full_load";
      1: return "empty_events";
      default: return "no_frames";
    endcase
  endfunction

  // Refuse a window that holds an edge at which a reset or a configuration packet still acts. Row r of the stimulus
  // is sampled at edge r + 1 and acts up to edge r + reach, and the window holds edges first to last.
  function automatic bit window_clear(int unsigned w);
    int unsigned first;
    int unsigned last;
    int unsigned reach;
    string what;
    first = window_first[w];
    last = window_first[w] + window_cycles[w] - 1;
    for (int unsigned r = 0; r < stim_cycles && r + 1 <= last; r++) begin
      if (!stim_mem[r + 1][STIM_RST_BIT]) begin
        reach = RESET_REACH;
        what = "reset";
      end else if (holds_packet(stim_mem[r + 1])) begin
        reach = CONFIG_REACH;
        what = "configuration packet";
      end else begin
        continue;
      end
      if (r + reach >= first) begin
        abort($sformatf("WINDOW %s cycles %0d to %0d holds the %s of cycle %0d, which acts until edge %0d",
                        window_name[w], first, last, what, r, r + reach));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Load the power windows, if the case has any, and print their bounds in ns. A window starts a quarter period
  // before its first rising edge, where no input or clock changes, and covers whole periods. +power_window_whole
  // stretches every window over the whole run, which the clearance check refuses.
  function automatic bit load_windows(string path);
    int unsigned kind;
    int unsigned end_cycle;
    longint period;
    longint low_ps;
    for (int i = 0; i < MAX_WINDOWS + 2; i++)
      win_mem[i] = '1;
    if (!readable(path))
      return 1'b1;
    $readmemh(path, win_mem);
    windows = win_mem[0][COUNT_W-1:0];
    if (win_mem[0] == '1 || windows == 0 || windows > MAX_WINDOWS || win_mem[0][WIN_W-1:COUNT_W] != '0
        || win_mem[windows] == '1 || win_mem[windows + 1] != '1) begin
      abort($sformatf("CASE %s does not hold 1 to %0d windows as its header states", path, MAX_WINDOWS));
      return 1'b0;
    end
    end_cycle = 0;
    period = longint'(period_ps);
    low_ps = period - period / 2;
    for (int unsigned w = 0; w < windows; w++) begin
      kind = 32'(win_mem[w + 1][WIN_FIRST_LSB-1:0]);
      window_name[w] = window_kind(kind);
      window_first[w] = win_mem[w + 1][WIN_FIRST_LSB +: COUNT_W];
      window_cycles[w] = win_mem[w + 1][WIN_CYCLES_LSB +: COUNT_W];
      if ($test$plusargs("power_window_whole")) begin
        window_first[w] = 0;
        window_cycles[w] = stim_cycles;
      end
      if (kind >= WINDOW_KINDS || window_cycles[w] == 0 || window_first[w] + window_cycles[w] > stim_cycles
          || (w > 0 && window_first[w] <= end_cycle)) begin
        abort($sformatf({"WINDOW entry %0d of %s (kind %0d, %0d cycles from cycle %0d) is empty, of no known kind, ",
                         "outside the run of %0d cycles or not after the previous window"},
                        w + 1, path, kind, window_cycles[w], window_first[w], stim_cycles));
        return 1'b0;
      end
      if (!window_clear(w))
        return 1'b0;
      end_cycle = window_first[w] + window_cycles[w];
      window_from_ps[w] = low_ps + longint'(window_first[w]) * period - period / 4;
      window_to_ps[w] = window_from_ps[w] + longint'(window_cycles[w]) * period;
      $display("WINDOW %s: cycles %0d to %0d, %0d cycles, %0.3f to %0.3f ns, clear of reset and configuration packets",
               window_name[w], window_first[w], window_first[w] + window_cycles[w] - 1, window_cycles[w],
               window_from_ps[w] / 1000.0, window_to_ps[w] / 1000.0);
      $display("FIGURE power_%s_from_ns %0.3f", window_name[w], window_from_ps[w] / 1000.0);
      $display("FIGURE power_%s_to_ns %0.3f", window_name[w], window_to_ps[w] / 1000.0);
    end
    return 1'b1;
  endfunction

  // load and check the stimulus
  function automatic bit load_stim(string path);
    for (int i = 0; i < MAX_CYCLES + 2; i++)
      stim_mem[i] = '1;
    if (!readable(path)) begin
      abort($sformatf("CASE %s is missing", path));
      return 1'b0;
    end
    $readmemh(path, stim_mem);
    if (stim_mem[0] == '1) begin
      abort($sformatf("CASE %s is empty", path));
      return 1'b0;
    end
    stim_cycles = stim_mem[0][COUNT_W-1:0];
    if (stim_cycles == 0 || stim_cycles > MAX_CYCLES || stim_mem[0][STIM_W-1:STIM_HEADER_W] != '0) begin
      abort($sformatf("CASE %s header gives %0d cycles, expected 1 to %0d", path, stim_cycles, MAX_CYCLES));
      return 1'b0;
    end
    if (stim_mem[stim_cycles] == '1 || stim_mem[stim_cycles + 1] != '1) begin
      abort($sformatf("CASE %s does not hold exactly %0d entries", path, stim_cycles));
      return 1'b0;
    end
    for (int unsigned i = 1; i <= stim_cycles; i++) begin
      if ((stim_mem[i] >> STIM_USED_W) != 0) begin
        abort($sformatf("CASE %s entry %0d has reserved bits set", path, i));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // load and check the expected link words
  function automatic bit load_exp(string path);
    logic [EXP_W-1:0] entry;
    int unsigned link;
    int unsigned at;
    int unsigned reference;
    int unsigned last_at;
    int unsigned last_link;
    for (int i = 0; i < MAX_WORDS + 2; i++)
      exp_mem[i] = '1;
    if (!readable(path)) begin
      abort($sformatf("CASE %s is missing", path));
      return 1'b0;
    end
    $readmemh(path, exp_mem);
    if (exp_mem[0] == '1) begin
      abort($sformatf("CASE %s is empty", path));
      return 1'b0;
    end
    exp_words = exp_mem[0][COUNT_W-1:0];
    first_compared = exp_mem[0][2*COUNT_W-1:COUNT_W];
    if (exp_words > MAX_WORDS || first_compared >= stim_cycles) begin
      abort($sformatf("CASE %s header gives %0d words from cycle %0d for a run of %0d cycles", path, exp_words, first_compared,
                      stim_cycles));
      return 1'b0;
    end
    if ((exp_words > 0 && exp_mem[exp_words] == '1) || exp_mem[exp_words + 1] != '1) begin
      abort($sformatf("CASE %s does not hold exactly %0d entries", path, exp_words));
      return 1'b0;
    end
    last_at = 0;
    last_link = 0;
    for (int unsigned i = 1; i <= exp_words; i++) begin
      entry = exp_mem[i];
      link = COUNT_W'(entry[EXP_LINK_LSB +: EXP_LINK_W]);
      at = entry[EXP_CYCLE_LSB +: COUNT_W];
      reference = entry[EXP_REF_LSB +: COUNT_W];
      if (entry[EXP_LINK_LSB-1:EXP_EOF_BIT+1] != '0 || link >= LINKS) begin
        abort($sformatf("CASE %s entry %0d has reserved bits set or link %0d", path, i, link));
        return 1'b0;
      end
      if (at < first_compared || at >= stim_cycles) begin
        abort($sformatf("CASE %s entry %0d is in cycle %0d, outside cycles %0d to %0d", path, i, at, first_compared,
                        stim_cycles - 1));
        return 1'b0;
      end
      if (i > 1 && (at < last_at || (at == last_at && link <= last_link))) begin
        abort($sformatf("CASE %s entry %0d (cycle %0d link %0d) is out of order", path, i, at, link));
        return 1'b0;
      end
      if (entry[EXP_SOF_BIT] && reference > at) begin
        abort($sformatf("CASE %s entry %0d has reference cycle %0d after cycle %0d", path, i, reference, at));
        return 1'b0;
      end
      if (entry[EXP_SOF_BIT] && lists_expected[link] >= MAX_LISTS) begin
        abort($sformatf("CASE %s holds over %0d lists on link %0d", path, MAX_LISTS, link));
        return 1'b0;
      end
      if (!entry[EXP_SOF_BIT] && reference != 0) begin
        abort($sformatf("CASE %s entry %0d has a reference cycle on a word other than the first", path, i));
        return 1'b0;
      end
      if (entry[EXP_SOF_BIT] && lists_expected[link] > 0 && reference <= list_ref[link][lists_expected[link] - 1]) begin
        abort($sformatf("CASE %s entry %0d has reference cycle %0d, not after the previous list's on link %0d", path, i,
                        reference, link));
        return 1'b0;
      end
      if (entry[EXP_SOF_BIT]) begin
        list_ref[link][lists_expected[link]] = reference;
        lists_expected[link]++;
      end
      last_at = at;
      last_link = link;
    end
    return 1'b1;
  endfunction

  // collect the expected link words of cycle c
  function automatic void expect_words(int unsigned c);
    int unsigned link;
    want_valid = '0;
    want_sof = '0;
    want_eof = '0;
    for (int t = 0; t < LINKS; t++)
      want_data[t] = '0;
    while (exp_ptr <= exp_words && exp_mem[exp_ptr][EXP_CYCLE_LSB +: COUNT_W] == c) begin
      link = COUNT_W'(exp_mem[exp_ptr][EXP_LINK_LSB +: EXP_LINK_W]);
      want_valid[link] = 1'b1;
      want_sof[link] = exp_mem[exp_ptr][EXP_SOF_BIT];
      want_eof[link] = exp_mem[exp_ptr][EXP_EOF_BIT];
      want_data[link] = exp_mem[exp_ptr][WORD_W-1:0];
      exp_ptr++;
    end
  endfunction

  function automatic void compare_bit(int unsigned c, int t, string field, logic want, logic got);
    if (got !== want)
      fail($sformatf("MISMATCH cycle %0d link %0d %s expected 0x%0h actual 0x%0h", c, t, field, want, got));
  endfunction

  // framing of a link independent of the expected words
  function automatic void check_protocol(int unsigned c, int t);
    bit reset_near;
    reset_near = (int'(c) - last_reset) <= RESET_REACH;
    if (link_valid[t]) begin
      if (link_sof[t] != (list_words[t] == 0))
        fail($sformatf("PROTOCOL cycle %0d link %0d sof %0d on word %0d of a list", c, t, link_sof[t], list_words[t]));
      if (link_eof[t] != (list_words[t] == LIST_DEPTH - 1))
        fail($sformatf("PROTOCOL cycle %0d link %0d eof %0d on word %0d of a list", c, t, link_eof[t], list_words[t]));
      if (link_sof[t])
        list_words[t] = 1;
      else if (list_words[t] == LIST_DEPTH - 1)
        list_words[t] = 0;
      else
        list_words[t]++;
    end else begin
      if (link_sof[t] || link_eof[t])
        fail($sformatf("PROTOCOL cycle %0d link %0d sof %0d eof %0d without valid", c, t, link_sof[t], link_eof[t]));
      if (list_words[t] != 0 && !reset_near)
        fail($sformatf("PROTOCOL cycle %0d link %0d list ends after %0d of %0d words", c, t, list_words[t], LIST_DEPTH));
      list_words[t] = 0;
    end
  endfunction

  // latency of each list seen
  function automatic void check_list(int unsigned c, int t);
    int latency;
    if (!(link_valid[t] && link_sof[t]))
      return;
    lists_seen[t]++;

    // pair the list with the latest expected event not after this cycle
    while (lists_paired[t] + 1 < lists_expected[t] && list_ref[t][lists_paired[t] + 1] <= c) begin
      fail($sformatf("LISTS cycle %0d link %0d list of the event in cycle %0d not seen", c, t, list_ref[t][lists_paired[t]]));
      lists_paired[t]++;
    end
    if (lists_paired[t] >= lists_expected[t] || list_ref[t][lists_paired[t]] > c) begin
      fail($sformatf("LATENCY cycle %0d link %0d list has no event in the expected words", c, t));
      return;
    end
    latency = int'(c) - int'(list_ref[t][lists_paired[t]]);
    lists_paired[t]++;
    if (latency > LATENCY_MAX)
      fail($sformatf("LATENCY cycle %0d link %0d list latency %0d cycles, bound %0d", c, t, latency, LATENCY_MAX));
    if (latency > max_latency)
      max_latency = latency;
  endfunction

  // judge one link in cycle c
  function automatic void check_link(int unsigned c, int t);
    if ($isunknown(link_valid[t]) || $isunknown(link_sof[t]) || $isunknown(link_eof[t]) || $isunknown(link_data[t]))
      fail($sformatf("XCHECK cycle %0d link %0d valid %b sof %b eof %b data 0x%016h", c, t, link_valid[t], link_sof[t],
                     link_eof[t], link_data[t]));
    compare_bit(c, t, "valid", want_valid[t], link_valid[t]);
    compare_bit(c, t, "sof", want_sof[t], link_sof[t]);
    compare_bit(c, t, "eof", want_eof[t], link_eof[t]);
    if (link_data[t] !== want_data[t])
      fail($sformatf("MISMATCH cycle %0d link %0d data expected 0x%016h actual 0x%016h", c, t, want_data[t], link_data[t]));
    check_protocol(c, t);
    check_list(c, t);
  endfunction

  // close every link after the last cycle
  function automatic void check_links_end();
    for (int t = 0; t < LINKS; t++) begin
      if (list_words[t] != 0)
        fail($sformatf("PROTOCOL link %0d list open after %0d of %0d words at the end of the run", t, list_words[t],
                       LIST_DEPTH));
      if (lists_paired[t] != lists_expected[t] || lists_seen[t] != lists_expected[t])
        fail($sformatf("LISTS link %0d expected %0d lists actual %0d, %0d of them paired with their event", t,
                       lists_expected[t], lists_seen[t], lists_paired[t]));
    end
  endfunction

  // Drive after each edge and judge before the next. Inputs are read back from the case, since Verilator 5.046
  // may fold a variable that drives a port of dut to an earlier value when it is read after a timing control.
  task automatic run_cycles();
    int unsigned step;
    logic [STIM_W-1:0] first_entry;

    // hold the first cycle's reset level before edge 0
    first_entry = '0;
    first_entry[STIM_RST_BIT] = stim_mem[1][STIM_RST_BIT];
    apply(first_entry);
    clock_on = 1'b1;
    step = (stim_cycles + PROGRESS_STEPS - 1) / PROGRESS_STEPS;

    for (cycle = 0; cycle < stim_cycles && !stopped; cycle++) begin
      @(posedge clk);
      #(drive_ns);
      apply(stim_mem[cycle + 1]);
      if (!stim_mem[cycle + 1][STIM_RST_BIT])
        last_reset = int'(cycle);
      @(negedge clk);
      if (cycle >= first_compared)
        check_cycle(cycle);
      if ((cycle + 1) % step == 0 && !stopped)
        $display("PROGRESS cycle %0d of %0d, %0d failed checks", cycle + 1, stim_cycles, failures);
    end
    if (!stopped)
      check_end();
  endtask

  // clock from +period_ns, with a watchdog on its edges that does not rely on the main loop
  initial begin : clock
    clk = 1'b0;
    wait (clock_on);
    forever begin
      #(low_ns);
      clk = 1'b1;
      edges++;
      if (edges > stim_cycles + WATCHDOG_MARGIN && !stopped) begin
        $display("WATCHDOG run passed %0d edges for %0d stimulus cycles", edges, stim_cycles);
        failures++;
        finish_run();
      end
      #(high_ns);
      clk = 1'b0;
    end
  end

  // time limit, independent of the stimulus
  initial begin : time_limit
    wait (clock_on);
    #((MAX_CYCLES + WATCHDOG_MARGIN) * period_ns);
    if (!stopped) begin
      $display("WATCHDOG run passed the time limit of %0d cycles", MAX_CYCLES + WATCHDOG_MARGIN);
      failures++;
      finish_run();
    end
  end
