# Pteropod-DIBR

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC. It takes a 2D-plus-depth stream at two pixels a cycle, warps it into eight views and fills their disocclusions. It is built in ASAP7 at 1.188 GHz as a top level of shared logic around eight identical hardened view engines, each with eight SRAM macros.

![the assembled top from its GDS: two rows of four view engines, whose cells, SRAM macros and wires show, around the spine (M1 to M5)](doc/images/dibr_assembled.png)

**Release 1.4 cuts the engine's power from 23.81 mW to 18.62 mW at TT on the sustained workload, against a target of 21.0 mW, and the whole block's from 206.0 mW to 164.8 mW (estimates).** A script accounts for each level's power at sign-off by unit and by kind of cell (`make power-account-view_engine`, `make power-account-dibr`), and the cuts were made where it showed the power (runs/release_1.4.rst): the bitmap's 1,024 registers, on the ungated clock until now, sit in 64 groups behind clock gates that open only for a set or clear in the group (1.43 to 0.16 mW); the fill's 17 pair slots stay still in a ring, one written at each shift, where every slot used to move at every shift (3.82 to 1.53 mW); the engine's clock tree aims at 60 ps of slew at SS with a BUFx8 root; and the engine's layout takes the top's cuts of release 1.3 (no crosstalk cures, no placer repair, scan chains in clock-net order), which took its hold buffers from 1,873 to 837. Ports, register map, line time and rendered output are unchanged, and no constraint or limit was loosened. Both levels are laid out anew: the engine from `rtl/` with its outline, pins and pin order of release 1.3, the top around it on release 1.3's floorplan.

