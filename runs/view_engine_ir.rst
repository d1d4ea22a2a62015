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
