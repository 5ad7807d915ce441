// Projector top testbench

`timescale 1ns/1ps

module proj_top_tb;

  import proj_pkg::*;

  // case file formats
  localparam int HEX_W = 4;
  localparam int COUNT_W = 32;
  localparam int STIM_USED_W = BUS_W + 3 * LANES + 1;
  localparam int STIM_W = (STIM_USED_W + HEX_W - 1) / HEX_W * HEX_W;
  localparam int STIM_VALID_LSB = BUS_W;
  localparam int STIM_SOF_LSB = STIM_VALID_LSB + LANES;
  localparam int STIM_EOF_LSB = STIM_SOF_LSB + LANES;
  localparam int STIM_RST_BIT = STIM_EOF_LSB + LANES;
  localparam int EXP_SOF_BIT = WORD_W;
  localparam int EXP_EOF_BIT = WORD_W + 1;
  localparam int EXP_LINK_LSB = WORD_W + HEX_W;
  localparam int EXP_LINK_W = HEX_W;
  localparam int EXP_CYCLE_LSB = EXP_LINK_LSB + EXP_LINK_W;
  localparam int EXP_REF_LSB = EXP_CYCLE_LSB + COUNT_W;
  localparam int EXP_W = EXP_REF_LSB + COUNT_W;
  localparam int ERR_CYCLE_LSB = ERR_W;
  localparam int ERR_ENTRY_W = ERR_CYCLE_LSB + COUNT_W + HEX_W;

  // capacity of the case memories
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_LISTS = MAX_CYCLES / MIN_START_GAP + 1;
  localparam int MAX_WORDS = MAX_LISTS * LIST_DEPTH * TILES;
  localparam int MAX_ERRS = MAX_CYCLES;

  // checks, with the latency bound of Requirements, item 5
  localparam int LATENCY_MAX = 15;
  localparam int MISMATCH_LIMIT = 20;
  localparam int WATCHDOG_MARGIN = 256;
  localparam int INTERVAL_SKIP_LISTS = 2;
  localparam int PROGRESS_STEPS = 4;

  // A list may end early only when rst_n was low at the pins in the last RESET_REACH cycles, since links read
  // zero from cycle a + 4 (columns 0-3) and a + 5 (columns 4-7) for a reset from cycle a.
  localparam int RESET_REACH = 5;

  // dut ports
  logic clk;
  logic rst_n;
  logic [LANES-1:0] trk_valid;
  logic [LANES-1:0] trk_sof;
  logic [LANES-1:0] trk_eof;
  logic [WORD_W-1:0] trk_data [LANES];
  wire [TILES-1:0] lnk_valid;
  wire [TILES-1:0] lnk_sof;
  wire [TILES-1:0] lnk_eof;
  wire [WORD_W-1:0] lnk_data [TILES];
  wire [ERR_W-1:0] stat_err;
  logic scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire [SCAN_PORTS-1:0] scan_out;

  proj_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .trk0_valid(trk_valid[0]), .trk0_sof(trk_sof[0]), .trk0_eof(trk_eof[0]), .trk0_data(trk_data[0]),
    .trk1_valid(trk_valid[1]), .trk1_sof(trk_sof[1]), .trk1_eof(trk_eof[1]), .trk1_data(trk_data[1]),
    .trk2_valid(trk_valid[2]), .trk2_sof(trk_sof[2]), .trk2_eof(trk_eof[2]), .trk2_data(trk_data[2]),
    .trk3_valid(trk_valid[3]), .trk3_sof(trk_sof[3]), .trk3_eof(trk_eof[3]), .trk3_data(trk_data[3]),
    .lnk0_valid(lnk_valid[0]), .lnk0_sof(lnk_sof[0]), .lnk0_eof(lnk_eof[0]), .lnk0_data(lnk_data[0]),
    .lnk1_valid(lnk_valid[1]), .lnk1_sof(lnk_sof[1]), .lnk1_eof(lnk_eof[1]), .lnk1_data(lnk_data[1]),
    .lnk2_valid(lnk_valid[2]), .lnk2_sof(lnk_sof[2]), .lnk2_eof(lnk_eof[2]), .lnk2_data(lnk_data[2]),
    .lnk3_valid(lnk_valid[3]), .lnk3_sof(lnk_sof[3]), .lnk3_eof(lnk_eof[3]), .lnk3_data(lnk_data[3]),
    .lnk4_valid(lnk_valid[4]), .lnk4_sof(lnk_sof[4]), .lnk4_eof(lnk_eof[4]), .lnk4_data(lnk_data[4]),
    .lnk5_valid(lnk_valid[5]), .lnk5_sof(lnk_sof[5]), .lnk5_eof(lnk_eof[5]), .lnk5_data(lnk_data[5]),
    .lnk6_valid(lnk_valid[6]), .lnk6_sof(lnk_sof[6]), .lnk6_eof(lnk_eof[6]), .lnk6_data(lnk_data[6]),
    .lnk7_valid(lnk_valid[7]), .lnk7_sof(lnk_sof[7]), .lnk7_eof(lnk_eof[7]), .lnk7_data(lnk_data[7]),
    .lnk8_valid(lnk_valid[8]), .lnk8_sof(lnk_sof[8]), .lnk8_eof(lnk_eof[8]), .lnk8_data(lnk_data[8]),
    .lnk9_valid(lnk_valid[9]), .lnk9_sof(lnk_sof[9]), .lnk9_eof(lnk_eof[9]), .lnk9_data(lnk_data[9]),
    .lnk10_valid(lnk_valid[10]), .lnk10_sof(lnk_sof[10]), .lnk10_eof(lnk_eof[10]), .lnk10_data(lnk_data[10]),
    .lnk11_valid(lnk_valid[11]), .lnk11_sof(lnk_sof[11]), .lnk11_eof(lnk_eof[11]), .lnk11_data(lnk_data[11]),
    .lnk12_valid(lnk_valid[12]), .lnk12_sof(lnk_sof[12]), .lnk12_eof(lnk_eof[12]), .lnk12_data(lnk_data[12]),
    .lnk13_valid(lnk_valid[13]), .lnk13_sof(lnk_sof[13]), .lnk13_eof(lnk_eof[13]), .lnk13_data(lnk_data[13]),
    .lnk14_valid(lnk_valid[14]), .lnk14_sof(lnk_sof[14]), .lnk14_eof(lnk_eof[14]), .lnk14_data(lnk_data[14]),
    .lnk15_valid(lnk_valid[15]), .lnk15_sof(lnk_sof[15]), .lnk15_eof(lnk_eof[15]), .lnk15_data(lnk_data[15]),
    .stat_err(stat_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case memories, entry 0 is the header
  logic [STIM_W-1:0] stim_mem [MAX_CYCLES + 2];
  logic [EXP_W-1:0] exp_mem [MAX_WORDS + 2];
  logic [ERR_ENTRY_W-1:0] err_mem [MAX_ERRS + 2];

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
  int unsigned err_entries = 0;

  // expected lists, reference cycle of each list in order
  int unsigned list_ref [TILES][MAX_LISTS];
  int unsigned lists_expected [TILES];
  int unsigned lists_paired [TILES];

  // observed state
  int unsigned cycle = 0;
  int unsigned edges = 0;
  int unsigned exp_ptr = 1;
  int unsigned err_ptr = 0;
  int unsigned failures = 0;
  int unsigned mismatches = 0;
  int unsigned lists_seen [TILES];
  int unsigned list_words [TILES];
  int unsigned last_sof [TILES];
  int last_reset = -RESET_REACH - 1;
  int max_latency = -1;
  int max_interval = -1;
  int unsigned intervals = 0;

  // Keep the link loop rolled. With a constant bound it is unrolled, and sixteen inlined copies of the checks
  // take minutes to compile.
  int link_count = TILES;

  // expected words of the current cycle
  logic [TILES-1:0] want_valid;
  logic [TILES-1:0] want_sof;
  logic [TILES-1:0] want_eof;
  logic [WORD_W-1:0] want_data [TILES];
  logic [ERR_W-1:0] want_err;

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
    string counts = "";
    int unsigned total = 0;
    latency_text = "no latency measured";
    if (max_latency >= 0)
      latency_text = $sformatf("largest latency %0d cycles", max_latency);
    for (int t = 0; t < TILES; t++) begin
      counts = {counts, $sformatf(" %0d", lists_seen[t])};
      total += lists_seen[t];
    end
    $display("SUMMARY test %s: %0d cycles, %0d lists (per link%s), %0d mismatches, %0d failed checks in all, %s",
             case_name, cycle, total, counts, mismatches, failures, latency_text);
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
    if (stim_cycles == 0 || stim_cycles > MAX_CYCLES || stim_mem[0][STIM_W-1:COUNT_W] != '0) begin
      abort($sformatf("CASE %s gives %0d cycles, expected 1 to %0d", path, stim_cycles, MAX_CYCLES));
      return 1'b0;
    end
    if (stim_mem[stim_cycles] == '1 || stim_mem[stim_cycles + 1] != '1) begin
      abort($sformatf("CASE %s does not hold exactly %0d entries", path, stim_cycles));
      return 1'b0;
    end
    for (int unsigned i = 1; i <= stim_cycles; i++) begin
      if (stim_mem[i][STIM_W-1:STIM_USED_W] != '0) begin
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
    for (int t = 0; t < TILES; t++)
      lists_expected[t] = 0;
    last_at = 0;
    last_link = 0;
    for (int unsigned i = 1; i <= exp_words; i++) begin
      entry = exp_mem[i];
      link = COUNT_W'(entry[EXP_LINK_LSB +: EXP_LINK_W]);
      at = entry[EXP_CYCLE_LSB +: COUNT_W];
      reference = entry[EXP_REF_LSB +: COUNT_W];
      if (entry[EXP_LINK_LSB-1:EXP_EOF_BIT+1] != '0 || link >= TILES) begin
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

  // load and check the expected status flags
  function automatic bit load_err(string path);
    int unsigned at;
    int unsigned last_at;
    for (int i = 0; i < MAX_ERRS + 2; i++)
      err_mem[i] = '1;
    if (!readable(path)) begin
      abort($sformatf("CASE %s is missing", path));
      return 1'b0;
    end
    $readmemh(path, err_mem);
    if (err_mem[0] == '1) begin
      abort($sformatf("CASE %s is empty", path));
      return 1'b0;
    end
    err_entries = err_mem[0][COUNT_W-1:0];
    if (err_entries > MAX_ERRS || (err_entries > 0 && err_mem[err_entries] == '1) || err_mem[err_entries + 1] != '1) begin
      abort($sformatf("CASE %s does not hold exactly %0d entries", path, err_entries));
      return 1'b0;
    end
    last_at = 0;
    for (int unsigned i = 1; i <= err_entries; i++) begin
      at = err_mem[i][ERR_CYCLE_LSB +: COUNT_W];
      if (err_mem[i][ERR_ENTRY_W-1:ERR_CYCLE_LSB+COUNT_W] != '0 || (i > 1 && at < last_at)) begin
        abort($sformatf("CASE %s entry %0d (cycle %0d) has reserved bits set or is out of order", path, i, at));
        return 1'b0;
      end
      last_at = at;
    end
    return 1'b1;
  endfunction

  // Noise on scan_in in every functional run: scan_en is low, so no scan flop may take it, and the gate-level runs
  // show that the functional mode's setup false path from scan_in holds (Constraints, section Exceptions). A
  // 64-bit linear congruential sequence, the same in every run.
  localparam logic [63:0] NOISE_MUL = 64'd6364136223846793005;
  localparam logic [63:0] NOISE_ADD = 64'd1442695040888963407;
  logic [63:0] scan_noise = 64'd1;

  // drive the inputs of one cycle
  function automatic void apply(logic [STIM_W-1:0] entry);
    for (int l = 0; l < LANES; l++) begin
      trk_data[l] = entry[l*WORD_W +: WORD_W];
      trk_valid[l] = entry[STIM_VALID_LSB + l];
      trk_sof[l] = entry[STIM_SOF_LSB + l];
      trk_eof[l] = entry[STIM_EOF_LSB + l];
    end
    rst_n = entry[STIM_RST_BIT];
    scan_en = 1'b0;
    scan_noise = scan_noise * NOISE_MUL + NOISE_ADD;
    scan_in = SCAN_PORTS'(scan_noise >> (64 - SCAN_PORTS));
  endfunction

  // collect the expected outputs of cycle c
  function automatic void expect_cycle(int unsigned c);
    int unsigned link;
    want_valid = '0;
    want_sof = '0;
    want_eof = '0;
    for (int t = 0; t < TILES; t++)
      want_data[t] = '0;
    while (exp_ptr <= exp_words && exp_mem[exp_ptr][EXP_CYCLE_LSB +: COUNT_W] == c) begin
      link = COUNT_W'(exp_mem[exp_ptr][EXP_LINK_LSB +: EXP_LINK_W]);
      want_valid[link] = 1'b1;
      want_sof[link] = exp_mem[exp_ptr][EXP_SOF_BIT];
      want_eof[link] = exp_mem[exp_ptr][EXP_EOF_BIT];
      want_data[link] = exp_mem[exp_ptr][WORD_W-1:0];
      exp_ptr++;
    end
    while (err_ptr < err_entries && err_mem[err_ptr + 1][ERR_CYCLE_LSB +: COUNT_W] <= c)
      err_ptr++;
    want_err = (err_ptr == 0) ? '0 : err_mem[err_ptr][ERR_W-1:0];
  endfunction

  function automatic void compare_bit(int unsigned c, int t, string field, logic want, logic got);
    if (got !== want)
      fail($sformatf("MISMATCH cycle %0d link %0d %s expected 0x%0h actual 0x%0h", c, t, field, want, got));
  endfunction

  // framing of a link independent of the expected words
  function automatic void check_protocol(int unsigned c, int t);
    bit reset_near;
    reset_near = (int'(c) - last_reset) <= RESET_REACH;
    if (lnk_valid[t]) begin
      if (lnk_sof[t] != (list_words[t] == 0))
        fail($sformatf("PROTOCOL cycle %0d link %0d sof %0d on word %0d of a list", c, t, lnk_sof[t], list_words[t]));
      if (lnk_eof[t] != (list_words[t] == LIST_DEPTH - 1))
        fail($sformatf("PROTOCOL cycle %0d link %0d eof %0d on word %0d of a list", c, t, lnk_eof[t], list_words[t]));
      if (lnk_sof[t])
        list_words[t] = 1;
      else if (list_words[t] == LIST_DEPTH - 1)
        list_words[t] = 0;
      else
        list_words[t]++;
    end else begin
      if (lnk_sof[t] || lnk_eof[t])
        fail($sformatf("PROTOCOL cycle %0d link %0d sof %0d eof %0d without valid", c, t, lnk_sof[t], lnk_eof[t]));
      if (list_words[t] != 0 && !reset_near)
        fail($sformatf("PROTOCOL cycle %0d link %0d list ends after %0d of %0d words", c, t, list_words[t], LIST_DEPTH));
      list_words[t] = 0;
    end
  endfunction

  // latency and spacing of each list seen
  function automatic void check_list(int unsigned c, int t);
    int latency;
    if (!(lnk_valid[t] && lnk_sof[t]))
      return;

    // spacing of the first words, after the first lists
    if (lists_seen[t] >= INTERVAL_SKIP_LISTS + 1) begin
      if (int'(c - last_sof[t]) > max_interval)
        max_interval = int'(c - last_sof[t]);
      intervals++;
    end
    last_sof[t] = c;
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

  // judge the outputs of cycle c
  function automatic void check_cycle(int unsigned c);
    expect_cycle(c);
    for (int t = 0; t < link_count; t++) begin
      if ($isunknown(lnk_valid[t]) || $isunknown(lnk_sof[t]) || $isunknown(lnk_eof[t]) || $isunknown(lnk_data[t]))
        fail($sformatf("XCHECK cycle %0d link %0d valid %b sof %b eof %b data 0x%016h", c, t, lnk_valid[t], lnk_sof[t],
                       lnk_eof[t], lnk_data[t]));
      compare_bit(c, t, "valid", want_valid[t], lnk_valid[t]);
      compare_bit(c, t, "sof", want_sof[t], lnk_sof[t]);
      compare_bit(c, t, "eof", want_eof[t], lnk_eof[t]);
      if (lnk_data[t] !== want_data[t])
        fail($sformatf("MISMATCH cycle %0d link %0d data expected 0x%016h actual 0x%016h", c, t, want_data[t], lnk_data[t]));
      check_protocol(c, t);
      check_list(c, t);
    end
    if ($isunknown(stat_err))
      fail($sformatf("XCHECK cycle %0d stat_err 0x%h", c, stat_err));
    if (stat_err !== want_err)
      fail($sformatf("MISMATCH cycle %0d stat_err expected 0x%0h actual 0x%0h", c, want_err, stat_err));
  endfunction

  // close the run after the last cycle
  function automatic void check_end();
    for (int t = 0; t < TILES; t++) begin
      if (list_words[t] != 0)
        fail($sformatf("PROTOCOL link %0d list open after %0d of %0d words at the end of the run", t, list_words[t],
                       LIST_DEPTH));
      if (lists_paired[t] != lists_expected[t] || lists_seen[t] != lists_expected[t])
        fail($sformatf("LISTS link %0d expected %0d lists actual %0d, %0d of them paired with their event", t,
                       lists_expected[t], lists_seen[t], lists_paired[t]));
    end
    if (test_name == "workload") begin
      if (max_latency < 0)
        fail("MISSING figure latency_cycles, since no list was seen");
      else
        $display("FIGURE latency_cycles %0d", max_latency);
      if (intervals == 0)
        fail($sformatf("MISSING figure event_interval_cycles, since no link sent more than %0d lists",
                       INTERVAL_SKIP_LISTS + 1));
      else
        $display("FIGURE event_interval_cycles %0d", max_interval);
    end
  endfunction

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

  // run the case
  initial begin : main
    int unsigned step;
    string base;
    bit loaded;
    logic [STIM_W-1:0] first_entry;
    for (int t = 0; t < TILES; t++) begin
      lists_seen[t] = 0;
      lists_paired[t] = 0;
      list_words[t] = 0;
      last_sof[t] = 0;
      lists_expected[t] = 0;
      want_data[t] = '0;
    end
    for (int l = 0; l < LANES; l++)
      trk_data[l] = '0;
    trk_valid = '0;
    trk_sof = '0;
    trk_eof = '0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // read the plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      abort("CASE no +test=NAME given");
    end
    case_name = test_name;
    if ($value$plusargs("seed=%d", seed))
      case_name = $sformatf("%s_%0d", test_name, seed);
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      abort($sformatf("CASE +period_ns=%f is not a period", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    drive_ns = (period_ps / 8) / 1000.0;

    // load the case
    base = {"tests/cases/top/", case_name};
    loaded = !stopped;
    if (loaded)
      loaded = load_stim({base, ".stim"});
    if (loaded)
      loaded = load_exp({base, ".exp"});
    if (loaded)
      loaded = load_err({base, ".err"});
    if (loaded) begin
      $display("RUN top test %s: %0d cycles, %0d expected words, compared from cycle %0d, %0d stat_err changes, period %0d ps",
               case_name, stim_cycles, exp_words, first_compared, err_entries, period_ps);

      // hold the first cycle's reset level before edge 0
      first_entry = '0;
      first_entry[STIM_RST_BIT] = stim_mem[1][STIM_RST_BIT];
      apply(first_entry);
      clock_on = 1'b1;
      step = (stim_cycles + PROGRESS_STEPS - 1) / PROGRESS_STEPS;

      // Drive after each edge and judge before the next. Inputs are read back from the case, since Verilator 5.046
      // may fold a variable that drives a port of dut to an earlier value when it is read after a timing control.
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
    end
    finish_run();
  end

  // Assertions in the design start once the first reset at the pins has reached every tile: RESET_REACH edges
  // after the first edge with rst_n low, and one edge more, so that no tile's rst_n changes at the edge that starts
  // them. Before that, at power-up, the top's reset pipeline may hold a tile's rst_n high while the tile's registers
  // hold their random initial values, which failed the tile's a_slot_one_hot at time 0 in the gate-level runs of
  // sign-off (top-signoff-1, initial values seed1 to seed3 and ones).
  initial begin : assertions_after_reset
    $assertoff;
    wait (clock_on);
    do @(posedge clk); while (rst_n);
    repeat (RESET_REACH + 1) @(posedge clk);
    $asserton;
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

endmodule