A clean checkout of 28d311d, built with an empty `build/` by `make signoff SIGNOFF_FLAGS=--record`, read SIGNOFF PASS at both levels in 75 minutes: the engine with 28 checks (mutants 26 of 30, with the sign-off command's proofs of all five equivalent mutants finished), the top with 29. Flat timing passed in both modes with every one of the 1,584 engine ports inside its budget, and the project's own checks, the cell account and the power accounts passed (runs/release_1.4.rst). On the same build the `--release` runs read SIGNOFF PASS at both levels (29 checks at the engine, 30 at the top, `record` equal), and `make handoff` built the views (71 files).

Release 1.3 (d1af1f7) routed the top at 23,285 cells and read SIGNOFF OPEN at both levels on the engine's mutant proofs; release 1.2 (0c49a9c) changed the fill's tie rule as a patch on the routed base of release 1.1, and release 1.1 (3e39650) was the first signed off. Their records are in runs/ and doc/release_notes.rst. Release 1.3 builds from d1af1f7, by that commit's README.

The table gives release 1.4's figures from the clean `make signoff` of 28d311d, with release 1.3's (0d484c0, runs/release_1.3.rst) where they differ.

| target | limit | measured | run |
|---|---|---|---|
| engine power at TT, sustained workload | 21.0 mW (release target) | 18.62 mW: 8.03 mW the macros' specified power, 10.59 mW the cells (1.3: 23.81 mW, 15.78 mW the cells), estimate | 28d311d, engine sign-off; `make power-account-view_engine` |
| whole block at TT, eight engines and the top | as low as the targets allow | 164.80 mW, 15.84 mW of it the top's own cells (1.3: 206.01 mW and 15.53 mW), estimate | 28d311d, top sign-off; `make power-account-dibr` |
| engine cells routed, cell area | ceiling 46,000 | 33,826, 6,068.7 um2 (1.3: 35,452, 6,085.2 um2); 29,775 synthesized | 28d311d, engine sign-off |
| top cells routed (target 28,000) | ceiling 32,000 | 23,702: 17,418 synthesized, 37 of them removed, 6,321 added (1.3: 23,285) | 28d311d, `make checks` (account) |
| engine setup at SS 0.63 V 100 C, `func` | 841.75 ps, 25 ps uncertainty, 5% OCV | +15.4 ps (1.3: +35.8 ps) | 28d311d, engine sign-off |
| engine hold at FF, both modes | 8 ps uncertainty | +7.2 ps (1.3: +7.4 ps) | same |
| top setup at SS, `func` (`clk`, and `clk_axi` at 594 MHz) | 841.75 ps | +43.7 ps (1.3: +58.7 ps) | 28d311d, top sign-off |
| top hold at FF, both modes | 8 ps uncertainty | +2.8 ps (1.3: +3.8 ps) | same |
| flat timing across both levels, both modes | setup, hold, fabric crossing, engine port budgets | `func` setup +38.0 ps, hold +2.8 ps; `shift` +212.7 ps and +2.8 ps; fabric legs at least +122.2 ps setup and +4.3 ps hold; all 1,584 engine ports inside their budgets (1.3: +39.4, +6.5, +258.7 and +6.5 ps) | 28d311d, `make flat-timing` |
| engine port budgets | 600 ps outside for the spine's center, 640 ps for `in_pop`, 520 ps beside each column (specification, Partition port budgets) | largest shares 474.1 ps (`cfg_line_width`), 508.9 ps (`in_data`), 555.7 ps (`in_pop`), 327.8 ps (`scan_in`) (1.3: 556.7, 499.1, 552.1 and 342.3 ps) | 28d311d flat timing |
| clock gates' enables in the engine, at SS | setup met | 149 gates, least slack +78.2 ps (gap table), bitmap +120.2 ps, fill +94.4 ps | 28d311d, `make checks` (gate enables) |
| line time, sustained workload | 4,500 cycles | 3,881 (FIFO depth 8) | 28d311d, bench at both levels |
| partition utilization | 54%, set at the floorplan on the scan netlist | 54.8% at the floorplan (check band 2 points); 57.0% placed, 58.6% routed | 28d311d, `make checks` (targets) |
| die, outline at RTL freeze | 145,523 um2 top, 14,518 um2 engine (locked goals) | 538.974 x 270.000 um, engine 122.202 x 118.800 um; engine pins equal to 1.3's, top held to its floorplan | 28d311d, goals, frozen and abstract checks |
| channels between engines | at most 12 um | 8.022 to 8.070 um | 28d311d, `make checks` (targets) |
| SLVT cells | at most 32% a level | 0% | same |
| static IR drop at TT | 0.6% in each engine, 1.4% in the top | engine 0.234% VDD, 0.235% VSS; top 0.562% VDD, 0.629% VSS (1.3: 0.254%, 0.285%; 0.717%, 0.804%), estimates | 28d311d |
| routing layers | engines M1 to M6, top to M7, power on M8 and M9 | routing checks pass at both levels | 28d311d |
| coverage | 90% of lines and branches | 100% and 100% at both levels (engine 510 lines, 158 branches) | 28d311d, and `make ci` |
| mutants | 85% of 30, 70% of 20 in control | engine 26 of 30 (five proved equivalent by the command) and 19 of 20; top 29 of 30 and 20 of 20 | 28d311d; the engine's figure depends on the command's proofs (`signoff/pending`) |
| scan chains | 36, each shifts through | all 36 pass a shift simulation of the routed netlists, spare flops in them | 28d311d, `make checks` |

Figures of IR drop, power and paths through the SRAM macros rest on the typical-only SRAM views and the specified macro power, so they are estimates.

Known weaknesses, found by the runs and left as they are:

- The engine's mutant check passes its bar only when the sign-off command proves all five of the mutants that the testbench cannot catch equivalent (0 and 14, and 2, 11 and 28 in the bitmap's gate enables, which change only power). Each proof runs under a CPU limit of 20 s, which patience does not raise. In release 1.4 every run finished all five (the check alone on the new RTL, the clean `make signoff`, CI), but in release 1.3 two such proofs finished in none of five runs. The row stays in `signoff/pending` as the command's. That the bitmap's gate mutants change no output rests on reasoning and on the command's proofs; the project's own SBY miter of one of them gave no verdict in two minutes (doc/verification.rst).
- The fill's ring of slots is compared with release 1.3's delay line by a random miter (five seeds of a million cycles), not by a proof, and only in the `func` mode.
- Engine setup at SS is +15.4 ps, less than release 1.3's +35.8 ps, on the configuration input `cfg_gain[7]`; the fill's search path keeps +37.2 ps in trial synthesis.
- The top's own power rose from 15.53 to 15.84 mW and its routed cells from 23,285 to 23,702, with hold buffers from 896 to 1,406, most of them on the view output's data inputs (774 against 529). They follow the engine's views, as they did in release 1.3.
- The power account assigns a logic cell to the unit whose registers it feeds, and a cell that feeds several units to "shared"; a buffer's kind follows its name, so a repair buffer that also serves a path's timing counts as repair.
- The cell account assigns a repair buffer to slew or capacitance by the step that inserted it and the net's load, not by the limit that the tool saw broken. Its figure of the repeaters that the wires need gives every net a BUFx4 as its driver, so it is low where a weak register drives a long net.
- The engine's sign-off feeds its IR analysis where the top's M7 straps cross its supply pins over one column of engines (u_view3 and u_view7). The other three sets were run through the power and IR checks on release 1.1's engine, within 0.01 points of it (runs/view_engine_ir.rst), and not on this release's.
- Hold at sign-off at the top is +2.8 ps, on a scan link from a spare flop into the view output at FF, held to the requirement with its 8 ps uncertainty and no floor beyond it.
- The engine's `rtl` check proved 28,628 of 28,631 compare points and took three (in the disparity stage's `high1` and `low0`) on 20,000 random cycles.

