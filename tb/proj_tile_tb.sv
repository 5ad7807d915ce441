// Projector tile testbench

`timescale 1ns/1ps

module proj_tile_tb;

  import proj_pkg::*;

`include "proj_tile_dut.svh"

`include "tile_stim.svh"

  localparam int LINKS = 1;

  // A list may end early only when rst_n was low in the cycle before, since the reset is synchronous.
  localparam int RESET_REACH = 1;

  // A region packet on the bus in cycle c is written to the region registers at edge c + 2.
  localparam int CONFIG_REACH = 2;

  // the tile's one link as the arrays that the link checks read
  wire [LINKS-1:0] link_valid = lnk_valid;
  wire [LINKS-1:0] link_sof = lnk_sof;
  wire [LINKS-1:0] link_eof = lnk_eof;
  wire [WORD_W-1:0] link_data [LINKS];
  assign link_data[0] = lnk_data;

`include "bench_case.svh"

  int case_tile = 0;

  function automatic string lists_text();
    return $sformatf("%0d lists on link 0 of tile %0d", lists_seen[0], case_tile);
  endfunction

  // drive the inputs of one cycle
  function automatic void apply(logic [STIM_W-1:0] entry);
    drive(entry);
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // judge the outputs of cycle c
  function automatic void check_cycle(int unsigned c);
    expect_words(c);
    check_link(c, 0);
  endfunction

  function automatic void check_end();
    check_links_end();
  endfunction

  // run the case
  initial begin : main
    drive('0);
    tile_id = '0;
    scan_en = 1'b0;
    scan_in = '0;
    if (load_case()) begin
      case_tile = int'(stim_mem[0][COUNT_W +: TARGET_W]);
      tile_id = TARGET_W'(case_tile);
      $display("RUN tile test %s: tile %0d, %0d cycles, %0d expected words, compared from cycle %0d, period %0d ps",
               case_name, case_tile, stim_cycles, exp_words, first_compared, period_ps);
      run_cycles();
    end
    finish_run();
  end

endmodule
