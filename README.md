# Pteropod-DIBR

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC. It takes a 2D-plus-depth stream at two pixels a cycle, warps it into eight views and fills their disocclusions. It is built in ASAP7 at 1.188 GHz as a top level of shared logic around eight identical hardened view engines, each with eight SRAM macros.

![the assembled top from its GDS: two rows of four view engines, whose cells, SRAM macros and wires show, around the spine (M1 to M5)](doc/images/dibr_assembled.png)

**Release 1.2 reads SIGNOFF PASS at both levels in its clean `make signoff`.** Release 1.2 changes the fill's tie rule (doc/function.rst, Fill) and adds spare cells to both levels; the change is a patch on the engine's routed base, and the top is not edited. A clean checkout of 0c49a9c, built with an empty `build/` by `make signoff SIGNOFF_FLAGS=--record`, read SIGNOFF PASS for the changed engine (28 checks, `frozen` among them) and for the top around it (29 checks, `levels` and `frozen` among them); flat timing of both levels passed in both modes with every one of the 1,584 engine ports inside its budget, and every one of the project's own checks passed (runs/release_1.2.rst, 133 minutes). On that build the top passed the sign-off command's `--release` bars (30 checks) and `make handoff` built the views. The engine's `--release` run read SIGNOFF PASS twice on the clean build of 43a0ce8, whose layouts and figures this build reproduced, and SIGNOFF FAIL three times on this build, on the mutant check alone (25, 25 and 24 of 30): the command counts mutants 1 and 14 only when its proofs of them finish within a CPU limit of 20 s, which they do in some runs only (`signoff/pending`). Spare cells alone could not carry the patch within timing (best -65.2 ps), so it adds 84 cells with every base cell in place, listed as the metal-only miss in `signoff/pending`.

**Release 1.1 is signed off.** A clean checkout of 3e39650, built with an empty `build/` by `make signoff SIGNOFF_FLAGS=--record`, read SIGNOFF PASS at both levels; flat timing of both levels passed in both modes with every one of the 1,584 engine ports inside its budget, and every one of the project's own checks passed (runs/closure_signoff.rst, 101 minutes). The same build then passed the sign-off command's `--release` bars at both levels and gave the hand-off views of `make handoff` (doc/release_notes.rst). Release 1.0 (498a3d4) came before it and was not signed off (runs/release_1.0.rst).

The table gives release 1.2's figures from the clean `make signoff` of 0c49a9c, with release 1.1's (3e39650, runs/closure_signoff.rst) where they differ.