## Building and testing

The tests run with `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the failing cases of the project's own checks (the cell account, the power account, the gates' enable slack, the fill's miter against release 1.3's delay line), the engine's flow through global placement with its equivalence and floorplan checks, and early constraint checks at both levels. Everything is written under `build/`.

The engine is synthesized from `rtl/` and laid out in `build/view_engine/`, and the top is laid out around the engine's views in `build/dibr/`, on the floorplan of releases 1.2 and 1.3. The engine's abstract step compares its LEF with release 1.3's outline and pins (`flow/view_engine/pins_1.3.txt`). Release 1.3, whose engine was a patch on the routed base of release 1.1, builds from d1af1f7 by that commit's README.

`make signoff` builds both levels and runs the sign-off command on the engine (`signoff/view_engine.toml`) and on the top (`signoff/dibr.toml`), flat timing of both levels and the project's own checks, one after the other. `make power-account-view_engine` and `make power-account-dibr` account for each level's power at sign-off by kind of cell and by unit, and fail on an instance that they cannot assign. `make account-dibr` (part of `make checks`) accounts for every cell that the top's layout adds, by net group and reason, and fails on a cell that it cannot assign or on more than 28,000 routed cells; `make setup-reading-dibr` sets sign-off's timer reading of each stage of the top beside the layout tool's. `make handoff` builds the views for the chip's integration into `build/handoff/` (doc/integration.rst). Run the sign-off and flat timing one after the other, or flat timing with `FLAT_ONE_AT_A_TIME=1`: side by side they ran out of the machine's 47 GB. Run the engine's sign-off with nothing else on the machine: its mutant check counts the mutants that the testbench does not catch only when the command's proofs of them finish within their CPU limit (see the weaknesses above).

The project needs the `signoff` command, OpenROAD and OpenSTA, Yosys and SBY, Verilator, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools that the team uses, with their versions and the steps that each one runs, are listed in [tools/README.rst](tools/README.rst).

The specification, the rendering function, the verification plan, integration notes and the design review are in [doc/](doc/index.rst). Run records are in [runs/](runs/).
