// Stimulus entries of the tile cases
//
// Entry 0 is the header: the cycle count, then the tile number. Each later
// entry holds one cycle's bus word, valids, framing, configuration flag and
// reset, and drive() puts it on the tile's inputs.

  localparam int HEX_W = 4;
  localparam int COUNT_W = 32;
  localparam int HEADER_ID_W = TARGET_W;
  localparam int STIM_VALID_LSB = BUS_W;
  localparam int STIM_SOF_BIT = STIM_VALID_LSB + LANES;
  localparam int STIM_EOF_BIT = STIM_SOF_BIT + 1;
  localparam int STIM_CFG_BIT = STIM_EOF_BIT + 1;
  localparam int STIM_RST_BIT = STIM_CFG_BIT + 1;
  localparam int STIM_USED_W = STIM_RST_BIT + 1;
  localparam int STIM_W = (STIM_USED_W + HEX_W - 1) / HEX_W * HEX_W;
  localparam string CASE_FOLDER = "tests/cases/tile/";

  function automatic void drive(logic [STIM_W-1:0] entry);
    bus_data = entry[BUS_W-1:0];
    bus_valid = entry[STIM_VALID_LSB +: LANES];
    bus_sof = entry[STIM_SOF_BIT];
    bus_eof = entry[STIM_EOF_BIT];
    bus_cfg = entry[STIM_CFG_BIT];
    rst_n = entry[STIM_RST_BIT];
  endfunction

  // a configuration cycle of the bus
  function automatic bit holds_packet(logic [STIM_W-1:0] entry);
    return entry[STIM_CFG_BIT];
  endfunction
