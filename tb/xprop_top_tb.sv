// Projector top four-state reset check
//
// Runs a top case (+test=NAME, default reset) from the all-unknown state of a four-state simulator, with the
// map SRAMs unwritten, and fails on any unknown or floating output bit from the case's first compared cycle on:
// lnkT_valid, lnkT_sof, lnkT_eof, stat_err in every cycle, lnkT_data in every cycle (a valid word's data, and
// the zero word of an idle link).

`timescale 1ns/1ps

module xprop_top_tb;

  import proj_pkg::*;

`include "proj_top_dut.svh"

`include "top_stim.svh"

`include "xprop_case.svh"

  // check every output of one cycle
  // The outputs are copied to variables first: Icarus misjudges $isunknown of a net bit picked by a loop variable.
  task automatic judge(int unsigned c);
    logic [2:0] control;
    logic [WORD_W-1:0] data;
    logic [ERR_W-1:0] err;
    for (int t = 0; t < TILES; t++) begin
      control = {link_valid[t], link_sof[t], link_eof[t]};
      data = link_data[t];
      judge_link(c, t, control, data);
    end
    err = stat_err;
    if ($isunknown(err)) begin
      unknown_controls++;
      report($sformatf("XPROP cycle %0d stat_err %b", c, err));
    end
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    load_case();
    $display("xprop_top_tb: test %s, %0d cycles, judged from cycle %0d, period %0.3f ns", test_name, stim_cycles,
             first_judged, period_ns);
    run_case();
  end

endmodule
