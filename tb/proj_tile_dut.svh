// Tile under test

  logic clk = 1'b0;
  logic rst_n;
  logic [TARGET_W-1:0] tile_id;
  logic [LANES-1:0] bus_valid;
  logic bus_sof;
  logic bus_eof;
  logic bus_cfg;
  logic [BUS_W-1:0] bus_data;
  wire lnk_valid;
  wire lnk_sof;
  wire lnk_eof;
  wire [WORD_W-1:0] lnk_data;
  logic scan_en;
  logic [TILE_SCAN_CHAINS-1:0] scan_in;
  wire [TILE_SCAN_CHAINS-1:0] scan_out;

  proj_tile dut (.*);
