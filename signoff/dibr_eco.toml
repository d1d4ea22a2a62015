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

# The top of release 1.2 is its base's layout: files.def above is the base's own
# final DEF. The command refuses a layout start equal to the final layout, which
# would compare the file with itself, so the table starts from the base's routed
# netlist, written by the base's final stage, and holds the ports, every cell and
# connection, and the clock tree. Pins, pin order, outline, placement and base
# layers are the base's by construction, since the layout judged is the base's file.
[frozen]
start = "$build/dibr/final/dibr.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the top is not edited: only the engine's views and layout change under it"
