// Projector tile four-state reset check
//
// Runs a tile case (+test=NAME, default reset) from the all-unknown state of a four-state simulator, and fails
// on any unknown or floating link bit from the case's first compared cycle on: lnk_valid, lnk_sof and lnk_eof in
// every cycle, lnk_data in every cycle (a valid word's data, and the zero word of an idle link).

`timescale 1ns/1ps

module xprop_tile_tb;

  import proj_pkg::*;

`include "proj_tile_dut.svh"

`include "tile_stim.svh"

`include "xprop_case.svh"

  // check the link of one cycle
  task automatic judge(int unsigned c);
    judge_link(c, 0, {lnk_valid, lnk_sof, lnk_eof}, lnk_data);
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    load_case();
    tile_id = stim_header[COUNT_W +: TARGET_W];
    $display("xprop_tile_tb: test %s, tile %0d, %0d cycles, judged from cycle %0d, period %0.3f ns", test_name, tile_id,
             stim_cycles, first_judged, period_ns);
    run_case();
  end

endmodule
