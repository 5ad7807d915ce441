// Tile port record of the power runs
//
// Each line of a tile's recording holds the clock pulse of one cycle, then
// the tile's inputs and outputs after that cycle's edge, each as one hex
// word in the order below. The probe writes it and the replay reads it.

`define TILE_RECORD_INPUTS {rst_n, tile_id, bus_valid, bus_sof, bus_eof, bus_cfg, bus_data, scan_en, scan_in}
`define TILE_RECORD_OUTPUTS {lnk_valid, lnk_sof, lnk_eof, lnk_data, scan_out}
