// Activity dump of the top bench

`timescale 1ns/1ps

`include "power_record.svh"

module power_dump;

  proj_top_tb bench ();

  // Record every tile's ports for the replay on the tile's netlist
  bind proj_tile power_probe #(
    .IN_W($bits(`TILE_RECORD_INPUTS)),
    .OUT_W($bits(`TILE_RECORD_OUTPUTS))
  ) probe (
    .clk(clk),
    .inputs(`TILE_RECORD_INPUTS),
    .outputs(`TILE_RECORD_OUTPUTS)
  );

`define POWER_SCOPE bench.dut
`include "power_window.svh"

  // Activity of each power window that the bench prints, into files named from +saif=PREFIX
  initial begin
    string prefix;
    string names[$];
    longint from_ps[$];
    longint to_ps[$];
    if (!$value$plusargs("saif=%s", prefix)) begin
      $fatal(1, "power_dump: no +saif=PREFIX given");
    end

    // The bench starts the clock once its case and windows are loaded, at time 0
    wait (bench.clock_on);
    for (int w = 0; w < int'(bench.windows); w++) begin
      names.push_back(bench.window_name[w]);
      from_ps.push_back(bench.window_from_ps[w]);
      to_ps.push_back(bench.window_to_ps[w]);
    end
    write_windows(prefix, names, from_ps, to_ps);
  end

  final begin
    if (!windows_written)
      $display("power_dump: FAIL, the run ended before the activity of its power windows was written");
  end

endmodule
