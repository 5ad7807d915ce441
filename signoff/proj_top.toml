# Sign-off of the projector top
include = ["signoff/proj_top.limits.toml", "signoff/proj_top.sources.toml"]
design = "designs/proj_top.json"
patience = 4

# Where the top's and the tile's results are read from; -D top_build=FOLDER
# or -D tile_views=FOLDER points a run at another build of a level
[vars]
top_build = "build/proj_top"
tile_views = "build/proj_tile"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# Modes by case analysis on scan_en
[[mode]]
name = "func"
sdc = ["constraints/proj_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/proj_top.shift.sdc"]

# Functional budgets of the ports that the specification's limits leave out (Constraints, section Top ports)
[[timing.port]]
name = ["stat_err", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.420]
load_ff = 5

[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["clk", "rst_n"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# The reset pin enters the two-flop synchroniser rst_sync; shift mode is not searched for crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous at the pin and enters only the two-flop synchroniser u_rst_sync (Interface, section Reset)"

# The func SDC cuts setup from scan_in (Constraints, section Exceptions), which makes it asynchronous to the
# crossings check; it reaches the tiles' scan_in pins, each the SI of a tile chain's first flop
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "In func, case analysis holds scan_en low, so every scan flop takes D and no SI value reaches state; scan_in changes only in shift. The top bench drives scan_in with a fixed pseudo-random sequence in every functional run and the gate-level runs compare every output with the model (Constraints, section Exceptions)"

# Scan and clock gates
[[inserted]]
hold = { scan_en = 0 }
stage = "synthesis"
reason = "The root gates and the ICGs that synthesis adds take SE from scan_en, which is 0 in functional mode"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "Scan flops and chains are inserted and stitched in layout, and scan_out is tied low in the RTL until then"

# Lane word bits that no logic needs on lanes 1 to 3 (Interface, sections Lane word and Projection)
[[allow]]
what = "unread_input"
names = ["trk1_data[40]", "trk1_data[41]", "trk1_data[42]", "trk1_data[43]", "trk1_data[44]", "trk1_data[45]", "trk1_data[54]", "trk1_data[55]", "trk1_data[56]", "trk1_data[57]", "trk1_data[58]", "trk1_data[59]", "trk1_data[60]", "trk1_data[61]", "trk1_data[62]", "trk2_data[40]", "trk2_data[41]", "trk2_data[42]", "trk2_data[43]", "trk2_data[44]", "trk2_data[45]", "trk2_data[54]", "trk2_data[55]", "trk2_data[56]", "trk2_data[57]", "trk2_data[58]", "trk2_data[59]", "trk2_data[60]", "trk2_data[61]", "trk2_data[62]", "trk3_data[40]", "trk3_data[41]", "trk3_data[42]", "trk3_data[43]", "trk3_data[44]", "trk3_data[45]", "trk3_data[54]", "trk3_data[55]", "trk3_data[56]", "trk3_data[57]", "trk3_data[58]", "trk3_data[59]", "trk3_data[60]", "trk3_data[61]", "trk3_data[62]"]
reason = "A track's eta map entry takes only z0[9:6] (bits 49:46), and bits 62:54 are reserved; lane 0 reads these bits as a configuration word's data, address, target and opcode, but configuration words come on lane 0 alone, so lanes 1 to 3 leave z0[5:0] and the reserved bits unread"

# The hardened tile, with the views that its own flow writes
[[macro]]
name = "proj_tile"
lef = "$tile_views/proj_tile.lef"
gds = "$tile_views/6_final.gds"
lib = { slow = "$tile_views/proj_tile_ss.lib", typical = "$tile_views/proj_tile_tt.lib", fast = "$tile_views/proj_tile_ff.lib" }

# The map SRAMs, with the project's own simulation model
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

# Bumps as feed points (Specification, section Power grid and IR drop); signoff/bump_sources.tcl writes the list
# Activity of the workload's full-load window alone, which holds no reset or configuration packet
[power]
workload = "test=workload"
from_ns = "power_full_load_from_ns"
to_ns = "power_full_load_to_ns"

# The top's share of the 3% static drop (Requirements, item 5); the tile takes 0.6%
[[goal]]
figure = "ir_drop_pct"
max = 2.4

# Own scan flush and four-state checks
[[fault]]
name = "top_scan_tile_hookup"
build = "FAULT=tile_hookup openroad -no_init -exit tests/faults/damage_scan.tcl"
command = "make scan-flush-top SCAN_TILE_MODEL=chains"
says = "passes u_tile_4 scan_in[0] to scan_out[0], not u_tile_3"
needs = ["build/proj_top/4_place.odb", "build/proj_tile/4_place.odb"]

[[fault]]
name = "top_xprop_stat_err_reset"
patch = "tests/faults/xprop_stat_err_reset.patch"
command = "make xprop-top"
says = "stat_err xxxx"

# Own checks of the placed top: each fault damages a copy of the placed
# database (or the settings) and the check must fail on it

[[fault]]
name = "top_channel_setting"
patch = "tests/faults/top_channel_setting.patch"
command = "make check-floorplan-top"
says = "tile_channel 14.0, over 12.0 um"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_tile_orientation"
build = "FAULT=tile_orientation openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "u_tile_9 R0, not MX"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_sram_orientation"
build = "FAULT=sram_orientation openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "u_map_eta_2.u_sram R0, not MY"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_channel"
build = "FAULT=channel openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "FAIL  channels"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_spine_gap"
build = "FAULT=spine_gap openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "FAIL  spine gap"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_sram_pairs"
build = "FAULT=sram_pairs openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "FAIL  SRAM pairs"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_sram_channel"
build = "FAULT=sram_channel openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "FAIL  SRAM pin channels"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_link_pin_column"
build = "FAULT=link_pin_column openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "outside the column of u_tile_3"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_pin_layer"
build = "FAULT=pin_layer openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "trk0_valid on M5 at the west edge"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_port_buffer"
build = "FAULT=port_buffer openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "outside the north band"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_routing_layers"
build = "FAULT=routing_layers openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "FAIL  routing layers"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_own_chain_break"
build = "FAULT=own_chain_break openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "FAIL  scan chains"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_tile_chain"
build = "FAULT=tile_chain openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make check-floorplan-top"
says = "scan_in[11] reaches nothing"
needs = ["build/proj_top/4_place.odb"]

[[fault]]
name = "top_rvt"
build = "FAULT=rvt openroad -no_init -exit tests/faults/damage_top.tcl"
command = "make vt-mix-top"
says = "FAIL  RVT"
needs = ["build/proj_top/4_place.odb"]

# Own checks across the hierarchy. The IR sum's fault runs on the test
# reports of tests/cases/hier. The flat timing's and the clock report's
# run on the final views of both levels' flows (HIER_SOURCE=flow) at SS,
# where both checks pass on top-route-11 and top-route-12; each run takes 5 to 20
# minutes on the clean copy and again on the faulted one, so they run with
# --release alone. The power ratio's fault (tests/faults/hier_idle_activity.tcl)
# replaces the activity of both idle windows with that of the full-load
# window, and the ratio is judged at SS. That activity is written by make
# power-ratio, which make results runs after sign-off, so its row runs with
# --release alone, after make results, and names the activity files among
# its needs; it was first seen to fail by hand on top-route-12 (Top
# closure, section Delay chains of HB1xp67).
[[fault]]
name = "hier_ir_over"
build = "tclsh tests/faults/hier_ir_over.tcl"
command = "make ir-sum IR_TILE_REPORT=tests/cases/hier/ir_tile.json IR_TOP_REPORT=tests/cases/hier/ir_top.json"
says = "FAIL  VDD"

[[fault]]
name = "hier_bus_resistance"
build = "tclsh tests/faults/hier_bus_resistance.tcl"
command = "make flat-timing-func-SS HIER_SOURCE=flow"
says = "FAIL  bus into tiles"
release = true
needs = ["build/proj_top/6_final.v", "build/proj_top/6_final.spef", "build/proj_tile/6_final.v", "build/proj_tile/6_final.spef"]

[[fault]]
name = "hier_scan_en_hold"
patch = "tests/faults/hier_scan_en_hold.patch"
command = "make flat-timing-scan_en-FF HIER_SOURCE=flow"
says = "FAIL  scan_en hold"
release = true
needs = ["build/proj_top/6_final.v", "build/proj_top/6_final.spef", "build/proj_tile/6_final.v", "build/proj_tile/6_final.spef"]

[[fault]]
name = "hier_tile_clock_late"
build = "tclsh tests/faults/hier_tile_clock_late.tcl"
command = "make clock-report-SS HIER_SOURCE=flow"
says = "FAIL  bus and tile registers"
release = true
needs = ["build/proj_top/6_final.v", "build/proj_top/6_final.spef", "build/proj_tile/6_final.v", "build/proj_tile/6_final.spef"]

[[fault]]
name = "hier_idle_activity"
build = "tclsh tests/faults/hier_idle_activity.tcl"
command = "make power-ratio-SS HIER_SOURCE=flow"
says = "FAIL  idle"
release = true
needs = ["build/hier/flow/power/workload/*.full_load.saif", "build/hier/flow/power/idle/*.empty_events.saif", "build/hier/flow/power/idle/*.no_frames.saif", "build/proj_top/6_final.v", "build/proj_top/6_final.spef", "build/proj_tile/6_final.v", "build/proj_tile/6_final.spef"]
