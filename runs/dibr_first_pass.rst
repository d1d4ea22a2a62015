Top level, first pass to GDS
============================

The top ``dibr`` was taken from global placement through clock tree synthesis, global and detailed routing and an ECO round on the routed database to GDS, with the eight ``view_engine`` layouts merged. The netlist is that of commit e8a5ad0, synthesized with LVT and RVT cells and the engines as black boxes. The engines were represented by the views and GDS that their own flow wrote from its routed layout at 107.082 × 135.54 um, so the die came out at 478.494 × 303.480 um. Setup was judged at SS and hold at FF, with 25 and 8 ps of uncertainty and 5% derates. Signals route on M2 to M7, and M8 and M9 carry the supply, with the M9 straps as the supply pins. One full sign-off run was made on the final layout, and flat timing was run across both levels in both modes.

Results
-------

Slack is in ps. Up to global routing the wires are estimated, and from detailed routing on they are extracted by the router's rules. The cell area leaves out the engines and fill and includes the taps, and the cell count leaves out fill, taps and engines.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router DRC
     - cell area (um\ :sup:`2`)
     - cells
     - run time
   * - placement
     - 46.0
     - 0
     - (ideal clock)
     -
     -
     - 4,214.7
     - 21,230
     - 9 s
   * - clock tree
     - 33.3
     - 0
     - 7.4
     -
     -
     - 4,430.7
     - 23,456
     - 11 s
   * - global route
     - 19.0
     - 0
     - -5.5
     - 0
     -
     -
     -
     - 2.7 min with detailed route
   * - detailed route
     - 7.5
     - 0
     - -9.9
     -
     - 0
     - 5,301.7
     - 32,870
     -
   * - ECO
     - 7.4
     - 0
     - 2.0
     -
     - 0
     - 5,328.7
     - 33,228
     - 32 s
   * - sign-off
     - 22.7
     - 0
     - 8.2
     -
     - 0
     - 5,302.2 (no taps)
     - 33,228
     - 85 min

Sign-off read the routed layout before the ECO at 22.5 ps of setup and -3.4 ps of hold at FF, on five input paths from ``src_data``. The ECO read sign-off's SS and FF parasitics and repaired hold only, since setup was met. It added or resized 389 cells and routed 741 nets again with no violation. On the final layout sign-off gives setup slack of 152.9 ps at TT and 209.8 ps at FF, and hold slack of 25.3 ps at SS and 18.0 ps at TT. The shift mode reads 234.7 ps of setup at SS and the same hold. The registers on port paths lie within 15.8 ps of the mean (port_skew_ns), the tree's skew is 27.5 ps and its latency 426 ps. Of the 33,228 cells, 7,792 are hold buffers, mostly on scan inputs, and 4,118 buffer nets that run over the engines.

Sign-off
--------

The full run ended ``SIGNOFF FAIL`` with 25 checks passed, in 84 min 47 s with three cores. Timing, clocks, electrical limits, placement, grid, routing, DRC, LVS, IR drop, power, equivalence, gate simulation, bench and coverage passed. Five checks failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
   FAIL  crossings    fail unlisted/func: 2 crossings with no [[crossing]] entry: axi_rst_n (asynchronous) to u_axi_reset_sync.stage[0] (clk),
                      rst_n (asynchronous) to u_core_reset.u_sync.stage[0] (clk)
   FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   FAIL  levels       fail view_engine: build/signoff/decks-view_engine/report.json says PARTIAL
   ERROR record       error run: runs/signoff.csv has no row for dibr: run once with --record, and commit it

The unread inputs (the two low address bits, the protection bits, ``s_axi_wdata[31:16]`` and ``s_axi_wstrb[3:2]``) and the two reset synchronizers are now listed with their reasons, and a run of structure and crossings alone passed afterwards. The engine's last run on its present GDS checked only its layout decks, so levels cannot pass until the engine has a full run that passes.

The drop check read 0.31% on VDD and 0.29% on VSS, but at 15.9 mW, the top's own cells alone: no engine run on the same GDS gave the engines' power. The router's own analysis, fed at the same bump points with each engine at the 75.5 mW of its last full run and the top's cells at SS, gave 1.15% on VDD and 1.29% on VSS against the limit of 1.4%.

Flat timing
-----------

