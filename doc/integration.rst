Integration notes
=================

Pteropod-DIBR is delivered as one hard block, ``dibr``, 538.974 × 270.000 um as laid out (the top's flow on the reshaped engine, recorded in ``runs/``), with eight placed copies of the hardened ``view_engine`` inside. The chip connects its clock, two resets, the AXI4-Lite clock phase, the source and view streams, the register bus, the memory fabric's read return and scan. Behavior at these ports is specified in :doc:`interface`.

Clocks
------

The block runs on ``clk`` at 1.188 GHz (841.75 ps). The AXI4-Lite side runs on ``clk_axi``, which the block makes from ``clk`` with a clock gate enabled by a register on ``s_axi_aclken``. If ``s_axi_aclken`` is high at rising edge *n* of ``clk``, ``clk_axi`` rises at edge *n* + 1. The chip's divider must drive ``s_axi_aclken`` high in every other ``clk`` cycle, and the AXI4-Lite master's clock must rise at the same ``clk`` edges as ``clk_axi``. No reset of the block touches this path, so the phase follows ``s_axi_aclken`` alone.

In the ``shift`` mode (``scan_en`` high, ``clk`` at 10 ns) every clock gate is open and ``clk_axi`` follows ``clk``.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - ready again after the rise
   * - ``rst_n``
     - 8 cycles of ``clk``
     - ``src_ready`` no earlier than 10 cycles
   * - ``axi_rst_n``
     - 8 cycles of ``clk_axi`` (16 of ``clk`` with ``s_axi_aclken`` toggling)
     - first request accepted no earlier than 4 ``clk_axi`` cycles

Both resets are active low and asynchronous at the pins, and either may be asserted at any time, alone or with the other. Once a reset has passed its synchronizer, no port accepts a transfer until the logic behind it is out of reset.

A core reset alone clears the source stage, credits, engines, aligners, counters and error flags. It takes ``src_ready`` and ``view_valid`` low within 4 cycles, and a pair accepted in those cycles is discarded. The AXI4-Lite slave keeps running, accepts no new request during the reset and completes the responses it owes. The committed settings survive.

An AXI4-Lite reset alone takes ``s_axi_bvalid`` and ``s_axi_rvalid`` low in the same cycle, drops the transaction in progress and returns the registers to their reset values. The core finishes the frame in progress with its own settings and then stops, because the reset values have the enable bit clear.

The full contract is in :doc:`interface` (Clocks and resets).

Fabric bus
----------

The memory fabric's read return (``fab_in_valid``, ``fab_in_data[287:0]`` at the west edge, ``fab_out_valid``, ``fab_out_data[287:0]`` at the east edge) passes through exactly two register stages inside the block, so ``fab_out_*`` in cycle *n* + 2 carries ``fab_in_*`` of cycle *n*. Both ends of the bus count on this latency. The stages have no reset, so no reset of the block drops or delays a beat, and ``fab_out_valid`` is known two cycles after ``clk`` starts with ``fab_in_valid`` known. While ``fab_out_valid`` is low, ``fab_out_data`` holds the last valid beat. The chip's budget is 420 ps outside the block at each edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - south
     - ``clk``, ``rst_n``, ``s_axi_aclken``, ``src_*``, ``axi_rst_n``, ``s_axi_*``, ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - ``view_valid``, ``view_ready``, ``view_data``, ``view_marker``, each view's 62 bits above its column
   * - west
     - ``fab_in_valid``, ``fab_in_data``
   * - east
     - ``fab_out_valid``, ``fab_out_data``

The exact pin positions and layers are those of the block's LEF. The block routes signals on M1 to M7. M8 and M9 carry its power, and its M9 straps are its supply pins. The static IR drop inside the block is at most 2% of the supply per rail at TT, counted from those pins.

Inside the block one pin order serves all eight engines. The south row is placed R0 and the north row mirrored about the x axis (MX), which keeps the x order of the pins, so the two engines of a column present the same pin at the same x across the spine. All engine pins lie on the edge facing the spine, on M5, inputs in the west half and outputs in the east half.

Scan
----

The block has 36 scan chains. Chain *c* of engine *N* runs from ``scan_in[4N+c]`` to ``scan_out[4N+c]``, and chains 32 to 35 belong to the top. ``scan_en`` opens every clock gate. The chain lengths come with the netlist.

Port budgets
------------

Delays are outside the block and count from the mean clock arrival at the block's registers. The minimum is 0 in every case, so each port keeps its hold check.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - mode
     - clock
     - input delay
     - output delay
   * - ``src_valid``, ``src_data``, ``src_ready``
     - south
     - ``func``
     - ``clk``
     - 340 ps
     - 340 ps
   * - ``view_ready``, ``view_valid``, ``view_data``, ``view_marker``
     - north
     - ``func``
     - ``clk``
     - 300 ps
     - 300 ps
   * - ``s_axi_aclken``
     - south
     - ``func``
     - ``clk``
     - 420 ps
     -
   * - ``s_axi_*`` channels
     - south
     - ``func``
     - ``clk_axi``
     - 840 ps
     - 840 ps
   * - ``fab_in_valid``, ``fab_in_data``
     - west
     - ``func``
     - ``clk``
     - 420 ps
     -
   * - ``fab_out_valid``, ``fab_out_data``
     - east
     - ``func``
     - ``clk``
     -
     - 420 ps
   * - ``rst_n``, ``axi_rst_n``
     - south
     - ``func``
     - asynchronous
     - at most 841.75 ps inside, from the pin to the synchronizer
     -
   * - every port
     -
     - ``shift``
     - ``clk`` at 10 ns
     - 3.0 ns
     - 3.0 ns

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF in both modes. The clock uncertainty is 25 ps for setup and 8 ps for hold.

Hand-off views
--------------

The hand-off views are outputs of ``make``, built from the checkout under ``build/``. Each row says whether this checkout builds the view yet.

.. list-table::
   :header-rows: 1

   * - view
     - level
     - content
     - status
   * - GDS
     - ``dibr``
     - assembled layout with the eight engines merged
     - built: ``make final-dibr`` (``build/dibr/final/dibr.gds``)
   * - LEF
     - ``dibr``, ``view_engine``
     - abstracts with pins, blockages and supply pins, the engine's serving as the partition abstract
     - the engine's built (``make abstract-view_engine``); the top's not built yet
   * - Liberty
     - ``dibr``, ``view_engine``
     - timing views at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, each written with one corner loaded
     - the engine's built, with the mean clock arrival at its registers for each corner (``view_engine_CORNER.clock``); the top's not built yet
   * - netlist
     - ``dibr``, ``view_engine``
     - routed Verilog netlist with scan stitched
     - built (``final/dibr.v``, ``final/view_engine.v``)
   * - SPEF
     - ``dibr``, ``view_engine``
     - extracted parasitics of the routed layout
     - built by the layout flow and by each sign-off run (``build/signoff/LEVEL/parasitics``)
   * - SDC
     - ``dibr``, ``view_engine``
     - constraints for ``func`` and ``shift``, the engine's holding the partition port budgets of :doc:`specification`
     - in ``constraints/``
   * - timing reports
     - ``dibr`` flat
     - flat timing across both levels with extracted parasitics, both modes
     - built: ``make flat-timing`` (``build/flat_timing``)
