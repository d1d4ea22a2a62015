# Pteropod-DIBR top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000 cells

[limits]
ir_drop_pct = 1.4              # the top's share of the 2% budget; each view engine has 0.6%

[timing]
max_delay_ns = 0.84175         # rst_n and axi_rst_n into their synchronizers, one core period

[[timing.clock]]
name = "clk_axi"               # AXI4-Lite clock, core clock divided by two
modes = ["func"]
period_ns = 1.6835
uncertainty_ns = [0.008, 0.025]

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

[[timing.port]]
name = ["src_*"]               # pixel source, south edge
modes = ["func"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = ["view_*"]              # view interleaver, north edge
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = ["s_axi_aclken"]        # AXI4-Lite clock phase from the chip's divider, timed on clk
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["s_axi_*"]             # AXI4-Lite channels, south edge, timed on clk_axi
modes = ["func"]
input_ns = [0.0, 0.84]
output_ns = [0.0, 0.84]

[[timing.port]]
name = ["fab_in_*"]            # memory fabric read return, west edge
modes = ["func"]
input_ns = [0.0, 0.42]

[[timing.port]]
name = ["fab_out_*"]           # memory fabric read return, east edge
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_line_cycles"   # FIGURE line_cycles: longest line of the sustained workload at the view outputs
max = 4500

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 538.974 x 270.000 um, from 54% partition utilization
max = 145523
