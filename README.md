# Pteropod-DIBR

Pteropod-DIBR is the eight-view depth-image-based rendering engine of an 8K autostereoscopic TV SoC. It takes a 2D-plus-depth stream at two pixels a cycle, warps it into eight views and fills their disocclusions. It is built in ASAP7 at 1.188 GHz as a top level of shared logic around eight identical hardened view engines, each with eight SRAM macros.

![view engine, placed](doc/images/view_engine_placed.png)

| target | limit | measured |
|---|---|---|
| core clock at SS 0.63 V 100 C, setup and hold (hold also at FF) | 1.188 GHz (841.75 ps) | not yet measured |
| AXI4-Lite clock | 594 MHz | not yet measured |
| scan shift | 100 MHz | not yet measured |
| port budgets outside the top | source 340 ps, views 300 ps, AXI4-Lite 840 ps, `s_axi_aclken` 420 ps, fabric 420 ps | not yet measured |
| port budgets outside each engine | 520 ps | not yet measured |
| line time, sustained workload | 4,500 cycles | not yet measured |
| cells per engine | about 23,000 (ceiling 46,000) | not yet measured |
| cells in the top | about 16,000 (ceiling 32,000) | not yet measured |
| partition utilization | 54% | not yet measured |
| channels between partitions | at most 12 um | not yet measured |
| SLVT cells | at most 32% per level | not yet measured |
| static IR drop at TT | 1.4% in the top, 0.6% in each engine | not yet measured |
| routing layers | engines M1 to M6, top M1 to M7, power on M8 and M9 | not yet measured |

Nothing is closed or signed off yet. No synthesis, layout or sign-off run has been made, so every figure above is open.

The flow needs the `signoff` command, OpenROAD, Yosys, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`). The synthesis, place-and-route, simulation and equivalence tools that the team uses, with their versions and the steps each one runs, are listed in [tools/README.rst](tools/README.rst).

The tests run with `make ci`, which `.ci/run` calls.

The specification, integration notes and design review are in [doc/](doc/index.rst).
