# Pteropod-DIBR

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC. It takes a 2D-plus-depth stream at two pixels a cycle, warps it into eight views and fills their disocclusions. It is built in ASAP7 at 1.188 GHz as a top level of shared logic around eight identical hardened view engines, each with eight SRAM macros.

![the assembled top from its GDS: two rows of four view engines, whose cells, SRAM macros and wires show, around the spine (M1 to M5)](doc/images/dibr_assembled.png)

**Release 1.5 mends three faults of the view engine: the view port could go idle in a frame's drain after a stall at a line boundary, a line could overflow the gap table while the line before it still held entries, and, once every line could use the whole table, a gap that waited for an earlier line's entries with the view port stopped could leave a hole in the frame's drain.** The fill's ring of 17 pair slots keeps its pairs contiguous from the head, so a stall leaves no empty slot for a drain to pass, and a read that lands in a free slot needs no output credit. Every line may use all 32 gap-table entries: a line's entries are freed as its last pair leaves the fill, and a gap that finds the table held by earlier lines waits. While it waits, a scan of the written bits down from the waiting line's start frees every earlier-line entry that no hole can take a color from (doc/function.rst, Gap table; runs/release_1.5.rst). A single gap that finds the table held by earlier lines is parked, so the writer goes on, and the reader stops at the parked gap's start until it takes a freed entry. The gap table's search levels store only the low bits of each node's index, which keeps the engine's scan netlist inside its utilization band. Ports, register map, limits and constraints are unchanged, and the testbench is the locked copy, which holds these cases and a drain after a gap that waits for entries which an earlier line's holes need, which parking mends. Both levels are laid out anew: the engine from `rtl/` with its outline, pins and pin order unchanged, the top around it on the same floorplan. The engine's repair aims 30 ps inside each input's share, and the top's ECO keeps 10 ps more hold at its input ports' ends, for what flat timing reads beyond each level's own timing.