The top's final netlist and the engine's were linked with each level's parasitics from sign-off (the engine's from its decks run on the same layout), one session for each mode and corner. The top's SDC was read as written, so its port budgets count from the mean arrival at all registers, the engines' included.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - WNS (ps)
     - TNS (ps)
     - fabric legs in, middle, out (ps)
     - engine ports over their share
   * - ``func``
     - SS
     - setup
     - 22.7
     - 0
     - 125.5, 156.2, 89.8
     - 10 of 1,584
   * - ``func``
     - FF
     - hold
     - -5.9
     - -7.8
     - -1.9, 138.4, 97.7
     - 0
   * - ``shift``
     - SS
     - setup
     - 267.3
     - 0
     -
     - 0
   * - ``shift``
     - FF
     - hold
     - -5.9
     - -7.8
     -
     - 0

The engines' registers are clocked 33 ps (SS) and 18 ps (FF) ahead of the top's. The tree reaches each engine's clock pin early by the view's longest insertion delay (``max_clock_tree_path``, 230 ps at SS for a sharp edge), while the engine's registers lie about midway between that and the shortest (176 ps). In the flat run the reference register of the port delays therefore sits ahead of the top's own registers, and two input paths miss hold:

.. code-block:: text

   u_source_input.port_data[58]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  289.27  283.39   -5.88 (VIOLATED)
   u_fabric_stage0.out_data[95]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  274.30  272.40   -1.90 (VIOLATED)

At SS ten engine ports take more than the 520 ps outside the engine, though every one of them keeps over 90 ps of slack, because no engine port uses more than 199 ps of its 296.75 ps inside. ``in_pop`` of ``u_view0``, ``u_view2``, ``u_view3`` and ``u_view7`` reads 524 to 560 ps, from the wire to the credit counters at the spine's center, and ``in_data`` bits 42, 68 and 83 of the outer columns read 521 to 539 ps. Balancing the tree against the middle of the two insertion delays, which would delay each engine's clock by about 25 ps, should take the hold misses and most of the ``in_data`` excess away. It would add to ``in_pop``, whose counters would then have to move toward their engines. Neither was tried.

Cause and fix
-------------

**Engine pins off the tracks.** The first detailed route stopped with ``DRT-0073 No access point for u_view0/out_data[0] (view_engine). 1632 pins have none``. The engines stood at x = 13.014 um and steps of 115.128 um, which put their M5 pins 6 nm off the top's 48 nm M5 grid. Each column now starts on a multiple of 0.048 um.

**Clock pin of the placed abstract.** The engine's first abstract, from its placement, loaded ``clk`` with 1,353 fF, and the tree reached 1,566 ps of slew and 915 ps of latency. With a stand-in view of 2 fF the tree had 22 ps of skew. The routed views load the pin with 8.0 fF and give 176 to 297 ps of insertion delay at SS.

**Supply grid.** With M7 straps every 10.8 um and M8 and M9 straps of 1.6 um every 10.8 and 21.6 um, the router's analysis read 4.03% on VDD and 4.41% on VSS at 0.6 W. M7 now runs every 5.4 um and M8 and M9 at their widest, 2 um, every 6 um, and the bumps feed every M9 strap that their 16 um pads cover.

**Timing after extraction.** The router's extraction reaches the timer only through SPEF, and the first final report read 35.5 ps of hold miss on wires of no load. Each stage now writes and reads the SPEF.

**Flat timing in the shift mode.** The kit's clock gate passes its falling arc only under a condition that a scan enable held at 1 meets, so in the shift mode ``clk_axi`` lost its source latency and hold read -164 ps. The flat script reads a copy of the sequential libraries without that condition, as sign-off does.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - router access faults at the engine pins
     - 1,632
     - 0
   * - drop at 0.6 W, router's analysis, VDD and VSS
     - 4.03% and 4.41%
     - 1.15% and 1.29%
   * - hold at FF, sign-off, five ``src_data`` ends (ps)
     - -3.4
     - 8.2 after the ECO
   * - flat hold at FF in the shift mode (ps)
     - -164.0
     - -5.9

Not checked
-----------

The ECO target first ran again whenever a slack run rewrote the parasitics, and the layout that went to sign-off came from that second round, which sign-off judged directly. The parasitics are now order-only. The engines' IR share and their own sign-off on the present GDS are not part of this run, and the engine's reshaped outline of commit de4869f has not reached its views yet, so the top must be run again on them. Five mutants survive at the top. The hold buffers on the scan inputs could shrink with a chain order that follows the tree's leaves, which was not tried.
