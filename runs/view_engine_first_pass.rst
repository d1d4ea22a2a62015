View engine, first pass to GDS
==============================

The view engine partition was taken from global placement through clock tree synthesis, global and detailed routing, an ECO round on the routed database and the final reports to GDS, and its abstracts were written from the routed design. The netlist is that of commit ec365e5, synthesized with LVT and RVT cells. The clock is ``clk`` at 841.75 ps, with setup judged at SS and hold at FF, 25 and 8 ps of uncertainty and 5% derates (10% on the SRAMs). Routing uses M2 to M6, and the supply pins are the M6 straps. One full sign-off run was made on the final layout.

Results
-------

Slack is in ps. Setup is at SS and hold at FF, on estimated wires up to global routing and on extracted wires from detailed routing on.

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
     - 37.6
     - 0
     - (ideal clock)
     -
     -
     - 6,008.6
     - 33,419
     - 8 s
   * - clock tree
     - 22.6
     - 0
     - 8.1
     -
     -
     - 6,213.1
     - 35,514
     - 11 s
   * - global route
     - 22.2
     - 0
     - 10.2
     - 0
     -
     - 6,270.8
     - 36,229
     - 9 s
   * - detailed route
     - 34.5
     - 0
     - 7.5
     -
     - 0
     - 6,270.8
     - 36,229
     - 8 s
   * - ECO and final
     - 34.5
     - 0
     - 7.5
     -
     - 0
     - 6,270.8
     - 36,229
     - 17 s
   * - sign-off
     - 38.1
     - 0
     - 7.95
     -
     - 0
     -
     -
     - 19 min

At the other corners the final layout reads 180.0 ps of setup slack at FF and 25.9 ps of hold slack at SS. Sign-off gives setup slack of 156.0 ps at TT and 190.3 ps at FF, and hold slack of 25.2 ps at SS and 17.3 ps at TT. The cell area leaves out taps, fill and the SRAMs. The ECO round found no failing check and changed nothing. Synthesis took 17 s and the three timing views 11 s. Paths into and out of the SRAMs rest on their typical-only model and are estimates.

Sign-off
--------

The full run ended ``SIGNOFF FAIL`` with 25 checks passed. Timing, clocks, electrical limits, placement, grid, routing, DRC, LVS, equivalence with the synthesized netlist and the RTL, crossings, bench, gate simulation and coverage passed. Four checks failed:

.. code-block:: text

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": cfg_line_width[0], cfg_line_width[1], cfg_line_width[2], cfg_line_width[3]
   FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   FAIL  ir           fail drop/VDD: 1.0623 % (at most 0.6), 7.44 mV at g_bank[1].u_depth.u_macro (49.348, 15.024)
                      fail drop/VSS: 1.186 % (at most 0.6), 8.3 mV at g_bank_1__u_depth_u_macro_clock_buffer (42.66, 27)
   ERROR record       error run: runs/signoff.csv has no row for view_engine: run once with --record, and commit it

The width register accepts multiples of 16 only, so the engine registers bits 12:4 of ``cfg_line_width``. The four low bits are now listed as unread inputs with that reason, and the structure check passed alone afterwards. The mutant score belongs to the testbench, which is still being written.

The drop analysis was fed at the 260 points of each supply where the top's M7 straps cross the engine's M6 pins over ``u_view0``. The whole engine drew 75.5 mW, of which the SRAMs took 60.3 mW. The kit's model of each SRAM charges 1.345 pJ on every edge of ``rclk`` and of ``wclk``, 6.4 mW at this clock, and the 0.8 and 1.2 mW of the limits are added to that. The drop therefore sits on the SRAM row, where the worst nodes lie at 6 to 7.4 mV, while the logic rows above read 2.6 mV at most (0.37%). The largest currents in the grid, about 1.5 mA, run along the M6 straps into the SRAM columns. At the 8 mW that the specification plans for the SRAMs, the drop on that row would fall by roughly the ratio of the SRAM currents, which was not run. Both drop items stand as misses.

Rerun on a new netlist
----------------------

