Integration notes
=================

Pteropod-DIBR is delivered as one hard block, ``dibr``, 538.974 × 270.000 um as laid out (the top's flow on the reshaped engine, recorded in ``runs/``), with eight placed copies of the hardened ``view_engine`` inside. The chip connects its clock, two resets, the AXI4-Lite clock phase, the source and view streams, the register bus, the memory fabric's read return and scan. Behavior at these ports is specified in :doc:`interface`.

Clocks
------

The block runs on ``clk`` at 1.188 GHz (841.75 ps). The AXI4-Lite side runs on ``clk_axi``, which the block makes from ``clk`` with a clock gate enabled by a register on ``s_axi_aclken``. If ``s_axi_aclken`` is high at rising edge *n* of ``clk``, ``clk_axi`` rises at edge *n* + 1. The chip's divider must drive ``s_axi_aclken`` high in every other ``clk`` cycle, and the AXI4-Lite master's clock must rise at the same ``clk`` edges as ``clk_axi``. No reset of the block touches this path, so the phase follows ``s_axi_aclken`` alone.

In the ``shift`` mode (``scan_en`` high, ``clk`` at 10 ns) every clock gate is open and ``clk_axi`` follows ``clk``.

``clk_axi`` has no port. At the boundary the ``s_axi_*`` channels are timed against it as a generated clock on the gate's output pin (``u_axi_clock.u_gate.u_icg/GCLK``), as the block's SDC for the chip defines it. The block's Liberty model has ``clk`` as its only clock pin, so its arcs for the AXI4-Lite channels refer to ``clk``. Every rising edge of ``clk_axi`` is one of ``clk``, so timing those arcs against a single ``clk`` period is conservative.

Port budgets count from the mean clock arrival at the block's registers, so the chip's registers that talk to the block must be clocked close to that arrival. The block's Liberty model carries the clock's insertion in its arcs. The engines' own clock pins are balanced inside the block, from the mean arrival that each engine view states (see `Partition abstract`_).

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - ready again after the rise
   * - ``rst_n``
     - 8 cycles of ``clk``
     - ``src_ready`` high no earlier than after the tenth rising edge of ``clk``
   * - ``axi_rst_n``
     - 8 cycles of ``clk_axi`` (16 of ``clk`` with ``s_axi_aclken`` toggling)
     - first request accepted no earlier than 4 ``clk_axi`` cycles

Both resets are active low and asynchronous at the pins, and either may be asserted at any time, alone or with the other. Inside the block each is bounded at one ``clk`` period (841.75 ps) from its pin to the first stage of its synchronizer and has no hold check, so the chip may drive them from any clock or none. Once a reset has passed its synchronizer, no port accepts a transfer until the logic behind it is out of reset.

A core reset alone clears the source stage, credits, engines, aligners, counters and error flags. It takes ``src_ready`` and ``view_valid`` low within 4 cycles, and a pair accepted in those cycles is discarded. The AXI4-Lite slave keeps running, accepts no new request during the reset and completes the responses it owes. The committed settings survive.

An AXI4-Lite reset alone takes ``s_axi_bvalid`` and ``s_axi_rvalid`` low in the same cycle, drops the transaction in progress and returns the registers to their reset values. The core finishes the frame in progress with its own settings and then stops, because the reset values have the enable bit clear.

The full contract is in :doc:`interface` (Clocks and resets).

Fabric bus
----------

The memory fabric's read return (``fab_in_valid``, ``fab_in_data[287:0]`` at the west edge, ``fab_out_valid``, ``fab_out_data[287:0]`` at the east edge) passes through exactly two register stages inside the block, so ``fab_out_*`` in cycle *n* + 2 carries ``fab_in_*`` of cycle *n*. Both ends of the bus count on this latency. The stages have no reset, so no reset of the block drops or delays a beat, and ``fab_out_valid`` is known two cycles after ``clk`` starts with ``fab_in_valid`` known. While ``fab_out_valid`` is low, ``fab_out_data`` holds the last valid beat. The chip's budget is 420 ps outside the block at each edge, in both directions, from the mean clock arrival at the block's registers. Flat timing of both levels checks the three legs (``fab_in`` to the first stage, between the stages, and the second stage to ``fab_out``) for setup at SS and hold at FF, and the hand-off's timing summary lists them. In the flat timing of release 1.0 (c4e6fcb) the leg from ``fab_in`` to the first stage had 68.0 ps of setup slack and 21.8 ps of hold slack, the least of the three legs. In release 1.2 (0c49a9c) the same leg had 102.4 ps of setup slack and 15.4 ps of hold slack, again the least.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - south
     - ``clk``, ``rst_n``, ``s_axi_aclken``, ``src_*``, ``axi_rst_n``, ``s_axi_*``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5
   * - north
     - ``view_valid``, ``view_ready``, ``view_data``, ``view_marker``, each view's 62 bits above its column
     - M5
   * - west
     - ``fab_in_valid``, ``fab_in_data``
     - M4 and M6
   * - east
     - ``fab_out_valid``, ``fab_out_data``
     - M4 and M6

The exact pin positions and layers are those of the block's LEF, and the port table below gives each group's span. The block routes signals on M1 to M7. M8 and M9 carry its power, and its M9 straps are its supply pins (``VDD`` and ``VSS``).

Inside the block one pin order serves all eight engines. The south row is placed R0 and the north row mirrored about the x axis (MX), which keeps the x order of the pins, so the two engines of a column present the same pin at the same x across the spine. All engine pins lie on the edge facing the spine, on M5, inputs in the west half and outputs in the east half. In the engine's own LEF (R0) that is the north edge.

Power
-----

The static IR drop limit is 2% of the supply per rail at TT (0.70 V), 1.4% in the top from its M9 pins to the engine pins and 0.6% in each engine. The figures assume these feed points, and a chip whose package feeds the block otherwise must repeat the analysis:

.. list-table::
   :header-rows: 1

   * - level
     - feed points
     - drop at TT
     - run
   * - ``dibr``
     - the package's bumps on the M9 straps, 50 um apart on each rail and 16 um wide, taken as a point every 2 um along the strap under each bump
     - 0.558% VDD, 0.625% VSSINT (release 1.4: 0.56% and 0.63%)
     - top sign-off of release 1.5 (54a07e5)
   * - ``view_engine``
     - the crossings of the top's M7 straps, every 5.4 um, with the engine's M6 supply pins over u_view3 and u_view7 (the other columns meet the straps at other offsets and read within 0.01 points, at most 0.301% on ``VSS``)
     - 0.260% ``VDD``, 0.227% ``VSS`` (release 1.4: 0.234% and 0.235%)
     - engine sign-off of release 1.5 (54a07e5); the other columns' points in power and IR runs on the build of release 1.1 (runs/view_engine_ir.rst), not repeated since

Both figures are estimates. The SRAM macros have typical views only, and their power is the specification's fixed figure (1.2 mW for each ``fakeregfile_128x64`` and 0.8 mW for each ``fakeregfile_64x64``, 8 mW per engine) rather than the views' own. The SRAM arcs are derated by 10% for the same reason, so every timing figure that runs through a macro is an estimate too.

Scan
----

The block has 36 scan chains. Chain *c* of engine *N* runs from ``scan_in[4N+c]`` to ``scan_out[4N+c]``, and chains 32 to 35 belong to the top. ``scan_en`` opens every clock gate, and shifting runs at 100 MHz. ASAP7's scan flop has only an inverting output, so every flop of a chain inverts the data it passes on.

The chains are stitched by location after the first global placement, and their lengths, inversions and end flops come with the netlists in the hand-off (``scan/view_engine_chains.tsv`` and ``scan/dibr_chains.tsv``). From release 1.2 the chains also hold the spare flops (120 in each engine, 88 in the top), stitched by location with the rest, and the change of release 1.2 moved none of them. In that release each engine chain holds 2,293 or 2,294 flops and each of the top's chains 2,034 or 2,035, so the longest chain of the block is 2,294 flops long (release 1.1: 2,264). From release 1.3 the top's chains take the flops of one clock net (the clock port's or a clock gate's) one after the other, by location within each, and from release 1.4 the engine's chains do the same. In release 1.5 (5d7e483) each engine chain holds 2,315 or 2,316 flops (9,141 registers and 120 spare flops), the longest chain of the block.

Port budgets
------------

Delays are outside the block and count from the mean clock arrival at the block's registers. The minimum is 0 in every case, so each port keeps its hold check. ``rst_n`` and ``axi_rst_n`` are bounded as `Resets`_ says. In the ``shift`` mode every port takes 3.0 ns outside on ``clk`` at 10 ns.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF in both modes. The clock uncertainty is 25 ps for setup and 8 ps for hold.

The tables below are generated from the LEF views and from the constraints as the timer reads them, and ``make checks`` fails when a fresh build differs from them. Each row is a run of a bus's bits that share edge and budget, with its clock and its maximum and minimum delay in each mode. The engine's rows are its partition budgets inside the block, which the flat timing checks for all eight instances. The hand-off's ``ports.tsv`` lists every bit.

.. include:: ports.inc

Partition abstract
------------------

The engine's abstract is its LEF and its Liberty at SS, TT and FF, each written in a session of its own from the engine's constraints without their driving cells. Beside each Liberty file a ``.clock`` file states the mean clock arrival at the engine's registers for a range of transitions at its ``clk`` pin, one line of transition and arrival in ps each. The top's clock tree takes these to clock the engines' registers with its own, and a chip that places the engine itself must do the same.

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the final databases of both levels, their sign-off runs and the flat timing. It makes what it needs through the targets that build those, so a layout, a sign-off run or the flat timing whose inputs have changed is rebuilt first. Its first run, after the sign-off runs and the flat timing of the layouts then in the build folder, took about two minutes with four make jobs (``make -j4 handoff``). ``manifest.tsv`` lists every file with its size.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``dibr.gds``
     - the assembled layout, with the eight engines' own GDS merged under the top's DEF (``make final-dibr``)
   * - ``dibr.lef``
     - the top's abstract, with its signal pins, obstructions and M9 supply pins, written by ``write_abstract_lef`` from the top's final database
   * - ``dibr_slow.lib``, ``dibr_typical.lib``, ``dibr_fast.lib``
     - the top's timing model at SS, TT and FF, each written with one corner loaded, from the ``func`` constraints without their driving cells, with the engines timed by their own views and the top's wires by the sign-off parasitics
   * - ``view_engine/``
     - the partition abstract: the engine's LEF, its Liberty at SS, TT and FF and the ``.clock`` files (``make abstract-view_engine``)
   * - ``netlist/dibr.v``, ``netlist/view_engine.v``
     - the routed netlists of both levels, scan stitched, without supply connections
   * - ``netlist/dibr_supply.v``, ``netlist/view_engine_supply.v``
     - the same netlists with ``VDD`` and ``VSS`` connected to every cell, macro and engine
   * - ``spef/LEVEL_CORNER.spef``
     - the parasitics of each level at SS, TT and FF, copied from the sign-off runs' extraction. The kit has one extraction deck, so the three corners' files are the same.
   * - ``sdc/dibr_MODE_CORNER.sdc``
     - the top's constraints for ``func`` and ``shift`` at each corner, written by the timer from the routed top. They source no other file. Each budget's reference to the mean clock arrival is resolved to a number from the clock edge, the budget plus the clock latency that the timer gives that reference at the corner, so the numbers differ by corner.
   * - ``sdc/dibr_MODE_CORNER.check``
     - the read-back of each SDC on the routed top: every object matched, no unconstrained endpoint, and the worst setup and hold slack, from inputs, to outputs and overall, within 0.5 ps of the sign-off constraints'
   * - ``ports.tsv``
     - every signal port of both levels with its direction, edge, layer, position in R0, and for each mode its clock, delays and exceptions
   * - ``scan/``
     - the stitching tables of both levels' chains
   * - ``timing/``
     - the flat timing reports, summaries and shares of both modes (setup at SS, hold at FF), and ``summary.txt`` with each session's verdict, the fabric crossing's legs and each engine port group's worst slack and least margin to its budget, per instance in ``port_groups.tsv``

The top's Liberty model is written in the ``func`` mode, so the scan paths are not in it, and the timer leaves out the exception from ``axi_rst_n`` to ``s_axi_bvalid`` and ``s_axi_rvalid``, which makes the model tighter there than the block. Timing in the ``shift`` mode uses the netlist, the parasitics and the ``shift`` constraints. ``make handoff`` hands the flat timing over with whatever verdict it reached, and ``make signoff`` is where a failing flat timing stops the flow.
