// Case reader and run of the four-state reset checks
//
// The bench includes its level's stimulus format before this file, and
// defines judge(c), which checks the outputs of cycle c, each link through
// judge_link().

  localparam int MAX_CYCLES = 1 << 16;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_MARGIN = 256;

  // run settings and state
  logic [STIM_W-1:0] stim_mem [MAX_CYCLES + 1];
  logic [STIM_W-1:0] stim_header;
  string test_name = "reset";
  real period_ns = 0.941;
  int unsigned stim_cycles = 0;
  int unsigned first_judged = 0;
  int unsigned cycle = 0;
  int unsigned failures = 0;
  int unsigned unknown_controls = 0;
  int unsigned unknown_valid_data = 0;
  int unsigned unknown_idle_data = 0;
  bit loaded = 1'b0;

  // report one unknown output, up to the limit
  function automatic void report(string line);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("%s", line);
    if (failures == REPORT_LIMIT)
      $display("no more lines after %0d", REPORT_LIMIT);
  endfunction

  // check one link's control bits and data
  function automatic void judge_link(int unsigned c, int t, logic [2:0] control, logic [WORD_W-1:0] data);
    if ($isunknown(control)) begin
      unknown_controls++;
      report($sformatf("XPROP cycle %0d link %0d control valid %b sof %b eof %b", c, t, control[2], control[1],
                       control[0]));
    end
    if ($isunknown(data)) begin
      if (control[2] === 1'b1)
        unknown_valid_data++;
      else
        unknown_idle_data++;
      report($sformatf("XPROP cycle %0d link %0d data valid %b data %h", c, t, control[2], data));
    end
  endfunction

  // header entry of a case file, the first line that is not a comment
  function automatic logic [STIM_W-1:0] read_header(string path);
    int fd;
    string line;
    logic [STIM_W-1:0] header;
    header = 'x;
    fd = $fopen(path, "r");
    if (fd == 0)
      return header;
    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      void'($sscanf(line, "%h", header));
      break;
    end
    $fclose(fd);
    return header;
  endfunction

  function automatic void stop_run(string line);
    $display("%s", line);
    $display("XPROP FAIL");
    $finish;
  endfunction

  // Load the case (+test=NAME); the stimulus header stays in stim_header
  task automatic load_case();
    logic [STIM_W-1:0] header;
    string stim_path;
    string exp_path;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    stim_path = {CASE_FOLDER, test_name, ".stim"};
    exp_path = {CASE_FOLDER, test_name, ".exp"};
    header = read_header(exp_path);
    if ($isunknown(header))
      stop_run($sformatf("CASE %s is missing or has no header", exp_path));
    first_judged = header[2*COUNT_W-1:COUNT_W];
    void'($value$plusargs("from=%d", first_judged));
    stim_header = read_header(stim_path);
    stim_cycles = stim_header[COUNT_W-1:0];
    if ($isunknown(stim_header) || stim_cycles == 0 || stim_cycles > MAX_CYCLES)
      stop_run($sformatf("CASE %s is missing or has no header", stim_path));
    $readmemh(stim_path, stim_mem, 0, stim_cycles);
    if ($isunknown(stim_mem[stim_cycles]))
      stop_run($sformatf("CASE %s does not hold the %0d cycles that its header gives", stim_path, stim_cycles));
  endtask

  // Drive cycle i a quarter period after edge i, and judge it a quarter period before edge i + 1
  task automatic run_case();
    loaded = 1'b1;
    for (cycle = 0; cycle < stim_cycles; cycle++) begin
      clk = 1'b1;
      #(period_ns / 4);
      drive(stim_mem[cycle + 1]);
      #(period_ns / 4);
      clk = 1'b0;
      #(period_ns / 4);
      if (cycle >= first_judged)
        judge(cycle);
      #(period_ns / 4);
    end

    $display("SUMMARY test %s: %0d cycles judged, unknown control outputs %0d, unknown data of valid words %0d, unknown data of idle links %0d",
             test_name, stim_cycles - first_judged, unknown_controls, unknown_valid_data, unknown_idle_data);
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  endtask

  // Stop a run that does not end
  initial begin : watchdog
    wait (loaded);
    #(period_ns * (stim_cycles + WATCHDOG_MARGIN));
    $display("WATCHDOG at cycle %0d", cycle);
    $display("XPROP FAIL");
    $finish;
  end
