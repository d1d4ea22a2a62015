include = "signoff/dibr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/dibr/netlist.v"
def = "build/dibr/final/dibr.def"
gds = "build/dibr/final/dibr.gds"

[[macro]]
name = "view_engine"
lef = "build/view_engine/views/view_engine.lef"
gds = "build/view_engine/final/view_engine.gds"
lib = { slow = "build/view_engine/views/view_engine_slow.lib", typical = "build/view_engine/views/view_engine_typical.lib", fast = "build/view_engine/views/view_engine_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dibr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dibr_shift.sdc"]

# scan ports are static in the functional mode; the SDC gives them a nominal budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
