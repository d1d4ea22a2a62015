include = ["signoff/view_engine.limits.toml", "signoff/view_engine_common.toml"]

# the engine of release 1.2: the changed RTL as a patch on the base's routed layout.
# Spare cells alone missed timing, so the logic went in as new cells at its loads
# with every base cell in place (runs/release_1.2_eco.rst); the new registers sit on
# spare flops
design = "designs/view_engine.json"

# patience multiplies the command's time-outs; the base's value. At 16 and at 64 the
# mutant check's proofs of mutants 1 and 14 on this engine were stopped unfinished
# as at 8, with empty logs, when the check ended (signoff/pending).
patience = 8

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
