include = ["signoff/view_engine.limits.toml", "signoff/view_engine_common.toml"]

# the base layout of release 1.2: release 1.1's RTL, testbench and model, taken
# back from eco/ (make base), laid out with spare cells
design = "$build/base/config/view_engine.json"
# patience multiplies the command's time-outs. In the runs where the mutant check
# read 24 or 25 of 30, the logs of the unfinished proofs of mutants 1 and 14 are
# empty and were closed in the second that they were opened; where they finished,
# each took 13 to 19 s (their own CPU limit, 20 s, does not follow patience). At
# patience 4 the check read 25 of 30 in the full sign-off of the release; at 8 it
# read 26 of 30 in a clean make signoff of 3e39650 and in its CI run, which ran
# beside that sign-off (runs/closure_signoff.rst).
patience = 8

[vars]
build = "build"

[files]
synth = "$build/synth/view_engine/netlist.v"
def = "$build/view_engine/final/view_engine.def"
gds = "$build/view_engine/final/view_engine.gds"
