# Limits of the top level, from the Requirements (items 3 and 5).
kind = "block"
kit = "asap7"
cells = 28000                      # twice the top's estimate of 14,000 logic cells (Requirements, item 3)

[limits]
ir_drop_pct = 3                    # Requirements, item 5

[routing]
top_layer = "M7"                   # Requirements, item 6
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 3.0     # each map SRAM taken as 3 mW (Requirements, item 5)

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz scan shift
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "trk*"
modes = ["func"]
input_ns = [0.0, 0.470]            # deserializers at the die edge
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lnk*"
modes = ["func"]
output_ns = [0.0, 0.420]           # region links
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]              # tester budget at 100 MHz
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_latency_cycles"    # from 'FIGURE latency_cycles N' of the workload run
max = 15

[[goal]]
figure = "bench_event_interval_cycles"   # from 'FIGURE event_interval_cycles N' of the workload run
max = 32

# Outline at RTL freeze: two rows of eight tiles of 80.244 x 80.730 um with
# channels under 12 um, the 60 um spine and the port bands, 732.1 x 248.4 um
[[goal]]
figure = "die_area_um2"
max = 182000
