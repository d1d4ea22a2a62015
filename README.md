# Pteropod-DIBR

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC. It takes a 2D-plus-depth stream at two pixels a cycle, warps it into eight views and fills their disocclusions. It is built in ASAP7 at 1.188 GHz as a top level of shared logic around eight identical hardened view engines, each with eight SRAM macros.

![the assembled top from its GDS: two rows of four view engines, whose cells, SRAM macros and wires show, around the spine (M1 to M5)](doc/images/dibr_assembled.png)

**Release 1.3 routes the top at 23,285 cells, 27% fewer than release 1.2's 31,920, against a ceiling of 32,000 and a target of 28,000.** It changes no RTL, testbench, constraint or limit: the engine is release 1.2's changed engine, laid out as before, and the top is laid out anew around it on release 1.2's floorplan, with the same die, pins and engine places. A script accounts for every cell that the top's layout adds, by net group and reason (`make account-dibr`), and three causes were cut where they arose: the layout tool's repair no longer buffers nets against crosstalk that no limit asks for, global placement no longer repairs on its own, and the top's scan chains visit each clock gate's flops together, so that few links cross between clock subtrees (runs/release_1.3.rst). A clean checkout of 0d484c0, built with an empty `build/` by `make signoff SIGNOFF_FLAGS=--record`, read SIGNOFF OPEN at both levels, not PASS: the engine on its listed mutant row alone, since the sign-off command's proofs of two mutants that change no output did not finish within their CPU limit (24 of 30), and the top on `levels` alone, which takes the engine's verdict. Every other check passed at both levels (27 at the engine, 28 at the top, DRC and LVS among them); flat timing passed in both modes with every one of the 1,584 engine ports inside its budget, and the project's own checks and the cell account passed (runs/release_1.3.rst, 116 minutes). On that build the top's `--release` run read SIGNOFF FAIL on `levels` alone (29 checks passed, `record` 17 of 17 equal), which takes the engine's open verdict, and the engine's `--release` run failed on its mutant check alone (24 of 30). `make handoff` built the views (71 files) on the same build.

**Release 1.2 reads SIGNOFF PASS at both levels in its clean `make signoff`** of 0c49a9c (runs/release_1.2.rst): the changed engine with 28 checks and the top around it with 29; flat timing passed in both modes; the top passed its `--release` bars and `make handoff` built the views. The engine's `--release` run read SIGNOFF PASS twice on the clean build of 43a0ce8 and SIGNOFF FAIL three times on that of 0c49a9c, on the mutant check alone (`signoff/pending`). Spare cells alone could not carry its patch within timing (best -65.2 ps), so it adds 84 cells with every base cell in place, listed as the metal-only miss in `signoff/pending`.

**Release 1.1 is signed off.** A clean checkout of 3e39650, built with an empty `build/` by `make signoff SIGNOFF_FLAGS=--record`, read SIGNOFF PASS at both levels; flat timing of both levels passed in both modes with every one of the 1,584 engine ports inside its budget, and every one of the project's own checks passed (runs/closure_signoff.rst, 101 minutes). The same build then passed the sign-off command's `--release` bars at both levels and gave the hand-off views of `make handoff` (doc/release_notes.rst). Release 1.0 (498a3d4) came before it and was not signed off (runs/release_1.0.rst).

The table gives release 1.3's figures from the clean `make signoff` of 0d484c0, with release 1.2's (0c49a9c, runs/release_1.2.rst) where they differ.

