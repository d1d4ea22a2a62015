include = ["signoff/dibr.limits.toml", "signoff/dibr_common.toml"]

# the top of release 1.3, laid out around the changed engine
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
lef = "$build/view_engine_eco/views/view_engine.lef"
gds = "$build/view_engine_eco/final/view_engine.gds"
lib = { slow = "$build/view_engine_eco/views/view_engine_slow.lib", typical = "$build/view_engine_eco/views/view_engine_typical.lib", fast = "$build/view_engine_eco/views/view_engine_fast.lib" }
report = "$build/signoff/view_engine_eco/report.json"

# The top is laid out anew in release 1.3 around the changed engine, on the floorplan
# of release 1.2: the same netlist, script and engine LEF give the same die, core,
# engine places and pins (runs/release_1.3.rst compares them with 1.2's layout). The
# table holds the final layout to that floorplan: ports, pin shapes, their order on
# each edge, and the outline.
[frozen]
start = "$build/dibr/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top's outline, ports and pin places are the chip's, and the floorplan fixes them before placement"
