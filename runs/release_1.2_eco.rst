Release 1.2: the engine's ECO
=============================

The fill's tie rule of release 1.2 (Rendering function, Fill) was made as a patch on the routed engine of the 1.2 base, the release 1.1 design with spare cells. The changed RTL was synthesized by the same script as the base, and ``scripts/eco_patch.py`` derived the patch from the base's routed netlist and that synthesis. This record gives the three attempts to carry the patch on spare cells alone, which missed timing, and the base-layer change that the release uses. All runs are on the development build of commit 4028b02; the clean build's figures are in the release record.

The patch
---------

The two netlists differ at 360 registers, the color entries of the output stage and the 17 new registers of the line's rule (16 line-queue bits and the fill's rule). The script walks back from each changed register as long as a base cell can compute the new one, so the 60 color multiplexers of the base stay and only the four select pins of the fill's pick (``_32533_/A1``, ``_32536_/B2``, ``_32618_/A1``, ``_32621_/B2``) are reconnected. The new registers go onto spare flops on the ungated clock. 16 of them need no hold mux, because the changed netlist already holds their value while their clock gate is shut, which the script proves by SAT before it leaves the mux out. The new logic is 45 cells of the kit as synthesis chose them. Every patch was proved by the script's SAT sweeping at all 10,352 compare points of the changed netlist.

Metal only
----------

Each attempt was laid out by ``flow/view_engine/patch.tcl`` on the base's routed database, with no cell added, moved or resized, and timed on its own extraction.

.. list-table::
   :header-rows: 1

   * - attempt
     - patch
     - setup SS
     - electrical
     - cause read from the paths
   * - 1, as first derived
     - 145 spare cells, hold muxes on all 17 registers
     - -167.9 ps, TNS -9,289.7 ps
     - 17 slew, 1 capacitance
     - A cluster holds one AO22 and one OAI22, so the 16 line-queue bits' muxes went to 16 clusters over the whole engine and the rule net with them (69 fF, 873 ps slew). Chains of AND2 cells, also one a cluster, crossed the die on the select path.
   * - 2, no hold mux where the register holds its value
     - 115 spare cells
     - -72.2 ps
     - 17 slew
     - The select path of the pick, +137.9 ps in the base, now misses by 72 ps: the patch taps the fill registers and the comparator's chain with long wires, and its last two cells lie 20 um from the mux that they feed.
   * - 3, the select cones take the nearest spares first
     - 115 spare cells
     - -65.2 ps, TNS -5,113.4 ps
     - 17 slew, 1 capacitance
     - Same path. The taps lengthen the base part of it by about 120 ps (the fill register's QN from 1.3 to 7.5 fF, the comparator's first cell from 1.7 to 11.2 fF) and the two series spares add about 90 ps over the cell that they replace.

Taking the types that land farther than 20 um from their pins out of the mapping was tried between attempts 2 and 3: the logic grew to 129 spare cells and ran out of inverters. Attempt 3 is reproduced by ``make patch-view_engine-metal``. The spare grid is 20 um by 16.5 um, and the select path's slack is smaller than what two hops across it cost, so the metal-only change is listed as missed (signoff/pending and the README).

Base-layer change
-----------------

The release's patch (``eco/view_engine_patch.txt``) puts the same 45 cells, and one inverter for each inverted input (84 cells), in as new cells at the centroid of the pins that each connects. Every base cell is locked, the fill is removed, the new cells are legalized, and the fill is placed again. The 17 new registers sit on spare flops as before. The touched nets are routed again.

.. code-block:: text

   patch_start: setup SS wns 33.1 tns 0.0, hold SS wns 25.2 tns 0.0, setup FF wns 109.0 tns 0.0, hold FF wns 7.5 tns 0.0, slew 0, capacitance 0, fanout 0, cells 35368, cell area 6077.9 um2
   patch: 84 cells added
   patch: 84 nets created, 363 pins moved, 216 nets to route again
   patch: 0 violations after detailed routing
   patch: setup SS wns 33.1 tns 0.0, hold SS wns 25.3 tns 0.0, setup FF wns 109.0 tns 0.0, hold FF wns 7.5 tns 0.0, slew 0, capacitance 0, fanout 0, cells 35452, cell area 6085.2 um2

The changed engine's configuration (``signoff/view_engine_eco.toml``) was run on this layout with ``--only frozen,equiv,structure,slack,electrical,placement``. ``frozen`` failed only on an ``except`` entry for the fill, which matched no change and was taken out. Its items and figures:

.. list-table::
   :header-rows: 1

   * - item or figure
     - value
   * - ports, pins, pin order, outline, placement, clock tree
     - 0 changes each
   * - cells_added / removed / resized / moved
     - 84 / 0 / 0 / 0
   * - nets_rerouted
     - 251
   * - equivalence with the changed RTL's synthesis
     - PASS
   * - setup / hold slack, base (its full sign-off) and changed engine
     - +35.6 / +7.4 ps and +35.8 / +7.4 ps

The engine's LEF written from the changed layout is byte for byte the base's (``make abstract-view_engine_eco`` compares them). The scan shift simulation of the changed netlist passes in all four chains (2,293, 2,293, 2,293 and 2,294 flops, spares included).
