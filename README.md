# Pteropod-DIBR

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC. It takes a 2D-plus-depth stream at two pixels a cycle, warps it into eight views and fills their disocclusions. It is built in ASAP7 at 1.188 GHz as a top level of shared logic around eight identical hardened view engines, each with eight SRAM macros.

![the assembled top from its GDS: two rows of four view engines, whose cells, SRAM macros and wires show, around the spine (M1 to M5)](doc/images/dibr_assembled.png)

**Not signed off.** Release 1.0 (498a3d4, the commit that records its run) ran from a clean checkout of c4e6fcb (runs/release_1.0.rst, doc/release_notes.rst). The top passed every check of the sign-off command but `levels`, which fails because the engine's run failed. The engine failed two checks: static IR drop on VDD (0.635% against its 0.6% share) and the mutant check (25 of 30 caught against a bar of 26). Flat timing of both levels passed in both modes with every engine port inside its budget, and the project's own checks passed. On main after the release, the engine's SRAM clock buffers stand on the supply grid's columns (c325e2b, IR 0.338% in a run of the power and IR checks alone) and the top keeps its port buffers through repair (e540250); the slack and electrical checks of both levels and flat timing in both modes pass on that state, but no full sign-off has run on it. Excerpts of both sign-off reports are in [signoff/reports](signoff/reports).

| target | limit | measured | run |
|---|---|---|---|
| engine setup at SS 0.63 V 100 C, `func` | 841.75 ps, 25 ps uncertainty, 5% OCV | +24.3 ps | release 1.0 (c4e6fcb), engine sign-off |
| engine hold at FF, both modes | 8 ps uncertainty | +7.9 ps | same |
| top setup at SS, `func` (`clk`, and `clk_axi` at 594 MHz) | 841.75 ps | +39.8 ps | release 1.0, top sign-off |
| top hold at FF, both modes | 8 ps uncertainty | +2.7 ps | same |
| flat timing across both levels, both modes | setup, hold, fabric crossing, engine port budgets | setup +38.3 ps, hold +2.7 ps, shift +172.8 ps and +2.7 ps; fabric +68.0 ps setup and +21.8 ps hold on its tightest leg; all 1,584 engine ports inside their budgets | release 1.0, `make flat-timing` |
| engine port budgets | 600 ps outside for the spine's center, 640 ps for `in_pop`, 520 ps beside each column (specification, Partition port budgets) | largest shares 529.3 ps (`in_data`), 635.4 ps (`in_pop`), 341.3 ps (`out_ready`) | release 1.0 flat timing; runs/dibr_closure.rst |
| hold on input-port paths, flow against sign-off | agree within 2 ps | +10.6 ps in both, each of 425 ends within 0.1 ps | build of 76c3f01 (runs/dibr_closure.rst) |
| top port budgets (source 340 ps, views 300 ps, AXI4-Lite 840 ps, `s_axi_aclken` 420 ps, fabric 420 ps) | as written | sdc and constrained checks pass | release 1.0, top sign-off |
| line time, sustained workload | 4,500 cycles | 3,881 (FIFO depth 8) | release 1.0, bench at both levels; runs/fifo_depths.csv |
| cells per engine | about 23,000 (ceiling 46,000) | 29,947 synthesized, 34,779 routed | release 1.0 |
| cells in the top | about 16,000 (ceiling 32,000) | 17,418 synthesized, 31,438 routed | release 1.0 |
| partition utilization | 54%, set at the floorplan on the scan netlist | 54.1% at the floorplan (check band 2 points); 56.0% placed, 58.2% routed | release 1.0, `make targets-check` |
| die, outline at RTL freeze | 145,523 um2 top, 14,518 um2 engine (locked goals) | 538.974 x 270.000 um (1.996:1), engine 122.202 x 118.800 um | release 1.0, goals checks |
| channels between engines | at most 12 um | 8.02 to 8.07 um | release 1.0, `make targets-check` |
| SLVT cells | at most 32% a level | 0% | synthesis (LVT and RVT only) |
| static IR drop at TT | 0.6% in each engine, 1.4% in the top | engine 0.635% VDD, 0.595% VSS (over, release 1.0); 0.338% and 0.298% after c325e2b (power and IR only); top 0.702% VDD, 0.787% VSS | release 1.0; runs/view_engine_ir.rst |
| routing layers | engines M1 to M6, top to M7, power on M8 and M9 | routing checks pass at both levels | release 1.0 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | release 1.0, and `make ci` |
| mutants | 85% of 30, 70% of 20 in control | engine 25 of 30 (83.3%, under the bar) and 19 of 20; top 29 of 30 and 20 of 20 | release 1.0 |
| scan chains | 36, each shifts through | all 36 pass a shift simulation of the routed netlists | release 1.0, `make checks` |

Figures of IR drop, power and paths through the SRAM macros rest on the typical-only SRAM views and the specified macro power, so they are estimates.

Known weaknesses, found by the runs and left as they are:

- The engine's mutant check sits at its bar. The testbench catches 24 of the 30 drawn mutants, and the command's own proofs that two more (1 and 14) change no output finish in some runs and not in others, so the same RTL, testbench and draw read 24, 25 or 26 of 30 (25 in the release's `make signoff`, 26 in its `--release` run; doc/verification.rst). Mutant 6, which delays a line's last pairs under back-pressure, breaks no rule at the ports and stays a survivor, and three more are unproved claims of no change at the outputs.
- The state of main after the release (c325e2b, e540250) passed the power, IR, slack and electrical checks and flat timing in runs of the development build, not a clean `make signoff` or a full sign-off of either level (runs/release_1.0.rst).
- The engine's IR analysis is fed where the top's M7 straps cross its supply pins over one column of engines (u_view3 and u_view7). The columns stand about 130.2 um apart, not a multiple of the 5.4 um strap pitch, so each meets the straps at another offset; on the earlier engine layout the other columns' points read within 0.003 points.
- `in_pop` of `u_view0` kept only 4.6 ps of its 640 ps outside budget in the release's flat timing (35.2 ps on main after it).
- Hold at sign-off is thin at the top (+2.7 ps, on scan paths into the aligners).
- The top grew from 30,200 to 31,438 cells when the engine closed again on the split budgets; the cause was not found, and the top stands 562 cells under its ceiling.
- Setup read in the layout tool differs from sign-off's on the top, in either direction: 36.3 ps against 18.7 ps on the layout of 5f7241e, 30.4 ps against 39.8 ps on the release's. Only hold is correlated, in the ECO round.

## Building and testing

The tests run with `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the engine's flow through global placement with its equivalence and floorplan checks, and early constraint checks at both levels. `make signoff` rebuilds both levels from the checkout to GDS and runs the sign-off command on each, flat timing and the project's own checks, one after the other. `make handoff` then builds the views for the chip's integration into `build/handoff/` (doc/integration.rst). `make final-view_engine final-dibr` builds both levels to GDS, `make signoff-view_engine signoff-dibr` runs the whole sign-off, `make flat-timing` times both levels flat after those runs, and `make checks` runs the project's own scan, four-state and target checks. Run the sign-off and flat timing one after the other: side by side they ran out of the machine's 47 GB. Everything is written under `build/`.

The project needs the `signoff` command, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools that the team uses, with their versions and the steps that each one runs, are listed in [tools/README.rst](tools/README.rst).

The specification, the rendering function, the verification plan, integration notes and the design review are in [doc/](doc/index.rst). Run records are in [runs/](runs/).
