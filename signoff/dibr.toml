include = ["signoff/dibr.limits.toml", "signoff/dibr_common.toml"]

design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/dibr/netlist.v"
def = "$build/dibr/final/dibr.def"
gds = "$build/dibr/final/dibr.gds"

[[macro]]
name = "view_engine"
lef = "$build/view_engine/views/view_engine.lef"
gds = "$build/view_engine/final/view_engine.gds"
lib = { slow = "$build/view_engine/views/view_engine_slow.lib", typical = "$build/view_engine/views/view_engine_typical.lib", fast = "$build/view_engine/views/view_engine_fast.lib" }
report = "$build/signoff/view_engine/report.json"

# The top is laid out on the floorplan of releases 1.2 and 1.3: the same netlist,
# script and engine LEF give the same die, core, engine places and pins. The table
# holds the final layout to that floorplan: ports, pin shapes, their order on each
# edge, and the outline.
[frozen]
start = "$build/dibr/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's outline, ports and pin places are the chip's, and the floorplan fixes them before placement"
