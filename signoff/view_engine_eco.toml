include = ["signoff/view_engine.limits.toml", "signoff/view_engine_common.toml"]

# the engine of release 1.2: the changed RTL as a patch on the base's routed layout.
# Spare cells alone missed timing, so the logic went in as new cells at its loads
# with every base cell in place (runs/release_1.2_eco.rst); the new registers sit on
# spare flops
design = "designs/view_engine.json"

# patience multiplies the command's time-outs. At 8 and at 16, the mutant check's
# proof of mutant 1 on this engine did not finish in four of five runs: its log is
# empty when the check ends, and at 16 the proof had run for six minutes by then
# (runs/tie_rule_bench.rst, doc/verification.rst).
patience = 64

[vars]
build = "build"

[files]
synth = "$build/synth/view_engine_eco/netlist.v"
def = "$build/view_engine_eco/final/view_engine.def"
gds = "$build/view_engine_eco/final/view_engine.gds"

[frozen]
start = "$build/view_engine/final/view_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a base-layer change that keeps every base cell in place: new cells are added at their loads and spare flops are reconnected"