| target | limit | measured | run |
|---|---|---|---|
| engine setup at SS 0.63 V 100 C, `func` | 841.75 ps, 25 ps uncertainty, 5% OCV | +35.8 ps (1.1: +23.4 ps) | 0c49a9c, engine sign-off |
| engine hold at FF, both modes | 8 ps uncertainty | +7.4 ps (1.1: +8.0 ps) | same |
| top setup at SS, `func` (`clk`, and `clk_axi` at 594 MHz) | 841.75 ps | +60.7 ps (1.1: +37.9 ps) | 0c49a9c, top sign-off |
| top hold at FF, both modes | 8 ps uncertainty | +3.3 ps (1.1: +2.2 ps) | same |
| flat timing across both levels, both modes | setup, hold, fabric crossing, engine port budgets | setup +39.5 ps, hold +4.6 ps, shift +221.7 ps and +4.6 ps; fabric +102.4 ps setup and +15.4 ps hold on its tightest leg; all 1,584 engine ports inside their budgets | 0c49a9c, `make flat-timing` |
| engine port budgets | 600 ps outside for the spine's center, 640 ps for `in_pop`, 520 ps beside each column (specification, Partition port budgets) | largest shares 570.6 ps (`in_data`), 624.1 ps (`in_pop`), 454.7 ps (`scan_in`) | 0c49a9c flat timing |
| hold on input-port paths, flow against sign-off | agree within 2 ps | +9.9 ps in both, each of 429 ends within 0.05 ps | 3e39650 (runs/closure_signoff.rst); not measured again on 1.2, whose top layout is the base's |
| top port budgets (source 340 ps, views 300 ps, AXI4-Lite 840 ps, `s_axi_aclken` 420 ps, fabric 420 ps) | as written | sdc and constrained checks pass | 0c49a9c, top sign-off |
| line time, sustained workload | 4,500 cycles | 3,881 (FIFO depth 8) | 0c49a9c, bench at both levels; runs/fifo_depths.csv |
| cells per engine | about 23,000 (ceiling 46,000) | 30,151 synthesized, 35,452 routed (720 spares, 84 patch cells) | 0c49a9c |
| cells in the top | about 16,000 (ceiling 32,000) | 17,418 synthesized, 31,920 routed (528 spares) | 0c49a9c |
| partition utilization | 54%, set at the floorplan on the scan netlist | 53.9% at the floorplan (check band 2 points); 56.7% placed, 58.7% routed | 0c49a9c, `make checks` (targets) |
| die, outline at RTL freeze | 145,523 um2 top, 14,518 um2 engine (locked goals) | 538.974 x 270.000 um (1.996:1), engine 122.202 x 118.800 um | 0c49a9c, goals checks |
| channels between engines | at most 12 um | 8.02 to 8.07 um | 0c49a9c, `make checks` (targets) |
| SLVT cells | at most 32% a level | 0% | 0c49a9c, `make checks` (targets) |
| static IR drop at TT | 0.6% in each engine, 1.4% in the top | engine 0.254% VDD, 0.285% VSS; top 0.718% VDD, 0.805% VSS | 0c49a9c |
| routing layers | engines M1 to M6, top to M7, power on M8 and M9 | routing checks pass at both levels | 0c49a9c |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 0c49a9c, and `make ci` |
| mutants | 85% of 30, 70% of 20 in control | engine 26 of 30 (two of them proved equivalent by the sign-off command) and 19 of 20; top 29 of 30 and 20 of 20 | 0c49a9c; the engine's figure depends on the command's proofs (`signoff/pending`) |
| scan chains | 36, each shifts through | all 36 pass a shift simulation of the routed netlists, spare flops in them | 0c49a9c, `make checks` |

Figures of IR drop, power and paths through the SRAM macros rest on the typical-only SRAM views and the specified macro power, so they are estimates.

Known weaknesses, found by the runs and left as they are:

- Release 1.2's engine mutant check passes its bar only when the sign-off command's proofs of mutants 1 and 14 finish. Each proof runs under a CPU limit of 20 s, which patience does not raise, and took 17 to 20 s in the runs that finished it; four of twelve runs on the changed RTL proved both, and with 8 jobs on an otherwise quiet machine three of five did, and the testbench alone catches 24 of 30. The check is listed as the command's in `signoff/pending`, and in a run that proves both the command notes that nothing fails under the row.
- The change of release 1.2 is not metal-only: 84 new cells, with every base cell in place. Spare cells alone missed setup at SS by 65.2 ps at best, on the fill's select path (runs/release_1.2_eco.rst).
- The top's `[frozen]` table holds ports, netlist and clock tree against the base's routed netlist, not its layout: the sign-off command refuses a start layout equal to the final one ("frozen.start is the final layout itself"), and the top of 1.2 is its base's layout file unchanged, so pins, outline, placement and base layers are not compared by the command (signoff/dibr_eco.toml).
- The top of the 1.2 base has 31,920 cells routed against the ceiling of 32,000. The base's own top sign-off (`signoff/dibr.toml`, around the base engine) never ran to its end: it was started twice in the development build and stopped both times before mutants, drc and record finished, and every check that finished passed. The same top layout passed the whole sign-off around the changed engine (0c49a9c).
- In release 1.1 the engine's mutant check sat at its bar, as it does in 1.2. The testbench catches 24 of the 30 drawn mutants; two more (1 and 14) count only when the sign-off command's own proofs that they change no output finish. At `patience = 4` those proofs were stopped before a verdict in some runs, and the same RTL, testbench and draw read 24, 25 or 26 of 30 (25 in release 1.0). At `patience = 8` (3e39650) both finished in the three runs made so far: the clean `make signoff`, its CI run and the `--release` run (doc/verification.rst). Mutant 6, which delays a line's last pairs under back-pressure, breaks no rule at the ports and stays a survivor, and three more are unproved claims of no change at the outputs.
- The engine's sign-off feeds its IR analysis where the top's M7 straps cross its supply pins over one column of engines (u_view3 and u_view7). The columns stand about 130.2 um apart, not a multiple of the 5.4 um strap pitch, so each meets the straps at another offset. The other three sets, run through the power and IR checks alone on the signed-off engine, read within 0.01 points of it, at most 0.301% on VSS (runs/view_engine_ir.rst).
- `in_pop` keeps 15.9 ps of its 640 ps outside budget in flat timing (`u_view4`, 0c49a9c); at 3e39650 it kept 35.2 ps, and in release 1.0 4.6 ps.
- Hold at sign-off is thin at the top: +3.3 ps at 0c49a9c, +2.2 ps at 3e39650 (on scan paths into the aligners).
- The top's routed cell count moves between builds of the same RTL with the engine's layout, in hold, repair and clock buffers: 31,438 in release 1.0, 30,522 at 3e39650 (runs/closure_signoff.rst), and 31,920 with the spares of release 1.2, 80 under the ceiling. Why the engine's change moves the hold buffers by 1,200 was not traced.
- Setup read in the layout tool differs from sign-off's on the top, in either direction: 36.3 ps against 18.7 ps on the layout of 5f7241e, 30.4 ps against 39.8 ps on the release's, 23.5 ps against 37.9 ps at 3e39650, 40.0 ps against 60.7 ps on the top of release 1.2. Only hold is correlated, in the ECO round.

