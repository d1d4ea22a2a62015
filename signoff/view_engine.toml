include = "signoff/view_engine.limits.toml"
design = "designs/view_engine.json"

[files]
synth = "build/synth/view_engine/netlist.v"
def = "build/view_engine/placed.def"
gds = "build/view_engine/final/view_engine.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/view_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/view_engine_shift.sdc"]

# partition budgets: every engine port is registered inside, so the top gets most of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
