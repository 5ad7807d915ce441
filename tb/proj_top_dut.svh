// Top under test, with the lanes and links as arrays

  logic clk = 1'b0;
  logic rst_n;
  logic [LANES-1:0] trk_valid;
  logic [LANES-1:0] trk_sof;
  logic [LANES-1:0] trk_eof;
  logic [WORD_W-1:0] trk_data [LANES];
  wire [TILES-1:0] link_valid;
  wire [TILES-1:0] link_sof;
  wire [TILES-1:0] link_eof;
  wire [WORD_W-1:0] link_data [TILES];
  wire [ERR_W-1:0] stat_err;
  logic scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire [SCAN_PORTS-1:0] scan_out;

  proj_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .trk0_valid(trk_valid[0]), .trk0_sof(trk_sof[0]), .trk0_eof(trk_eof[0]), .trk0_data(trk_data[0]),
    .trk1_valid(trk_valid[1]), .trk1_sof(trk_sof[1]), .trk1_eof(trk_eof[1]), .trk1_data(trk_data[1]),
    .trk2_valid(trk_valid[2]), .trk2_sof(trk_sof[2]), .trk2_eof(trk_eof[2]), .trk2_data(trk_data[2]),
    .trk3_valid(trk_valid[3]), .trk3_sof(trk_sof[3]), .trk3_eof(trk_eof[3]), .trk3_data(trk_data[3]),
    .lnk0_valid(link_valid[0]), .lnk0_sof(link_sof[0]), .lnk0_eof(link_eof[0]), .lnk0_data(link_data[0]),
    .lnk1_valid(link_valid[1]), .lnk1_sof(link_sof[1]), .lnk1_eof(link_eof[1]), .lnk1_data(link_data[1]),
    .lnk2_valid(link_valid[2]), .lnk2_sof(link_sof[2]), .lnk2_eof(link_eof[2]), .lnk2_data(link_data[2]),
    .lnk3_valid(link_valid[3]), .lnk3_sof(link_sof[3]), .lnk3_eof(link_eof[3]), .lnk3_data(link_data[3]),
    .lnk4_valid(link_valid[4]), .lnk4_sof(link_sof[4]), .lnk4_eof(link_eof[4]), .lnk4_data(link_data[4]),
    .lnk5_valid(link_valid[5]), .lnk5_sof(link_sof[5]), .lnk5_eof(link_eof[5]), .lnk5_data(link_data[5]),
    .lnk6_valid(link_valid[6]), .lnk6_sof(link_sof[6]), .lnk6_eof(link_eof[6]), .lnk6_data(link_data[6]),
    .lnk7_valid(link_valid[7]), .lnk7_sof(link_sof[7]), .lnk7_eof(link_eof[7]), .lnk7_data(link_data[7]),
    .lnk8_valid(link_valid[8]), .lnk8_sof(link_sof[8]), .lnk8_eof(link_eof[8]), .lnk8_data(link_data[8]),
    .lnk9_valid(link_valid[9]), .lnk9_sof(link_sof[9]), .lnk9_eof(link_eof[9]), .lnk9_data(link_data[9]),
    .lnk10_valid(link_valid[10]), .lnk10_sof(link_sof[10]), .lnk10_eof(link_eof[10]), .lnk10_data(link_data[10]),
    .lnk11_valid(link_valid[11]), .lnk11_sof(link_sof[11]), .lnk11_eof(link_eof[11]), .lnk11_data(link_data[11]),
    .lnk12_valid(link_valid[12]), .lnk12_sof(link_sof[12]), .lnk12_eof(link_eof[12]), .lnk12_data(link_data[12]),
    .lnk13_valid(link_valid[13]), .lnk13_sof(link_sof[13]), .lnk13_eof(link_eof[13]), .lnk13_data(link_data[13]),
    .lnk14_valid(link_valid[14]), .lnk14_sof(link_sof[14]), .lnk14_eof(link_eof[14]), .lnk14_data(link_data[14]),
    .lnk15_valid(link_valid[15]), .lnk15_sof(link_sof[15]), .lnk15_eof(link_eof[15]), .lnk15_data(link_data[15]),
    .stat_err(stat_err),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
