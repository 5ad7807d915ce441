// Projector top testbench

`timescale 1ns/1ps

module proj_top_tb;

  import proj_pkg::*;

`include "proj_top_dut.svh"

`include "top_stim.svh"

  localparam int LINKS = TILES;
  localparam int INTERVAL_SKIP_LISTS = 2;

  // A list may end early only when rst_n was low at the pins in the last RESET_REACH cycles, since links read
  // zero from cycle a + 4 (columns 0-3) and a + 5 (columns 4-7) for a reset from cycle a.
  localparam int RESET_REACH = 5;

  // A configuration packet in pin cycle c reaches a far tile's pins after edge c + 6 and its region registers at
  // edge c + 8.
  localparam int CONFIG_REACH = 8;

`include "bench_case.svh"

  // expected status flags: the flags, then the cycle from which they hold
  localparam int ERR_CYCLE_LSB = ERR_W;
  localparam int ERR_ENTRY_W = ERR_CYCLE_LSB + COUNT_W + HEX_W;
  localparam int MAX_ERRS = MAX_CYCLES;
  logic [ERR_ENTRY_W-1:0] err_mem [MAX_ERRS + 2];
  int unsigned err_entries = 0;
  int unsigned err_ptr = 0;
  logic [ERR_W-1:0] want_err;

  // spacing of the first words of successive lists
  int unsigned last_sof [TILES] = '{default: 0};
  int max_interval = -1;
  int unsigned intervals = 0;

  // Keep the link loop rolled. With a constant bound it is unrolled, and sixteen inlined copies of the checks
  // take minutes to compile.
  int link_count = TILES;

  function automatic string lists_text();
    string counts = "";
    int unsigned total = 0;
    for (int t = 0; t < TILES; t++) begin
      counts = {counts, $sformatf(" %0d", lists_seen[t])};
      total += lists_seen[t];
    end
    return $sformatf("%0d lists (per link%s)", total, counts);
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
    drive(entry);
    scan_en = 1'b0;
    scan_noise = scan_noise * NOISE_MUL + NOISE_ADD;
    scan_in = SCAN_PORTS'(scan_noise >> (64 - SCAN_PORTS));
  endfunction

  // spacing of the first words, after the first lists
  function automatic void check_interval(int unsigned c, int t);
    if (!(link_valid[t] && link_sof[t]))
      return;
    if (lists_seen[t] >= INTERVAL_SKIP_LISTS + 1) begin
      if (int'(c - last_sof[t]) > max_interval)
        max_interval = int'(c - last_sof[t]);
      intervals++;
    end
    last_sof[t] = c;
  endfunction

  // judge the outputs of cycle c
  function automatic void check_cycle(int unsigned c);
    expect_words(c);
    while (err_ptr < err_entries && err_mem[err_ptr + 1][ERR_CYCLE_LSB +: COUNT_W] <= c)
      err_ptr++;
    want_err = (err_ptr == 0) ? '0 : err_mem[err_ptr][ERR_W-1:0];
    for (int t = 0; t < link_count; t++) begin
      check_interval(c, t);
      check_link(c, t);
    end
    if ($isunknown(stat_err))
      fail($sformatf("XCHECK cycle %0d stat_err 0x%h", c, stat_err));
    if (stat_err !== want_err)
      fail($sformatf("MISMATCH cycle %0d stat_err expected 0x%0h actual 0x%0h", c, want_err, stat_err));
  endfunction

  // close the run after the last cycle, with the workload's figures
  function automatic void check_end();
    check_links_end();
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

  // run the case
  initial begin : main
    drive('0);
    scan_en = 1'b0;
    scan_in = '0;
    if (load_case() && load_err({CASE_FOLDER, case_name, ".err"})) begin
      $display("RUN top test %s: %0d cycles, %0d expected words, compared from cycle %0d, %0d stat_err changes, period %0d ps",
               case_name, stim_cycles, exp_words, first_compared, err_entries, period_ps);
      run_cycles();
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

endmodule
