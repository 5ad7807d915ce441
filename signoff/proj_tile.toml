# Sign-off of the region tile
include = "signoff/proj_tile.limits.toml"
design = "designs/proj_tile.json"

[files]
synth = "build/proj_tile/1_synth.v"
odb = "build/proj_tile/6_final.odb"
gds = "build/proj_tile/6_final.gds"

# Modes by case analysis on scan_en
[[mode]]
name = "func"
sdc = ["constraints/proj_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/proj_tile.shift.sdc"]

# Port budgets of the tile, derived from the top's floorplan (Constraints, section Tile port budgets)
[[timing.port]]
name = ["bus_*", "tile_id", "rst_n", "scan_in", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.525]

[[timing.port]]
name = ["lnk_*", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan and clock gates
[[inserted]]
hold = { scan_en = 0 }
stage = "synthesis"
reason = "Synthesis gates each enabled register bank with an ICG whose SE is scan_en, which is 0 in functional mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "Scan flops and chains are inserted and stitched in layout, and scan_out is tied low in the RTL until then"

# Link word bits 62:47 are zero (Interface, section Link word)
[[allow]]
what = "constant_output"
names = ["lnk_data[47]", "lnk_data[48]", "lnk_data[49]", "lnk_data[50]", "lnk_data[51]", "lnk_data[52]", "lnk_data[53]", "lnk_data[54]", "lnk_data[55]", "lnk_data[56]", "lnk_data[57]", "lnk_data[58]", "lnk_data[59]", "lnk_data[60]", "lnk_data[61]", "lnk_data[62]"]
reason = "The link word's bits 62:47 are zero by the interface, so the tile ties these outputs low"

# Bus slot bits 63:61 are zero (Interface, section Bus slot); slot 0's bits 62:61 carry a region packet's opcode
[[allow]]
what = "unread_input"
names = ["bus_data[63]", "bus_data[125]", "bus_data[126]", "bus_data[127]", "bus_data[189]", "bus_data[190]", "bus_data[191]", "bus_data[253]", "bus_data[254]", "bus_data[255]"]
reason = "A bus slot's bits 63:61 are zero by the interface; in slot 0, bits 62:61 hold the opcode of a region packet and bit 63 its flag, which bus_cfg already gives"

# The list starts empty after the last list's eof, so no logic needs the frame's first cycle
[[allow]]
what = "unread_input"
names = ["bus_sof"]
reason = "A list starts empty after the previous list's eof (Interface, section Framing), so the tile's logic needs no sof; bus_sof runs down the pipeline only to the assertion that the list is empty at sof, which synthesis leaves out"

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

# Activity of the workload's full-load window alone, which holds no reset or configuration packet
[power]
workload = "test=workload"
from_ns = "power_full_load_from_ns"
to_ns = "power_full_load_to_ns"

# The tile's share of the 3% static drop (Requirements, item 5); the top takes 2.4%
[[goal]]
figure = "ir_drop_pct"
max = 0.6

# Own checks of the placed tile: each fault damages a copy of the placed
# database (or the settings) and the check must fail on it

[[fault]]
name = "tile_utilisation"
build = "FAULT=utilisation openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make check-floorplan-tile"
says = "FAIL  utilisation"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_utilisation_setting"
patch = "tests/faults/tile_utilisation_setting.patch"
command = "make check-floorplan-tile"
says = "target_utilisation 0.58, not 0.51 to 0.53"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_link_pin_south"
build = "FAULT=link_pin_south openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make check-floorplan-tile"
says = "lnk_valid on south, not north"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_clock_off_middle"
build = "FAULT=clock_off_middle openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make check-floorplan-tile"
says = "FAIL  clock pin"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_pin_layer"
build = "FAULT=pin_layer openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make check-floorplan-tile"
says = "bus_cfg on M4"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_routing_layers"
build = "FAULT=routing_layers openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make check-floorplan-tile"
says = "FAIL  routing layers"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_chain_break"
build = "FAULT=chain_break openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make check-floorplan-tile"
says = "FAIL  scan chains"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_extra_flop"
build = "FAULT=extra_flop openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make check-floorplan-tile"
says = "fault_plain_flop (DFFHQNx1_ASAP7_75t_R)"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_scan_enable"
build = "FAULT=scan_enable openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make check-floorplan-tile"
says = "FAIL  scan enable"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_gate_scan_enable"
build = "FAULT=gate_se openroad -no_init -exit tests/faults/damage_scan.tcl"
command = "make check-floorplan-tile"
says = "FAIL  scan enable"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_missing_database"
build = "rm build/proj_tile/4_place.odb"
command = "make check-floorplan-tile"
says = "build/proj_tile/4_place.odb does not exist"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_slvt"
build = "FAULT=slvt openroad -no_init -exit tests/faults/damage_tile.tcl"
command = "make vt-mix-tile"
says = "FAIL  SLVT"
needs = ["build/proj_tile/4_place.odb"]

# Own scan flush and four-state checks
[[fault]]
name = "tile_scan_gate_se"
build = "FAULT=gate_se openroad -no_init -exit tests/faults/damage_scan.tcl"
command = "make scan-flush-tile"
says = "the pattern never came out"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_scan_chain_break"
build = "FAULT=chain_break openroad -no_init -exit tests/faults/damage_scan.tcl"
command = "make scan-flush-tile"
says = "no scan input, buffer or scan_out bit takes it"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_scan_port_cut"
build = "FAULT=port_cut openroad -no_init -exit tests/faults/damage_scan.tcl"
command = "make scan-flush-tile"
says = "ports cut from their nets"
needs = ["build/proj_tile/4_place.odb"]

[[fault]]
name = "tile_xprop_count_reset"
patch = "tests/faults/xprop_count_reset.patch"
command = "make xprop-tile"
says = "link 0 control valid x"

[[fault]]
name = "tile_xprop_netlist_valid_open"
build = "python3 tests/faults/damage_netlist.py"
command = "make xprop-tile-netlist"
says = "link 0 control valid x"
needs = ["build/proj_tile/6_final.v"]
