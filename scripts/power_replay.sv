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

  // Replay each recorded cycle: the clock pulse if the tile's gate passed
  // one, then the inputs after that edge. The scan outputs are not compared,
  // since the recording comes from the RTL, which ties them low.
  initial begin
    string trace;
    string saif;
    string header;
    real period_ns = 0.941;
    real high_ns;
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
    if (!$value$plusargs("saif=%s", saif))
      $fatal(1, "power_replay: no +saif=FILE given");
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    file = $fopen(trace, "r");
    if (file == 0)
      $fatal(1, "power_replay: can't read %s", trace);
    if ($fgets(header, file) == 0 || header.substr(0, 0) != "#")
      $fatal(1, "power_replay: %s has no header line", trace);

    // Dump the tile from its first cycle
    $dumpfile(saif);
    $dumpvars(0, dut);
    `TILE_RECORD_INPUTS = '0;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %h %h\n", pulse, inputs, outputs);
      if (fields != 3)
        $fatal(1, "power_replay: %s line %0d not understood", trace, cycle + 2);
      #(period_ns - high_ns);
      if (pulse != 0) begin
        clk = 1'b1;
        pulses++;
        if (!rst_n)
          reset_edges++;
      end
      #(high_ns);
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
    if (mismatches == 0 && compared > 0)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL");
    $finish;
  end

endmodule
