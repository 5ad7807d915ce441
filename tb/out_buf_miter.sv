// Miter of the output buffer against one mutation of it
//
// Drives out_buf_ref (the RTL) and out_buf_mut (the RTL with one change),
// both written by scripts/mutant_equiv.py with probes of their word count,
// valid bits and entry fields, from the same inputs. rst_n is low in the
// first cycle. The inputs keep the contract of the list that feeds the
// buffer: merged_valid is a run of ones from bit 0 (out_buf's own assertion
// a_valid_prefix holds its loaded copy to it) and merged_any is its OR
// (assumed: list_ins forms it from list_valid_q[0] | new_valid[0], and no
// check compares the two).
// Asserts that every output is equal in both copies in every cycle after
// the first, and, as induction invariants, that the word counts and valid
// bits are equal, that no valid bit stands beyond the words left to send, and that
// each valid entry holds the same fields in both. Used by the formal proof
// alone; no bench or flow reads it.

module out_buf_miter
  import proj_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    list_eof,
  input  logic [LIST_DEPTH-1:0]                   merged_valid,
  input  logic [LIST_DEPTH-1:0][ENTRY_DATA_W-1:0] merged_data,
  input  logic                                    merged_any
);

  logic                                    ref_held_q;
  logic                                    ref_list_clear;
  logic                                    ref_lnk_valid_q;
  logic                                    ref_lnk_sof_q;
  logic                                    ref_lnk_eof_q;
  logic [WORD_W-1:0]                       ref_lnk_data_q;
  logic [LIST_COUNT_W-1:0]                 ref_count;
  logic [LIST_DEPTH-1:0]                   ref_valid;
  logic [LIST_DEPTH-1:0][ENTRY_DATA_W-1:0] ref_data;
  logic                                    mut_held_q;
  logic                                    mut_list_clear;
  logic                                    mut_lnk_valid_q;
  logic                                    mut_lnk_sof_q;
  logic                                    mut_lnk_eof_q;
  logic [WORD_W-1:0]                       mut_lnk_data_q;
  logic [LIST_COUNT_W-1:0]                 mut_count;
  logic [LIST_DEPTH-1:0]                   mut_valid;
  logic [LIST_DEPTH-1:0][ENTRY_DATA_W-1:0] mut_data;
  logic                                    started_q = 1'b0;

  out_buf_ref u_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .list_eof     (list_eof),
    .merged_valid (merged_valid),
    .merged_data  (merged_data),
    .merged_any   (merged_any),
    .held_q       (ref_held_q),
    .list_clear   (ref_list_clear),
    .lnk_valid_q  (ref_lnk_valid_q),
    .lnk_sof_q    (ref_lnk_sof_q),
    .lnk_eof_q    (ref_lnk_eof_q),
    .lnk_data_q   (ref_lnk_data_q),
    .f_count      (ref_count),
    .f_valid      (ref_valid),
    .f_data       (ref_data)
  );

  out_buf_mut u_mut (
    .clk          (clk),
    .rst_n        (rst_n),
    .list_eof     (list_eof),
    .merged_valid (merged_valid),
    .merged_data  (merged_data),
    .merged_any   (merged_any),
    .held_q       (mut_held_q),
    .list_clear   (mut_list_clear),
    .lnk_valid_q  (mut_lnk_valid_q),
    .lnk_sof_q    (mut_lnk_sof_q),
    .lnk_eof_q    (mut_lnk_eof_q),
    .lnk_data_q   (mut_lnk_data_q),
    .f_count      (mut_count),
    .f_valid      (mut_valid),
    .f_data       (mut_data)
  );

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  // Reset first, and the contract of the list that feeds the buffer
  always_comb begin
    if (!started_q) begin
      assume (!rst_n);
    end
    assume ((merged_valid & (merged_valid + 1'b1)) == '0);
    assume (merged_any == (|merged_valid));
  end

  // Equal ports, and the invariants that make the proof inductive
  always_comb begin
    if (started_q) begin
      a_held: assert (ref_held_q == mut_held_q);
      a_list_clear: assert (ref_list_clear == mut_list_clear);
      a_lnk_valid: assert (ref_lnk_valid_q == mut_lnk_valid_q);
      a_lnk_sof: assert (ref_lnk_sof_q == mut_lnk_sof_q);
      a_lnk_eof: assert (ref_lnk_eof_q == mut_lnk_eof_q);
      a_lnk_data: assert (ref_lnk_data_q == mut_lnk_data_q);
      a_count: assert (ref_count == mut_count);
      a_valid: assert (ref_valid == mut_valid);
      a_beyond: assert ((ref_valid >> ref_count) == '0);
      for (int k = 0; k < LIST_DEPTH; k++) begin
        assert (!ref_valid[k] || ref_data[k] == mut_data[k]);
      end
    end
  end

endmodule
