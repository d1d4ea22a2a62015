# Pteropod-DIBR view engine partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 46000                  # twice the engine's estimate of 23,000 cells

[limits]
ir_drop_pct = 0.6              # the engine's share of the 2% budget; the top has 1.4%

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.84175            # 1.188 GHz core clock
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[power]
macro_mw.fakeregfile_128x64 = 1.2   # color window macro
macro_mw.fakeregfile_64x64 = 0.8    # depth window macro

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "bench_line_cycles"   # FIGURE line_cycles: longest line of the sustained workload
max = 4500

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 122.202 x 118.800 um, 54% partition utilization
max = 14518
