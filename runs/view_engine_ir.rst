View engine: IR drop and outline
================================

The first full sign-off of the routed engine (commit ec365e5) read a static drop of 1.06% on VDD and 1.19% on VSS against the engine's share of 0.6%. The worst nodes were the SRAM clock buffers and their neighbors in the rows of the channels between a color and a depth macro.

.. code-block:: text

   fail drop/VDD: 1.06 % (at most 0.6), 7.44 mV at g_bank[1].u_depth.u_macro
   fail drop/VSS: 1.19 % (at most 0.6), 8.3 mV

Two causes were found in the current and voltage tables of that run.

- The kit's SRAM views charge 1.345 pJ on each edge of ``rclk`` and ``wclk``, about 6.4 mW a macro at 1.188 GHz, and the sign-off configuration adds the specified 1.2 and 0.8 mW on top. The macros then drew 60.3 of the engine's 75.5 mW. The specification budgets each macro at 1.2 or 0.8 mW in all, so the power and IR checks now read a run-time copy of each SRAM view with its power tables and leakage set to zero (``scripts/sram_power_view.py``). Timing tables are unchanged.
- With the power corrected alone, the drop was still 1.17% (build of the reshaped engine below). Each channel row is tied to the grid only by the M5 columns inside the 9.5 um channel, one at the 5.4 um pitch, and its single M2-to-M5 via stack carried about 85 uA. The core grid's M5 columns now run at a 2.7 um pitch.

The same round reshaped the engine. At 34,600 cells the first floorplan, sized from the macro row alone, was 107 x 136 um, which made the top's die 478 x 314 um, 1.52 times as wide as tall. The core's width over height is now 1.03, derived in ``flow/view_engine/setup.tcl`` from the top's channels, spine and margins, so the die is about twice as wide as tall.

.. list-table::
   :header-rows: 1

   * - build
     - die (um)
     - power (mW)
     - drop VDD
     - drop VSS
     - setup SS (ps)
     - hold FF (ps)
   * - ec365e5, full sign-off
     - 107.1 x 135.0
     - 75.5
     - 1.06%
     - 1.19%
     - 38.1
     - 7.95
   * - reshaped, SRAM power corrected
     - 122.2 x 118.8
     - 23.0
     - 1.17%
     - 1.11%
     - 19.4 (flow)
     - 5.2 (flow)
   * - reshaped, M5 every 2.7 um
     - 122.2 x 118.8
     - 23.1
     - 0.37%
     - 0.30%
     - 46.9 (flow)
     - 6.9 (flow)

The drop figures come from sign-off runs of ``power`` and ``ir`` only. They rest on the typical-only SRAM views and the specified macro power, so they are estimates. Setup and hold marked (flow) are the flow's own extracted figures, not sign-off's.

Feed points at the top's strap pitch
------------------------------------

Up to this run the engine's drop analysis was fed where M7 straps every 10.8 um would cross its M6 supply pins, 242 points on VDD and 264 on VSS. The top's grid sets its M7 straps every 5.4 um (0.544 um wide, 0.4 um from VSS to VDD), so each engine pin is fed twice as often in the layout. The feed points are now taken from the top's final DEF by ``flow/dibr/engine_sources.py``. It intersects the top's M7 straps with the M6 supply pins of the engine's LEF at each of the eight instances, requires an M6-to-M7 via at every crossing, and gives the middle of each crossing in the engine's own coordinates. The north row is placed FS and the south row N, and the two engines of a column give the same points.

The columns stand 130.224, 130.272 and 130.224 um apart, none a multiple of 5.4 um, so each column meets the straps 0.62 to 0.67 um further left than the one before it, and the four columns give four different sets. The engine is signed off once for all eight, so each set was run through sign-off's ``power`` and ``ir`` checks on the engine's final layout, and the configuration now holds the set of u_view3 and u_view7, which gave the largest drop on VDD. On VSS the set of u_view0 reads 0.003 points more. Every set leaves more than 0.24 points of the 0.6% limit.

.. code-block:: text

   pass drop/VDD: 0.35757 % (at most 0.6), 2.5 mV at g_bank_3__u_color_u_macro_clock_buffer (89.748, 32.67)
   pass drop/VSS: 0.27486 % (at most 0.6), 1.92 mV at _47286_ (89.775, 32.94)
   note: static, with ideal supplies: VDD at the 484 points of power.sources; VSS at the 484 points of power.sources

