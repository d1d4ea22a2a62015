include = ["signoff/dibr.limits.toml", "signoff/dibr_common.toml"]

# the top with the base engine's views: the configuration of the early constraint
# check of the synthesized top in CI, which reads no layout. The top's sign-off is
# signoff/dibr_eco.toml.
design = "$build/base/config/dibr.json"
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