Commit e410d2a set the input FIFO depth to 8, which took the engine to 9,053 scan flops and a die of 107.082 x 135.54 um. The flow reran on that netlist with no change. The power sources in the sign-off configuration were written again for the lower die, 250 for each supply. The full sign-off was not repeated. Slack, electrical limits, placement, clocks, routing, DRC and LVS were run on the new layout and passed. The routed picture of the engine shows this layout.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - router DRC
     - cell area (um\ :sup:`2`)
     - cells
   * - placement
     - 45.3
     - (ideal clock)
     -
     - 5,692.4
     - 32,165
   * - clock tree
     - 21.3
     - 8.1
     -
     - 5,874.6
     - 33,831
   * - global route
     - 32.1
     - 10.3
     -
     - 5,943.6
     - 34,603
   * - detailed route and final
     - 34.9
     - 7.1
     - 0
     - 5,943.6
     - 34,603
   * - sign-off (slack only)
     - 42.0
     - 6.65
     -
     -
     -

Cause and fix
-------------

**SRAM clocks.** The SRAM clock pins were first hung on the nearest leaf nets of the register tree. Each pin loads 25 fF, so a BUFx4 leaf drove four of them and 12 registers at a 357 ps slew (FF), and the SRAMs were clocked up to 241 ps after the registers:

.. code-block:: text

    467.02 source latency g_bank[0].u_depth.u_macro/rclk ^
   -226.19 target latency u_fill.slot[16][74]$_DFF_P_/CLK ^
    258.00 setup skew

Each SRAM now gets a BUFx12 of its own beside its clock pins, fed from the net that feeds the nearest leaf buffer, so that it sits at the leaves' depth.

**Pin access at the SRAMs.** The first detailed route left 784 violations, all at the pins of the color SRAMs of banks 2 and 3:

.. code-block:: text

   Violations left: 337 Metal Spacing on M4, 208 Lef58SpacingEndOfLine on M4, 106 Corner Spacing on M4,
   101 Lef58EolKeepOut on M4, 10 Lef58EolKeepOut on M5, 8 Short on M5, 5 Cut Spacing on V5, 4 Cut Spacing on V4.

There the router dropped vias onto the M4 pins, and the stubs came within end-of-line spacing of the SRAMs' M4 supply bars 0.096 um inside the edge. At banks 0 and 1, whose pin edges stand at another offset to the M3 and M5 tracks, the wires ran straight in on M4. M3 and M5 are now kept out of a 0.24 um strip in front of every SRAM pin edge before global routing, and detailed routing ends with no violation.

**Fill.** Filler cells of the first threshold alone left gaps beside RVT cells (``DPL-0050 No fillers found for RVTN``). The fill list now holds the fill and decap cells of every threshold in use. They are placed before detailed routing, because the decap cells block M1.

**Extracted timing.** The router's extraction reaches the timer only through SPEF (``LPN-0014``). Without it the first final report timed the routed design with no wire load and read -14.9 ps of hold at the SRAM address pins. Each stage now writes the SPEF and reads it for each corner.

**Net names.** The new SRAM clock nets first took the escaped instance names, and sign-off's SPEF reader stopped on them (``STA-1670 ... SS.spef line 32827, syntax error``). The names are now plain.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - SRAM clock pins behind the registers (ps)
     - 241, against one register
     - 28 at SS and 20 at FF, against the mean
   * - hold WNS at FF before hold repair, clock tree stage (ps)
     - -139.3
     - -28.8
   * - cells after the clock tree stage
     - 36,999
     - 35,624
   * - setup WNS at SS after the clock tree stage (ps)
     - 0.6
     - 28.2
   * - router violations after detailed routing
     - 784
     - 0
   * - hold WNS at FF in the final report (ps)
     - -14.9 (no wire load)
     - 7.5 (sign-off 7.95)

The first four rows were measured on an earlier netlist with 9,768 flops, and the rest on that of ec365e5.

Not checked
-----------

The ECO stage repaired and rerouted 6,196 nets once, on the misread timing above, and routed them with no violation. It has not been exercised since. The power sources hold for ``u_view0`` only, and the other columns see the top's straps at other offsets. They must be written again when the engine's outline or the top's floorplan changes. Flat timing with the top was not run.
