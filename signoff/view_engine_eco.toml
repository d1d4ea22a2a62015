include = ["signoff/view_engine.limits.toml", "signoff/view_engine_common.toml"]

# the engine of release 1.2: the changed RTL, carried by spare cells that a patch
# reconnects on the base's routed layout, in metal alone
design = "designs/view_engine.json"
patience = 8

[vars]
build = "build"

[files]
synth = "$build/synth/view_engine_eco/netlist.v"
def = "$build/view_engine_eco/final/view_engine.def"
gds = "$build/view_engine_eco/final/view_engine.gds"

[frozen]
start = "$build/view_engine/final/view_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only change on the signed-off base: spare cells are reconnected, and no cell is added, removed, moved or resized"
