# Pteropod-DIBR

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC. It takes a 2D-plus-depth stream at two pixels a cycle, warps it into eight views and fills their disocclusions. It is built in ASAP7 at 1.188 GHz as a top level of shared logic around eight identical hardened view engines, each with eight SRAM macros.

![top level, routed: two rows of four view engines around the spine](doc/images/dibr_routed.png)

**Signed off at both levels.** The view engine and the top each passed every check of the sign-off command (SIGNOFF PASS), and their figures are recorded in runs/signoff.csv; excerpts of both reports are in [signoff/reports](signoff/reports). The project's own flat timing of both levels finds 15 engine ports over their 520 ps outside budget, each with positive slack; that item stands open in [signoff/pending](signoff/pending).

**RTL freeze.** The RTL under `rtl/` is frozen at commit d4b5e12: both levels have reached GDS and a full sign-off run, flat timing has run in both modes, and the coverage check runs in CI. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit message.

| target | limit | measured | run |
|---|---|---|---|
| engine setup at SS 0.63 V 100 C, `func` | 841.75 ps, 25 ps uncertainty, 5% OCV | +55.8 ps | engine sign-off, runs/runs.csv view_engine_signoff (55ed60f) |
| engine hold at FF, both modes | 8 ps uncertainty | +3.5 ps | same |
| top setup at SS, `func` (`clk`, and `clk_axi` at 594 MHz) | 841.75 ps | +35.6 ps | top sign-off, runs/dibr_reshaped.rst (layout of 3c7dd77, feed points of 8a554fb) |
| top hold at FF, both modes | 8 ps uncertainty | +2.4 ps | same |
| flat timing across both levels, both modes | setup, hold, fabric crossing, engine port budgets | setup +35.6 ps, hold +2.4 ps, fabric +19.0 ps; 15 of 1,584 engine ports over 520 ps outside (in_pop up to 572.0 ps, in_data up to 542.2 ps) | runs/dibr_reshaped.rst (3c7dd77) |
| scan shift at 100 MHz, `shift` | 10 ns | slack checks of both levels pass; flat +228.5 ps setup at SS, +2.4 ps hold at FF | sign-off; runs/dibr_reshaped.rst |
| port budgets (source 340 ps, views 300 ps, AXI4-Lite 840 ps, `s_axi_aclken` 420 ps, fabric 420 ps) | as written | sdc and constrained checks pass | top sign-off |
| line time, sustained workload | 4,500 cycles | 3,881 (FIFO depth 8), 3,874 (16), 3,868 (32) | runs/fifo_depths.csv |
| cells per engine | about 23,000 (ceiling 46,000) | 29,998 synthesized, 34,813 routed | engine sign-off; make targets-check |
| cells in the top | about 16,000 (ceiling 32,000) | 17,426 synthesized (17,418 by sign-off's count), 30,200 routed (1,901 hold buffers) | top flow (3c7dd77); make targets-check |
| partition utilization | 54% | 57.8% (cells, taps and macros over the core) | make targets-check |
| die | about twice as wide as tall | 538.974 x 270.000 um (1.996) | top flow |
| channels between engines | at most 12 um | 8.05 um | top flow |
| SLVT cells | at most 32% a level | 0% | synthesis (LVT and RVT only) |
| static IR drop at TT | 0.6% in each engine, 1.4% in the top | engine 0.36% VDD, 0.27% VSS (estimate); top 0.70% VDD, 0.78% VSS (estimate) | engine power and IR runs (View engine: IR drop and outline), top sign-off |
| routing layers | engines M1 to M6, top to M7, power on M8 and M9 | routing checks pass at both levels | sign-off |
| coverage | 90% of lines and branches | engine 100% and 100%; top 100% and 100% | sign-off, and `make ci` |
| mutants | 85% of 30, 70% of 20 in control | engine 86.7% and 95%; top 96.7% and 100% | sign-off, and `make ci` |
| scan chains | 36, each shifts through | all 36 pass a shift simulation of the routed netlists | make checks |

IR figures rest on the typical-only SRAM views and the specified macro power, so they are estimates.

Known weaknesses, found by the runs and left as they are:

- 15 engine ports take more than their 520 ps outside budget in flat timing (pending, with figures). A trial that cured 8 of them was not kept; `in_pop` of the corner engines needs a register beside each engine, which costs a spare credit (runs/dibr_reshaped.rst).
- The layout's timing credits clock reconvergence on paths from input ports, and sign-off does not, so the flow reads hold on those paths up to about 8 ps better than sign-off. The present layout meets it at sign-off (+2.4 ps worst hold), but a changed one may not.
- Hold margins at sign-off are thin: +3.5 ps in the engine and +2.4 ps at the top, at FF.
- The engine's IR analysis is fed where the top's M7 straps cross its supply pins over one column of engines (u_view3 and u_view7). The columns stand about 130.2 um apart, not a multiple of the 5.4 um strap pitch, so each meets the straps at another offset. The other columns' points read within 0.003 points of the figure, and the engine's full sign-off has not yet run on these points.
- Engine mutants that survive sign-off's mutant check (doc/verification.rst, Coverage and mutants): the warp target bit (engine) and the disparity position bit (top) are proved to change no output; the late bitmap clear and the clock gate of a free gap entry rest on unproved claims; the output stage's credit mutant moves the view port's timing by a cycle and no rule at the ports catches it; `color_read_enable[1]` held at 1 costs read power and lets a read meet a write of the same word, and changes an output only with `scan_en` high; that it changes none in the functional mode is an unproved claim. Run alone, the engine's check fell below its bar (25 of 30 caught) because the command's own proofs of mutants it had proved equivalent in the full run did not finish.

## Building and testing

The tests run with `make ci`, which `.ci/run` calls: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the engine's flow through global placement with its equivalence and floorplan checks, and early constraint checks at both levels. `make signoff` rebuilds both levels from the checkout to GDS and runs the sign-off command on each, flat timing and the project's own checks, one after the other. `make final-view_engine final-dibr` builds both levels to GDS, `make signoff-view_engine signoff-dibr` runs the whole sign-off, `make flat-timing` times both levels flat after those runs, and `make checks` runs the project's own scan, four-state and target checks. Run the sign-off and flat timing one after the other: side by side they ran out of the machine's 47 GB. Everything is written under `build/`.

The project needs the `signoff` command, OpenROAD and OpenSTA, Yosys, Verilator, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, layout, simulation and equivalence tools that the team uses, with their versions and the steps that each one runs, are listed in [tools/README.rst](tools/README.rst).

The specification, the rendering function, the verification plan, integration notes and the design review are in [doc/](doc/index.rst). Run records are in [runs/](runs/).
