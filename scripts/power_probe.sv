// Tile port recorder for the power runs

`timescale 1ns/1ps

module power_probe #(
  parameter int IN_W = 1,
  parameter int OUT_W = 1
) (
  input logic             clk,
  input logic [IN_W-1:0]  inputs,
  input logic [OUT_W-1:0] outputs
);

  int file = 0;
  bit pulsed = 1'b0;

  // Open tile_N.trace in the folder of +record=FOLDER, N from the instance name
  initial begin : open_file
    string folder;
    string path;
    int tile;
    tile = -1;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 6) == "u_tile_" && tile < 0)
        tile = path.substr(i + 7, path.len() - 1).atoi();
    end
    if (!$value$plusargs("record=%s", folder))
      $fatal(1, "power_probe: no +record=FOLDER given");
    if (tile < 0)
      $fatal(1, "power_probe: no tile number in %s", path);
    file = $fopen($sformatf("%s/tile_%0d.trace", folder, tile), "w");
    if (file == 0)
      $fatal(1, "power_probe: can't write %s/tile_%0d.trace", folder, tile);
    $fwrite(file, "# u_tile_%0d: clock pulse, inputs, outputs of each cycle after its edge\n", tile);
  end

  // The gated clock rises with the main clock's edge and falls with it
  always @(posedge clk)
    pulsed = 1'b1;

  // Record each cycle once its inputs have settled
  always @(negedge power_dump.bench.clk) begin
    $fwrite(file, "%0d %h %h\n", pulsed, inputs, outputs);
    pulsed = 1'b0;
  end

  final
    $fclose(file);

endmodule