## Building and testing

The tests run with `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks at both levels on the changed design, the ECO patch script's own case, the base engine's flow through global placement with its equivalence and floorplan checks, and early constraint checks at both levels. Everything is written under `build/`.

Release 1.2 is built in two steps from the checkout. `rtl/` holds the changed design. The base, release 1.1's RTL, testbench, model and design descriptions with spare cells in the layout, is derived by `make base` from `rtl/`, `model/`, `tb/` and the differences under `eco/` (`eco/rtl.diff` and `eco/bench.diff`, taken back with `patch -R` and held to the hashes in `eco/base.sha256`; `make eco-diffs` writes all three from the repository's history). Both levels are laid out from the base. The changed engine is synthesized from `rtl/` by the same script, `scripts/eco_patch.py` derives the patch (`eco/view_engine_patch.txt`, which the build derives again and compares), and `flow/view_engine/patch.tcl` applies it to the base's routed engine in `build/view_engine_eco/`. The top is not edited: its base layout is signed off around the changed engine.

`make signoff` builds all of this and runs the sign-off command on the changed engine (`signoff/view_engine_eco.toml`) and on the top around it (`signoff/dibr_eco.toml`), flat timing of both levels and the project's own checks, one after the other. `make signoff-view_engine signoff-dibr flat-timing-base checks-base` judge the base (`signoff/view_engine.toml`, `signoff/dibr.toml`). `make handoff` builds the views of release 1.2 for the chip's integration into `build/handoff/` (doc/integration.rst). `make patch-view_engine-metal` lays out the metal-only attempt of the patch, and `make image-view_engine-eco` draws the changed engine. Run the sign-off and flat timing one after the other, or flat timing with `FLAT_ONE_AT_A_TIME=1`: side by side they ran out of the machine's 47 GB. Run the engine's sign-off with nothing else on the machine: its mutant check counts two mutants only when the command's proofs of them finish within their CPU limit (see the weaknesses below).

The project needs the `signoff` command, OpenROAD and OpenSTA, Yosys and SBY, Verilator, KLayout, Python 3, `patch` and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools that the team uses, with their versions and the steps that each one runs, are listed in [tools/README.rst](tools/README.rst).

The specification, the rendering function, the verification plan, integration notes and the design review are in [doc/](doc/index.rst). Run records are in [runs/](runs/).
