// Stimulus entries of the top cases
//
// Entry 0 is the header, the cycle count. Each later entry holds one
// cycle's lane words, valids, sof and eof of each lane, and reset, and
// drive() puts it on the top's inputs.

  localparam int HEX_W = 4;
  localparam int COUNT_W = 32;
  localparam int HEADER_ID_W = 0;
  localparam int STIM_VALID_LSB = BUS_W;
  localparam int STIM_SOF_LSB = STIM_VALID_LSB + LANES;
  localparam int STIM_EOF_LSB = STIM_SOF_LSB + LANES;
  localparam int STIM_RST_BIT = STIM_EOF_LSB + LANES;
  localparam int STIM_USED_W = STIM_RST_BIT + 1;
  localparam int STIM_W = (STIM_USED_W + HEX_W - 1) / HEX_W * HEX_W;
  localparam string CASE_FOLDER = "tests/cases/top/";

  function automatic void drive(logic [STIM_W-1:0] entry);
    for (int l = 0; l < LANES; l++) begin
      trk_data[l] = entry[l*WORD_W +: WORD_W];
      trk_valid[l] = entry[STIM_VALID_LSB + l];
      trk_sof[l] = entry[STIM_SOF_LSB + l];
      trk_eof[l] = entry[STIM_EOF_LSB + l];
    end
    rst_n = entry[STIM_RST_BIT];
  endfunction

  // a configuration packet: a flagged word on lane 0
  function automatic bit holds_packet(logic [STIM_W-1:0] entry);
    return entry[STIM_VALID_LSB] && entry[CFG_FLAG_BIT];
  endfunction
