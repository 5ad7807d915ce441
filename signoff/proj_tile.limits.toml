# Limits of the region tile, from the Requirements (items 3 and 5).
kind = "block"
kit = "asap7"
cells = 48000                      # twice the tile's estimate of 24,000 cells (Requirements, item 3)

[limits]
ir_drop_pct = 3                    # Requirements, item 5

[routing]
top_layer = "M5"                   # Requirements, item 6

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

# Outline at RTL freeze: 80.244 x 80.730 um, which places the scan-inserted
# tile at 52% of its core (Requirements, item 5)
[[goal]]
figure = "die_area_um2"
max = 6480