| target | limit | measured | run |
|---|---|---|---|
| top cells routed (release target 28,000) | ceiling 32,000 | 23,285: 17,418 synthesized, 47 of them removed, 5,914 added, 528 of these spares (1.2: 31,920) | 0d484c0, `make checks` (account) |
| top cell area, and its own power at TT without the engines | as small as the targets allow | 4,435.7 um2, 15.53 mW (estimate) (1.2: 5,121.0 um2, 16.67 mW) | 0d484c0, top sign-off |
| engine setup at SS 0.63 V 100 C, `func` | 841.75 ps, 25 ps uncertainty, 5% OCV | +35.8 ps | 0d484c0, engine sign-off |
| engine hold at FF, both modes | 8 ps uncertainty | +7.4 ps | same |
| top setup at SS, `func` (`clk`, and `clk_axi` at 594 MHz) | 841.75 ps | +58.7 ps (1.2: +60.7 ps) | 0d484c0, top sign-off |
| top hold at FF, both modes | 8 ps uncertainty | +3.8 ps (1.2: +3.3 ps, recorded, not a floor) | same |
| flat timing across both levels, both modes | setup, hold, fabric crossing, engine port budgets | `func` setup +39.4 ps, hold +6.5 ps; `shift` +258.7 ps and +6.5 ps; fabric +116.4 ps setup and +9.5 ps hold on its tightest legs; all 1,584 engine ports inside their budgets (1.2: +39.5, +4.6, +221.7 and +4.6 ps; fabric +102.4 and +15.4 ps) | 0d484c0, `make flat-timing` |
| engine port budgets | 600 ps outside for the spine's center, 640 ps for `in_pop`, 520 ps beside each column (specification, Partition port budgets) | largest shares 556.7 ps (`cfg_line_width`), 499.1 ps (`in_data`), 552.1 ps (`in_pop`), 342.3 ps (`scan_in`) (1.2: `in_data` 570.6 ps, `in_pop` 624.1 ps) | 0d484c0 flat timing |
| setup read by the layout tool against sign-off's timer, each stage of the top | agree before repair | placed -256.3 / -255.9 ps on the wire estimate with ideal clocks, clocked +31.8 / +32.2 ps, routed and ECO +47.7 / +58.7 ps (tool / timer); sign-off +58.7 ps | 0d484c0 build, `make setup-reading-dibr` |
| top port budgets (source 340 ps, views 300 ps, AXI4-Lite 840 ps, `s_axi_aclken` 420 ps, fabric 420 ps) | as written | sdc and constrained checks pass | 0d484c0, top sign-off |
| line time, sustained workload | 4,500 cycles | 3,881 (FIFO depth 8) | 0d484c0, bench at both levels; runs/fifo_depths.csv |
| cells per engine | about 23,000 (ceiling 46,000) | 30,151 synthesized, 35,452 routed (720 spares, 84 patch cells) | 0d484c0 |
| partition utilization | 54%, set at the floorplan on the scan netlist | 53.9% at the floorplan (check band 2 points); 56.7% placed, 58.7% routed | 0d484c0, `make checks` (targets) |
| die, outline at RTL freeze | 145,523 um2 top, 14,518 um2 engine (locked goals) | 538.974 x 270.000 um (1.996:1), engine 122.202 x 118.800 um; the top's die, pins and engine places equal 1.2's | 0d484c0, goals and frozen checks |
| channels between engines | at most 12 um | 8.022 to 8.070 um | 0d484c0, `make checks` (targets) |
| SLVT cells | at most 32% a level | 0% | 0d484c0, `make checks` (targets) |
| static IR drop at TT | 0.6% in each engine, 1.4% in the top | engine 0.254% VDD, 0.285% VSS; top 0.717% VDD, 0.804% VSS (1.2: 0.718% and 0.805%) | 0d484c0 |
| routing layers | engines M1 to M6, top to M7, power on M8 and M9 | routing checks pass at both levels | 0d484c0 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | 0d484c0, and `make ci` |
| mutants | 85% of 30, 70% of 20 in control | engine 24 of 30 and 19 of 20 in every run of release 1.3 (26 of 30 when the sign-off command's proofs of mutants 1 and 14 finish, as in 1.2); top 29 of 30 and 20 of 20 | 0d484c0; the engine's figure depends on the command's proofs (`signoff/pending`) |
| scan chains | 36, each shifts through | all 36 pass a shift simulation of the routed netlists, spare flops in them | 0d484c0, `make checks` |


Figures of IR drop, power and paths through the SRAM macros rest on the typical-only SRAM views and the specified macro power, so they are estimates.

Known weaknesses, found by the runs and left as they are:

- The engine's mutant check passes its bar only when the sign-off command's proofs of mutants 1 and 14 finish. Each proof runs under a CPU limit of 20 s, which patience does not raise, and took 17 to 20 s in the runs that finished it; the testbench alone catches 24 of 30. In release 1.3 the proofs finished in none of five runs on the same RTL and build (the clean `make signoff` of 0d484c0, the engine's `--release` run beside the top's sign-off, the engine's sign-off again alone on the machine, and two runs of 1606ce5), all reading 24 of 30; in release 1.2, four of twelve runs proved both. The check is listed as the command's in `signoff/pending`, and in a run that proves both the command notes that nothing fails under the row. The top's `levels` check takes the engine's verdict, so a run of the engine that stays open on this row leaves the top open too.
- The change of release 1.2 is not metal-only: 84 new cells, with every base cell in place. Spare cells alone missed setup at SS by 65.2 ps at best, on the fill's select path (runs/release_1.2_eco.rst).
- The top's `[frozen]` table holds the final layout to its own floorplan (ports, pins, pin order, outline), not to release 1.2's layout, which the build no longer makes. That the floorplan equals 1.2's (die, all 1,357 pins, the engines' places) rests on a one-off comparison of the two DEFs in the development build (runs/release_1.3.rst).
- The cell account assigns a repair buffer to slew or capacitance by the step that inserted it and the net's load, not by the limit that the tool saw broken; a buffer that a limit asked for may also serve a path's timing. Its figure of the repeaters that the wires need gives every net a BUFx4 as its driver, so it is low where a weak register drives a long net: the fabric's legs take 622 repair cells where it gives 9 for the transition.
- The hold buffers on the view output's data inputs follow the engine's views: 169 in the development layout around the base engine's views, 568 around the changed engine's (runs/release_1.3.rst).
- The engine's sign-off feeds its IR analysis where the top's M7 straps cross its supply pins over one column of engines (u_view3 and u_view7). The columns stand about 130.2 um apart, not a multiple of the 5.4 um strap pitch, so each meets the straps at another offset. The other three sets, run through the power and IR checks alone on the signed-off engine, read within 0.01 points of it, at most 0.301% on VSS (runs/view_engine_ir.rst).
- Hold at sign-off at the top is +3.8 ps at 0d484c0, on the input-port path from `src_data[58]` at FF (1.2: +3.3 ps, 1.1: +2.2 ps), held to the requirement with its 8 ps uncertainty and no floor beyond it.
- The layout tool reads setup on the routed top about 11 ps worse than sign-off's timer (its extraction); before each repair the two agree within 0.4 ps (runs/release_1.3.rst).
- The base engine's own sign-off (`signoff/view_engine.toml`) and the top's configuration for the early check (`signoff/dibr.toml`) are not run by `make signoff`; the top around the base engine is no longer built.

## Building and testing

The tests run with `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the failing cases of the project's own checks (the cell account, the power account, the gates' enable slack, the fill's miter against release 1.3's delay line), the engine's flow through global placement with its equivalence and floorplan checks, and early constraint checks at both levels. Everything is written under `build/`.

The engine is synthesized from `rtl/` and laid out in `build/view_engine/`, and the top is laid out around the engine's views in `build/dibr/`, on the floorplan of releases 1.2 and 1.3. The engine's abstract step compares its LEF with release 1.3's outline and pins (`flow/view_engine/pins_1.3.txt`). Release 1.3, whose engine was a patch on the routed base of release 1.1, builds from d1af1f7 by that commit's README.

`make signoff` builds both levels and runs the sign-off command on the engine (`signoff/view_engine.toml`) and on the top (`signoff/dibr.toml`), flat timing of both levels and the project's own checks, one after the other. `make power-account-view_engine` and `make power-account-dibr` account for each level's power at sign-off by kind of cell and by unit, and fail on an instance that they cannot assign. `make account-dibr` (part of `make checks`) accounts for every cell that the top's layout adds, by net group and reason, and fails on a cell that it cannot assign or on more than 28,000 routed cells; `make setup-reading-dibr` sets sign-off's timer reading of each stage of the top beside the layout tool's. `make handoff` builds the views for the chip's integration into `build/handoff/` (doc/integration.rst). Run the sign-off and flat timing one after the other, or flat timing with `FLAT_ONE_AT_A_TIME=1`: side by side they ran out of the machine's 47 GB. Run the engine's sign-off with nothing else on the machine: its mutant check counts the mutants that the testbench does not catch only when the command's proofs of them finish within their CPU limit (see the weaknesses above).

The project needs the `signoff` command, OpenROAD and OpenSTA, Yosys and SBY, Verilator, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools that the team uses, with their versions and the steps that each one runs, are listed in [tools/README.rst](tools/README.rst).

The specification, the rendering function, the verification plan, integration notes and the design review are in [doc/](doc/index.rst). Run records are in [runs/](runs/).
