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

  // Switching activity of the whole run into the file given by +saif=FILE
  initial begin
    string file;
    if (!$value$plusargs("saif=%s", file)) begin
      $fatal(1, "power_dump: no +saif=FILE given");
    end
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
