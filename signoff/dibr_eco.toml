include = ["signoff/dibr.limits.toml", "signoff/dibr_common.toml"]

# the top of release 1.2: its base layout, unchanged, around the changed engine
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/synth/dibr/netlist.v"
def = "$build/dibr/final/dibr.def"
gds = "$build/dibr_eco/dibr.gds"

[[macro]]
name = "view_engine"
lef = "$build/view_engine_eco/views/view_engine.lef"
gds = "$build/view_engine_eco/final/view_engine.gds"
lib = { slow = "$build/view_engine_eco/views/view_engine_slow.lib", typical = "$build/view_engine_eco/views/view_engine_typical.lib", fast = "$build/view_engine_eco/views/view_engine_fast.lib" }
report = "$build/signoff/view_engine_eco/report.json"

[frozen]
start = "$build/dibr/final/dibr.def"
keep = ["ports", "netlist", "placement", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "the top is not edited: only the engine's views and layout change under it"