A clean checkout of 54a07e5 (RTL of 5d7e483), built with an empty `build/` by `make signoff SIGNOFF_FLAGS=--record`, read SIGNOFF OPEN at both levels and passed flat timing in both modes with every engine port inside its budget. The engine passed 27 checks and its mutant check read 23 of 30 (bar 85%): the sign-off command's proofs of four mutants that change no output stopped at their CPU limit, which the row of `signoff/pending` lists as the command's. The top passed 28 checks and is open on `levels` alone, which takes the engine's verdict. Every test of the locked testbench passes at both levels, its last drain case among them, which the RTL before parking (9391b4e) failed with 19 idle cycles (runs/release_1.5.rst). `make checks` passed every check of the project's own, the targets check among them (the engine's scan netlist fills 55.72% of its core at the floorplan).

Release 1.4 (28d311d) cut the engine's power from 23.81 to 18.62 mW and read SIGNOFF PASS at both levels. Release 1.3 (d1af1f7) routed the top at 23,285 cells and read SIGNOFF OPEN at both levels on the engine's mutant proofs; release 1.2 (0c49a9c) changed the fill's tie rule as a patch on the routed base of release 1.1, and release 1.1 (3e39650) was the first signed off. Their records are in runs/ and doc/release_notes.rst. Release 1.3 builds from d1af1f7, by that commit's README.

The table gives release 1.5's figures from the clean `make signoff` of 54a07e5 (RTL of 5d7e483), with release 1.4's (28d311d, runs/release_1.4.rst) where they differ.

| target | limit | measured | run |
|---|---|---|---|
| engine power at TT, sustained workload | 21.0 mW (release 1.4's target) | 18.50 mW: 8.02 mW the macros' specified power (1.4: 18.62 mW), estimate | 54a07e5, engine sign-off |
| whole block at TT, eight engines and the top | as low as the targets allow | 163.60 mW (1.4: 164.80 mW), estimate | 54a07e5, top sign-off |
| engine cells routed, cell area | ceiling 46,000 | 34,826, 6,218.5 um2 (1.4: 33,826, 6,068.7 um2); 30,613 synthesized | 54a07e5, engine sign-off |
| top cells routed (target 28,000) | ceiling 32,000 | 23,062: 17,418 synthesized (1.4: 23,702) | 54a07e5, top sign-off |
| engine setup at SS 0.63 V 100 C, `func` | 841.75 ps, 25 ps uncertainty, 5% OCV | +15.9 ps (1.4: +15.4 ps) | 54a07e5, engine sign-off |
| engine hold at FF, both modes | 8 ps uncertainty | +2.0 ps (1.4: +7.2 ps) | same |
| top setup at SS, `func` (`clk`, and `clk_axi` at 594 MHz) | 841.75 ps | +54.9 ps (1.4: +43.7 ps) | 54a07e5, top sign-off |
| top hold at FF, both modes | 8 ps uncertainty | +4.1 ps (1.4: +2.8 ps) | same |
| flat timing across both levels, both modes | setup, hold, fabric crossing, engine port budgets | `func` setup +15.9 ps, hold +4.1 ps; `shift` +227.9 ps and +4.1 ps; fabric legs at least +105.2 ps setup and +16.5 ps hold; every one of the 1,584 engine ports inside its share (1.4: +38.0, +2.8, +212.7 and +2.8 ps) | 54a07e5, `make flat-timing` |
| engine port budgets | 600 ps outside for the spine's center, 640 ps for `in_pop`, 520 ps beside each column, and the rest of the period inside (specification, Partition port budgets) | met at all 1,584 ports in all four sessions | 54a07e5 flat timing |
| clock gates' enables in the engine, at SS | setup met | 168 gates, least slack +77.4 ps (bitmap), gap table +93.3 ps, fill +106.5 ps | 54a07e5, `make checks` (gate enables) |
| line time, sustained workload | 4,500 cycles | 3,881 (FIFO depth 8) | 54a07e5, bench at both levels |
| partition utilization | 54%, set at the floorplan on the scan netlist | 55.72% at the floorplan (band 2 points); 59.6% routed | 54a07e5, engine floorplan and `make checks` (targets) |
| die, outline at RTL freeze | 145,523 um2 top, 14,518 um2 engine (locked goals) | 538.974 x 270.000 um, engine 122.202 x 118.800 um; engine pins equal to 1.3's, top held to its floorplan | 54a07e5, goals, frozen and abstract checks |
| channels between engines | at most 12 um | 8.022 to 8.070 um | 54a07e5, `make checks` (targets) |
| SLVT cells | at most 32% a level | 0% | same |
| static IR drop at TT | 0.6% in each engine, 1.4% in the top | engine 0.260%, top 0.625% (worst of VDD and VSS), estimates | 54a07e5 |
| routing layers | engines M1 to M6, top to M7, power on M8 and M9 | routing checks pass at both levels | 54a07e5 |
| coverage | 90% of lines and branches | engine 98.8% and 95.6%, top 99.2% and 97.4% | 54a07e5 |
| mutants | 85% of 30, 70% of 20 in control | engine 23 of 30 (two proved equivalent by the command, four more unproved by it) and 17 of 20, open (`signoff/pending`); top 28 of 30 and 16 of 20 | 54a07e5 |
| scan chains | 36, each shifts through | all 36 pass a shift simulation of the routed netlists (engine chains 2,315 and 2,316 flops, top 2,034 and 2,035) | 54a07e5, `make checks` |
| frame drain and gap table per line | the rules of the interface (View port) and of the rendering function (Gap table) | every drain of the locked testbench without an idle cycle and the 20-then-14-gap lines exact with `GAP_FULL` clear, at FIFO depth 8 at sign-off and in both simulators, and at depth 32 (and 16 for `test=backpressure` and `test=fill`) in Verilator | 54a07e5 sign-off bench; development runs of 5d7e483 |

Figures of IR drop, power and paths through the SRAM macros rest on the typical-only SRAM views and the specified macro power, so they are estimates.

Known weaknesses, found by the runs and left as they are:

- The engine's mutant check is open: it reads 23 of 30 against its bar of 85% on 54a07e5. Four survivors change no output (0, 14, 16 and 30: a fill slot's search-result gate, the clamp's sum, the gap table's clipped start, a search in flight marked valid early), and the command's proofs of them stopped at their CPU limit of 20 s; with them proved it would read 23 of 26. Survivor 7, in the output's credit test, changes only timing that the interface leaves free. The row stays in `signoff/pending` as the command's (doc/verification.rst).
- The testbench is locked, so survivors 7, 10 and 25 of the engine's draw, in RTL that neither release 1.4 nor 1.5 changes, and control survivor 100, in the scan's step, get no new test (10 is proved to change no output by `make prove-mutant-warp_target`).
- The fill's ring is compared with release 1.3's delay line by a random miter that compares results in order (five seeds of a million cycles), not by a proof, only in the `func` mode, and with random gap search results, so the lifetime of a gap entry until its pair leaves is checked only by the engine's testbench.
- A gap that finds the table held by earlier lines is parked, and a second one then holds the FIFO until the parked gap takes a freed entry, as does the second gap of a pair; the reader stops at a parked gap's start until then. On the sustained workload `make gap-waits` counts no parked gap and no wait at FIFO depth 8, and the line time is unchanged (3,881 cycles). A parked gap whose span begins within the first pairs of its line would stop the reader there until the earlier line has left the fill, and a drain would then have a hole; no case of the testbench builds one, and whether one can be built within the gap rule was not worked out. Where a second gap beyond the 32 entries opens while the earlier lines' holes still need every entry that they hold, it waits with the writer as every such gap did before parking, and a drain with the view port stopped can then have a hole; no case of the testbench builds one.
- The power account assigns a logic cell to the unit whose registers it feeds, and a cell that feeds several units to "shared"; a buffer's kind follows its name, so a repair buffer that also serves a path's timing counts as repair.
- The cell account assigns a repair buffer to slew or capacitance by the step that inserted it and the net's load, not by the limit that the tool saw broken. Its figure of the repeaters that the wires need gives every net a BUFx4 as its driver, so it is low where a weak register drives a long net.
- The engine's sign-off feeds its IR analysis where the top's M7 straps cross its supply pins over one column of engines (u_view3 and u_view7). The other three sets were run through the power and IR checks on release 1.1's engine, within 0.01 points of it (runs/view_engine_ir.rst), and not on this release's.
- The `--release` runs were not made on release 1.5's build; `make handoff` built its 71 files from the clean build of 54a07e5.

## Building and testing

The tests run with `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the failing cases of the project's own checks (the cell account, the power account, the gates' enable slack, the fill's miter against release 1.3's delay line, the gap-wait count's summary), the engine's flow through global placement with its equivalence and floorplan checks, and early constraint checks at both levels. Everything is written under `build/`.

The engine is synthesized from `rtl/` and laid out in `build/view_engine/`, and the top is laid out around the engine's views in `build/dibr/`, on the floorplan of releases 1.2 and 1.3. The engine's abstract step compares its LEF with release 1.3's outline and pins (`flow/view_engine/pins_1.3.txt`). Release 1.3, whose engine was a patch on the routed base of release 1.1, builds from d1af1f7 by that commit's README.

`make signoff` builds both levels and runs the sign-off command on the engine (`signoff/view_engine.toml`) and on the top (`signoff/dibr.toml`), flat timing of both levels and the project's own checks, one after the other. `make power-account-view_engine` and `make power-account-dibr` account for each level's power at sign-off by kind of cell and by unit, and fail on an instance that they cannot assign. `make account-dibr` (part of `make checks`) accounts for every cell that the top's layout adds, by net group and reason, and fails on a cell that it cannot assign or on more than 28,000 routed cells; `make setup-reading-dibr` sets sign-off's timer reading of each stage of the top beside the layout tool's. `make handoff` builds the views for the chip's integration into `build/handoff/` (doc/integration.rst). Run the sign-off and flat timing one after the other, or flat timing with `FLAT_ONE_AT_A_TIME=1`: side by side they ran out of the machine's 47 GB. Run the engine's sign-off with nothing else on the machine: its mutant check counts the mutants that the testbench does not catch only when the command's proofs of them finish within their CPU limit (see the weaknesses above).

The project needs the `signoff` command, OpenROAD and OpenSTA, Yosys and SBY, Verilator, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools that the team uses, with their versions and the steps that each one runs, are listed in [tools/README.rst](tools/README.rst).

The specification, the rendering function, the verification plan, integration notes and the design review are in [doc/](doc/index.rst). Run records are in [runs/](runs/).
