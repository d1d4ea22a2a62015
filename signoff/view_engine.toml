include = ["signoff/view_engine.limits.toml", "signoff/view_engine_common.toml"]

design = "designs/view_engine.json"
# patience multiplies the command's time-outs. The proofs of mutants that the
# testbench does not catch run under a CPU limit of their own (20 s) that patience
# does not raise (signoff/pending).
patience = 8

[vars]
build = "build"

[files]
synth = "$build/synth/view_engine/netlist.v"
def = "$build/view_engine/final/view_engine.def"
gds = "$build/view_engine/final/view_engine.gds"

# The engine keeps the outline, ports, pin shapes and pin order of release 1.3, which
# the floorplan script places and the top's floorplan relies on; the table holds the
# final layout to its floorplan.
[frozen]
start = "$build/view_engine/floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the engine's outline and pins are fixed by the top's floorplan, and the floorplan stage places them"