.. list-table::
   :header-rows: 1

   * - feed points
     - VDD points
     - VSS points
     - drop VDD
     - drop VSS
     - run
   * - straps every 10.8 um, over u_view0
     - 242
     - 264
     - 0.373% (2.61 mV)
     - 0.299% (2.09 mV)
     - ``build/signoff/view_engine``, full sign-off
   * - u_view0 and u_view4
     - 506
     - 506
     - 0.357% (2.50 mV)
     - 0.278% (1.94 mV)
     - ``build/signoff/ir-view_engine-u_view0``
   * - u_view1 and u_view5
     - 506
     - 506
     - 0.355% (2.49 mV)
     - 0.277% (1.94 mV)
     - ``build/signoff/ir-view_engine-u_view1``
   * - u_view2 and u_view6
     - 506
     - 484
     - 0.357% (2.50 mV)
     - 0.277% (1.94 mV)
     - ``build/signoff/ir-view_engine-u_view2``
   * - u_view3 and u_view7, signed off
     - 484
     - 484
     - 0.358% (2.50 mV)
     - 0.275% (1.92 mV)
     - ``build/signoff/ir-view_engine``

All five runs judged the same engine layout (the DEF that sign-off exports is the same, byte for byte), and the points came from the top's final DEF in the development build. The u_view3 run used ``signoff/view_engine.toml`` of 021b749, and the other three ran copies of it that differed only in their sources. The engine draws 23.07 mW in each run, 8 mW of it the macros' specified power. The figures rest on the typical-only SRAM views and that specified power, so they are estimates. Only the ``power`` and ``ir`` checks ran, with the checks they need, so no verdict was reached.

The four sets differ by less than 0.003 points on either rail, so the choice of column matters little at this power. The gain over the 10.8 um feed is also small, 0.015 points on VDD and 0.024 on VSS. The worst VDD node is the same SRAM clock buffer in all five runs, which suggests that most of its drop arises below the M6 pins, where the feed points change nothing.

The re-closed engine and its SRAM clock buffers
-----------------------------------------------

The engine closed again on the per-group port budgets (from 593a1a7) failed the IR check in the clean ``make signoff`` of c4e6fcb, with the u_view3 points above:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1559 s
           fail drop/VDD: 0.63471 % (at most 0.6), 4.44 mV at g_bank_1__u_color_u_macro_clock_buffer (37.314, 32.67)

The five runs above had judged the engine as laid out before the split budgets, whose bank 1 color clock buffer stood at x = 39.20 um. The re-closed layout with the 10.8 um points of the earlier configuration read 0.672% (VDD) and 0.628% (VSS), so the feed points were not the cause. The worst node is again an SRAM clock buffer, the one of bank 1's color macro. In the re-closed layout it sat at x = 37.31 um, at the west end of a channel row that starts at 36.83 um, just past the VDD column at 36.67 um, so its rails met the grid only at the next column, 39.37 um; in the earlier layout it sat at 39.20 um and its node read 1.75 mV. The clock tree step now centres each SRAM clock buffer on the nearest VDD column that crosses its row with room on both sides (c325e2b). An engine-only run of the power and IR checks on the rebuilt engine then read:

.. list-table::
   :header-rows: 1

   * - engine layout
     - VDD drop
     - VSS drop
     - run
   * - budgets split, buffers at the macro pins (c4e6fcb)
     - 0.635% (4.44 mV), over 0.6%
     - 0.595% (4.16 mV)
     - clean ``make signoff``, full sign-off
   * - the same, 10.8 um points
     - 0.672% (4.70 mV)
     - 0.628% (4.39 mV)
     - ``power`` and ``ir`` only
   * - buffers on a VDD column (c325e2b)
     - 0.338% (2.36 mV)
     - 0.298% (2.09 mV)
     - ``power`` and ``ir`` only

That layout then passed the full sign-off in the clean ``make signoff`` of 3e39650 (runs/closure_signoff.rst), with the same figures. These figures are estimates, for the reasons above.

The four sets on the signed-off layout
--------------------------------------

On the build of that run, the three other sets of feed points were written from the top's final DEF (``flow/dibr/engine_sources.py --instance u_view0``, ``u_view1``, ``u_view2``) into copies of ``signoff/view_engine.toml`` that differ only in ``power.sources``, and each copy ran sign-off's ``power`` and ``ir`` checks alone on the signed-off engine (``build/signoff/ir-view_engine-u_viewN``):

.. list-table::
   :header-rows: 1

   * - feed points
     - VDD drop
     - VSS drop
   * - u_view0 and u_view4
     - 0.338% (2.36 mV)
     - 0.293% (2.05 mV)
   * - u_view1 and u_view5
     - 0.335% (2.34 mV)
     - 0.300% (2.10 mV)
   * - u_view2 and u_view6
     - 0.337% (2.36 mV)
     - 0.301% (2.11 mV)
   * - u_view3 and u_view7, in the configuration (full sign-off)
     - 0.338% (2.36 mV)
     - 0.298% (2.09 mV)

The engine draws 23.28 mW in each run. The sets differ by less than 0.01 points on either rail; the largest VSS figure comes from the set of u_view2 and u_view6, 0.003 points above the configuration's, and every set leaves more than 0.26 points of the 0.6% limit. The worst nodes are the same in all four runs (the clock buffer ``clkbuf_leaf_34__09572_`` on VDD, a register of ``u_fill`` on VSS).
