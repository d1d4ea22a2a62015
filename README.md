# Pteropod-DIBR

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC. It takes a 2D-plus-depth stream at two pixels a cycle, warps it into eight views and fills their disocclusions. It is built in ASAP7 at 1.188 GHz as a top level of shared logic around eight identical hardened view engines, each with eight SRAM macros.

![top level, routed: two rows of four view engines around the spine](doc/images/dibr_routed.png)

**Not signed off.** The view engine has passed every check of the sign-off command but the comparison with the recorded figures. The top's one full sign-off run was made on an earlier engine outline and failed on configuration listings, mutants and the engine's own verdict. After the engine was reshaped so that the die is twice as wide as tall, the top misses setup by 44 ps in its own flow. Open items stand in [signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| engine setup at SS 0.63 V 100 C, `func` | 841.75 ps, 25 ps uncertainty, 5% OCV | +55.8 ps | engine sign-off of the reshaped outline (runs/runs.csv, view_engine_reshaped) |
| engine hold at FF, both modes | 8 ps uncertainty | +3.5 ps | same |
| engine scan shift at 100 MHz | 10 ns | +6.78 ns setup | same |
| top setup at SS, `func` (`clk` and `clk_axi` at 594 MHz) | 841.75 ps | +22.7 ps on the earlier outline; -44.2 ps (flow, extracted) on the current one | runs/dibr_first_pass.rst; runs/dibr_reshaped.rst |
| top hold at FF, both modes | 8 ps uncertainty | +8.2 ps on the earlier outline; +2.0 ps (flow) on the current one | same |
| top scan shift at 100 MHz | 10 ns | +234.7 ps setup at SS, earlier outline | runs/dibr_first_pass.rst |
| port budgets (source 340 ps, views 300 ps, AXI4-Lite 840 ps, `s_axi_aclken` 420 ps, fabric 420 ps) | as written | sdc and constrained pass | top sign-off and early runs |
| engine port budgets | 520 ps outside each engine | met inside every engine; flat timing on the earlier outline: 10 of 1,584 engine ports take up to 560 ps outside, hold at FF -5.9 ps on `src_data` | engine sign-off; runs/dibr_first_pass.rst |
| line time, sustained workload | 4,500 cycles | 3,881 (FIFO depth 8), 3,874 (16), 3,868 (32) | runs/fifo_depths.csv |
| cells per engine | about 23,000 (ceiling 46,000) | 29,998 synthesized, 34,813 placed | engine sign-off |
| cells in the top | about 16,000 (ceiling 32,000) | 17,426 synthesized, 37,415 routed (about 7,800 hold buffers) | top synthesis and flow of the reshaped die |
| partition utilization | 54% | 57.8% (cells, taps and macros over the core) | engine sign-off |
| die | about twice as wide as tall | 539.0 x 270.0 um | top flow of the reshaped die |
| channels between engines | at most 12 um | 8.05 um | top flow |
| SLVT cells | at most 32% a level | 0% | synthesis (LVT and RVT only) |
| static IR drop at TT | 0.6% in each engine, 1.4% in the top | engine 0.37% (estimate); top 0.31% on the earlier outline (estimate) | engine and top sign-off |
| routing layers | engines M1 to M6, top to M7, power on M8 and M9 | routing checks pass at both levels | sign-off |
| mutants | 85% of 30, 70% of 20 in control | engine 86.7% and 95% | engine sign-off |

IR figures rest on the typical-only SRAM views and the specified macro power, so they are estimates.

## Building and testing

The tests run with `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench and mutant checks at both levels, the engine's flow through global placement with its equivalence and floorplan checks, and early constraint checks at both levels. `make final-view_engine final-dibr` builds both levels to GDS, `make signoff-view_engine signoff-dibr` runs the whole sign-off, and `make checks` runs the project's own scan, four-state and target checks. Everything is written under `build/`.

The project needs the `signoff` command, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools that the team uses, with their versions and the steps that each one runs, are listed in [tools/README.rst](tools/README.rst).

The specification, the rendering function, the verification plan, integration notes and the design review are in [doc/](doc/index.rst). Run records are in [runs/](runs/).
