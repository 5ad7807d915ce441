// Activity dump of the top bench

`timescale 1ns/1ps

module power_dump;

  proj_top_tb bench ();

  // Record every tile's ports for the replay on the tile's netlist
  bind proj_tile power_probe probe (.*);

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
