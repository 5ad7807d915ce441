// Tile netlist replay for the power runs

`timescale 1ns/1ps

module power_replay;

  import proj_pkg::*;

`include "proj_tile_dut.svh"

`include "power_record.svh"

  localparam int IN_W = $bits(`TILE_RECORD_INPUTS);
  localparam int OUT_W = $bits(`TILE_RECORD_OUTPUTS);
  localparam int CONTROL_W = $bits({lnk_valid, lnk_sof, lnk_eof});
  localparam int MISMATCH_LIMIT = 20;

  // Edges of reset after which the link no longer holds its power-up state
  localparam int RESET_EDGES = 2;

`define POWER_SCOPE dut
`include "power_window.svh"

  // Activity of the power windows of +windows=FILE (lines of name, start and end in ns, as the bench printed
  // them), into files named from +saif=PREFIX
  initial begin : activity
    string list;
    string prefix;
    string name;
    real from_ns;
    real to_ns;
    int file;
    string names[$];
    longint from_ps[$];
    longint to_ps[$];
    if (!$value$plusargs("windows=%s", list))
      $fatal(1, "power_replay: no +windows=FILE given");
    if (!$value$plusargs("saif=%s", prefix))
      $fatal(1, "power_replay: no +saif=PREFIX given");
    file = $fopen(list, "r");
    if (file == 0)
      $fatal(1, "power_replay: can't read %s", list);
    while ($fscanf(file, "%s %f %f\n", name, from_ns, to_ns) == 3) begin
      names.push_back(name);
      from_ps.push_back(longint'($rtoi(from_ns * 1000.0 + 0.5)));
      to_ps.push_back(longint'($rtoi(to_ns * 1000.0 + 0.5)));
    end
    if (!$feof(file))
      $fatal(1, "power_replay: %s line %0d not understood", list, names.size() + 1);
    $fclose(file);
    write_windows(prefix, names, from_ps, to_ps);
  end

  // Replay each recorded cycle: the clock pulse if the tile's gate passed
  // one, then the inputs after that edge. The clock has the bench's timing,
  // each edge at the same time as the bench's. The scan outputs are not
  // compared, since the recording comes from the RTL, which ties them low.
  initial begin
    string trace;
    string header;
    real period_ns = 0.941;
    longint period_ps;
    longint low_ps;
    longint at_ps;
    real now_ns;
    int file;
    int fields;
    int pulse;
    int unsigned cycle = 0;
    int unsigned pulses = 0;
    int unsigned compared = 0;
    int unsigned mismatches = 0;
    int unsigned reset_edges = 0;
    logic [IN_W-1:0] inputs;
    logic [OUT_W-1:0] outputs;
    logic [OUT_W-1:0] actual;

    if (!$value$plusargs("trace=%s", trace))
      $fatal(1, "power_replay: no +trace=FILE given");
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'($rtoi(period_ns * 1000.0 + 0.5));
    low_ps = period_ps - period_ps / 2;
    file = $fopen(trace, "r");
    if (file == 0)
      $fatal(1, "power_replay: can't read %s", trace);
    if ($fgets(header, file) == 0 || header.substr(0, 0) != "#")
      $fatal(1, "power_replay: %s has no header line", trace);

    `TILE_RECORD_INPUTS = '0;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %h %h\n", pulse, inputs, outputs);
      if (fields != 3)
        $fatal(1, "power_replay: %s line %0d not understood", trace, cycle + 2);
      at_ps = longint'(cycle) * period_ps + low_ps;
      now_ns = $realtime;
      #(at_ps / 1000.0 - now_ns);
      if (pulse != 0) begin
        clk = 1'b1;
        pulses++;
        if (!rst_n)
          reset_edges++;
      end
      at_ps += period_ps - low_ps;
      now_ns = $realtime;
      #(at_ps / 1000.0 - now_ns);
      clk = 1'b0;
      `TILE_RECORD_INPUTS = inputs;
      #(0.001);

      // Compare the link after RESET_EDGES edges of reset, its word only while valid
      actual = `TILE_RECORD_OUTPUTS;
      if (reset_edges >= RESET_EDGES) begin
        compared++;
        if (actual[OUT_W-1 -: CONTROL_W] != outputs[OUT_W-1 -: CONTROL_W]
            || (outputs[OUT_W-1] && actual[OUT_W-1-CONTROL_W -: WORD_W] != outputs[OUT_W-1-CONTROL_W -: WORD_W])) begin
          mismatches++;
          if (mismatches <= MISMATCH_LIMIT)
            $display("MISMATCH cycle %0d tile %0d: link expected %h, actual %h", cycle, tile_id,
                     outputs[OUT_W-1 -: CONTROL_W + WORD_W], actual[OUT_W-1 -: CONTROL_W + WORD_W]);
        end
      end
      cycle++;
    end
    $fclose(file);

    $display("REPLAY tile %0d: %0d cycles, %0d clock pulses, %0d compared, %0d mismatches", tile_id, cycle, pulses,
             compared, mismatches);
    if (!windows_written)
      $display("REPLAY tile %0d: the recording ended before the activity of its power windows was written", tile_id);
    if (mismatches == 0 && compared > 0 && windows_written)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL");
    $finish;
  end

endmodule
