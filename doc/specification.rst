Specification
=============

Pteropod-DIBR renders the eight views of an 8K autostereoscopic panel from one 2D-plus-depth stream. It is built in ASAP7 at 1.188 GHz as a top level of shared logic (``dibr``) around eight identical hardened view engines (``view_engine``). The top takes two pixels a cycle from the video pipeline, smooths their depth, broadcasts every pair to all eight engines and gathers the rendered views for the view interleaver. Each engine warps the pairs into a sliding window held in four color and four depth SRAM macros and fills the disocclusions. The memory fabric's read return also crosses the block, through two register stages that belong to no other function.

What is seen at the ports and registers is specified in :doc:`interface`, and the rendering function in :doc:`function`. Sizes on this page that no target or limit sets are first estimates, derived below, and will be replaced by the figures of the first synthesis and placement.

The RTL is frozen at commit d4b5e12. Both levels have since been laid out to GDS and run through the whole sign-off, the two levels have been timed flat in both modes, and the coverage check runs with every change. A later change to the RTL needs a reason from a report, a review or a failing test, named with the change. Release 1.2 changes the fill's tie rule (:doc:`function`, Fill) in the engine alone, at commit 9bebbb8, for that specification change. It is made on the routed base of release 1.1 with spare cells as a patch (Spare cells, below). Release 1.3 changes no RTL: it lays the top out anew around that changed engine, on the same floorplan, with fewer cells added by the layout. Release 1.4 gates the bitmap's clock by group and holds the fill's pairs in a ring of slots, for the engine's power (Clock gating, below), and lays out both levels anew from ``rtl/``: the engine keeps its outline, pins and pin order, and the top its floorplan.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
     - locked limits
   * - top
     - ``dibr``
     - one
     - ``signoff/dibr.toml``
     - ``signoff/dibr.limits.toml``
   * - partition
     - ``view_engine``
     - ``u_view0`` to ``u_view7``
     - ``signoff/view_engine.toml``
     - ``signoff/view_engine.limits.toml``

Instance ``u_viewN`` renders view *N*. Views 0 to 3 lie left of center and keep the first write to a position after reset, views 4 to 7 keep the last. The eight instances are one hardened block with no parameter override, so everything that differs between views comes in on the ``cfg_*`` pins. SRAMs, clock gates and synchronizers stand behind wrappers (``sram_color``, ``sram_depth``, ``clock_gate``, ``sync_cell``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - drives
   * - ``clk``
     - port ``clk``
     - 841.75 ps (1.188 GHz)
     - everything except the AXI4-Lite slave and register file
   * - ``clk_axi``
     - output of a clock gate on ``clk`` in the top
     - 1,683.5 ps (594 MHz)
     - AXI4-Lite slave and register file

The enable of the ``clk_axi`` gate is a register on ``clk`` that samples ``s_axi_aclken``. If ``s_axi_aclken`` is high at rising edge *n* of ``clk``, ``clk_axi`` rises at edge *n* + 1 and falls half a ``clk`` period later. The chip's divider drives ``s_axi_aclken`` high in every other cycle, and the AXI4-Lite master's clock rises at the same edges. No reset reaches ``s_axi_aclken``, the enable register or the gate, so the phase is set by the chip alone and never moves. The generated clock is defined on the gate's output pin, never on a register output.

Every rising edge of ``clk_axi`` is a rising edge of ``clk``. Paths between the two clocks are therefore ordinary synchronous paths, timed at one ``clk`` period at worst. There are no asynchronous clocks.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``clk`` period
     - ``clk_axi``
   * - ``func``
     - 0
     - 841.75 ps
     - generated with ``-edges {1 2 5}``: high from a rising edge of ``clk`` to the next falling edge, every second period
   * - ``shift``
     - 1
     - 10 ns (100 MHz)
     - generated with ``-edges {1 2 3}``, equal to ``clk``, because ``scan_en`` holds every clock gate open

Setup and hold are checked at SS 0.63 V 100 C and at FF 0.77 V 0 C, with 25 ps of setup and 8 ps of hold uncertainty and an OCV derate of 5% on cells and nets. The SRAM macros have typical views only. Their arcs are derated by 10%, and every figure that rests on them is an estimate.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - synchronizer and distribution
     - minimum low time
   * - ``rst_n``
     - source stage, filter, broadcast, credits, the eight engines, aligners, status counters and error flags
     - three stages on ``clk`` at the spine's center, then two registered stages to each engine's ``rst_n`` pin
     - 8 cycles of ``clk``
   * - ``axi_rst_n``
     - AXI4-Lite slave, staged and committed register sets
     - three stages on ``clk_axi``
     - 8 cycles of ``clk_axi`` (16 of ``clk``)

Both resets are active low and asynchronous at the pins. The path from each pin to its synchronizer's first stage is bounded at one ``clk`` period. The scan flops of ASAP7 have no asynchronous reset, so every register with a reset takes it synchronously after the synchronizer. The minimum lengths cover the synchronizer, the distribution stages and one further cycle, so that each such register sees the reset for at least two cycles of its own clock.

Each reset alone leaves the other domain running, as :doc:`interface` (Clocks and resets) states. A core reset stops new AXI4-Lite requests but lets owed responses complete, and an AXI4-Lite reset leaves the core with the settings it took at the last frame start. ``s_axi_bvalid`` and ``s_axi_rvalid`` are gated by the ``axi_rst_n`` pin itself, so they fall in the cycle of the reset, under a timing exception with its reason written above it. The two fabric stages have no reset.

Top level
---------

All of the top runs on ``clk`` except the AXI4-Lite slave and the register file.

Source input and depth filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``src_valid`` and ``src_data`` are registered at the port. ``src_ready`` is a register, computed a cycle ahead from the credit counters, the core reset and the frame state. After a reset, and after the end of each frame, the source stage searches for a frame start. While the committed enable bit is set it accepts pairs and discards those without ``sof``, and the ``sof`` pair loads the committed settings into the core. Inside a frame the line and frame markers are made from the width count (:doc:`interface`, Source framing).

The depth filter is the causal three-tap binomial filter of :doc:`function` (Depth filter). It is causal so that the broadcast latency is the same whatever the source does. It keeps the last two depths of the line and delays depth by about one pixel against color.

Broadcast
~~~~~~~~~

The filtered pair is registered at the spine's center and then crosses the spine to the input register of each engine. From acceptance at ``src_data`` to the write into every engine's FIFO the latency is fixed, the same for every pair and every engine. It is at most six cycles, and four is the target. The top updates ``cfg_*`` together with the broadcast of a frame's ``sof`` pair.

Credits and throttle
~~~~~~~~~~~~~~~~~~~~

The top keeps one credit counter per engine. It starts at the FIFO depth, falls on every accepted pair and rises on the engine's ``in_pop``, which leaves the engine from the register of its pop. ``src_ready`` is high only while every engine has a credit, counting the pairs still on their way.

The credit loop runs from a pair's acceptance through the broadcast, the FIFO, ``in_pop`` and the counter to the next acceptance, and takes six cycles or fewer. A FIFO of depth *D* therefore has *D* - 6 spare credits (2 at depth 8, 10 at 16, 26 at 32). The loop reaches six cycles only with the broadcast at its four-cycle target, and every further broadcast cycle costs one spare credit.

The spare credits absorb an engine's own stalls until they are used, and they return only while the source is throttled. Stalls of different engines at different places in the line therefore add up. A counter of the cycles in which ``src_valid`` is high and ``src_ready`` low is read as ``THROTTLE``.

Aligner
~~~~~~~

Each view's output enters an aligner FIFO of eight entries (a pair and its markers, 66 bits) in the spine beside its column. ``view_valid`` is high when all eight hold a pair, and a transfer at the view port takes one pair from each. ``out_ready`` to each engine is a register in the top and falls when its FIFO has fewer free entries than the ready loop is long. That loop runs from the FIFO's count through the ``out_ready`` register and the engine's output register to the FIFO's write, and takes four cycles. Eight entries are twice the loop, so that a view that falls behind after a stall catches up without stopping the other seven. The eight engines' markers are compared pair by pair, and a mismatch sets ``ALIGN_MARKER``. The view port's output register sits in the spine, below the north row.

Registers
~~~~~~~~~

The AXI4-Lite slave (12-bit addresses, 32-bit data) and the register file run on ``clk_axi``. Enable, line width and each view's gain, offset and occlusion rule form one staged set. A single write to ``COMMIT`` copies it into the committed set, and the core takes the committed set at the next frame start, so a frame never sees part of an update. Clearing the enable bit stops the source at the end of the frame. The core-domain registers (``STATUS``, ``ERROR``, ``THROTTLE``, ``STALLS``) are read through a synchronous crossing. The register map is in :doc:`interface` (Registers).

Fabric crossing
~~~~~~~~~~~~~~~

``fab_in_valid`` and ``fab_in_data`` pass through exactly two register stages to ``fab_out_valid`` and ``fab_out_data``. Neither stage has a reset, so a beat is never lost to a reset of the block. The data registers are clock-gated by the valid bit of their stage. Both ends of the bus count on this latency, so no step of the flow may add, remove or retime a stage. Nothing else in the design reads or drives these nets.

View engine
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - function
   * - input
     - ``in_valid`` and ``in_data`` registered at the pin and written into the input FIFO (``FIFO_DEPTH`` entries of 84 bits, flops behind a wrapper). ``in_pop`` comes from the register of each pop.
   * - settings
     - gain, offset, rule and width taken from ``cfg_*`` when the ``sof`` pair leaves the FIFO. Each line's width stays with that line until it has been output.
   * - disparity
     - *d* = clamp(((*g* × *D* + 128) >>> 8) + *o*, -448, 448) for both pixels in parallel, two stages
   * - warp
     - target *t* = *x* + *d*. A target outside the line is dropped. A gap of more than 32 positions between neighboring pixels is recorded in the 32-entry gap table. A gap that finds the table held by earlier lines is parked and recorded in the first entry freed, and until then the reader reads no pair from the gap's start on. A gap that finds one parked waits; meanwhile a scan of the bitmap down from the waiting line's start, one pair a cycle in cycles that the reader leaves free, frees their entries whose spans hold no 33 positions in a row that are not written, which no hole can take a color from.
   * - test-and-update
     - a one-cycle loop on the 1,024-bit register bitmap. A keep-first view writes only where the bit is clear, a keep-last view always writes. Pixel 0 goes before pixel 1, and the bit is set either way.
   * - write
     - color and depth words written with lane masks. A pair whose two pixels are both written, with targets in one bank and in two color words, is written in two cycles and holds the FIFO for one.
   * - read
     - two positions a cycle, in order, as soon as no pixel still to come can reach them. Each bitmap bit is cleared as its position is read. While the gap table's scan runs, the reader leaves the bitmap's read port to it in each cycle that follows one in which the reader wanted no pair.
   * - fill
     - a hole takes the farther of its nearest written neighbors. The left one is the last written position output. The right one is searched in the 32 positions of the 16 pairs after the head, held in a ring of 17 pair slots after the read, or else taken from the gap table.
   * - output
     - ``out_valid``, ``out_data`` and ``out_marker`` from registers. ``out_valid`` rises in cycle *n* + 1 only if ``out_ready`` was high in cycle *n*.

The exact rules of each stage are in :doc:`function`. Positions are counted continuously across lines, so a line's tail is read while the next line is written and there is no drain between lines.

Memories
~~~~~~~~

Each engine holds four ``fakeregfile_128x64`` macros for color behind ``sram_color`` and four ``fakeregfile_64x64`` macros for depth behind ``sram_depth``. Both clock pins of every macro are on ``clk``. A color word holds two 30-bit lanes and a depth word four 10-bit lanes, written through the macros' bit masks, so a lane is written without reading its word. Bank, word and lane come from the continuous position modulo 1,024 as given in :doc:`function` (Engine structure). With that mapping two neighboring targets never conflict, and stalls come only from depth edges. A depth word's later lanes become final four cycles after its earlier ones, so the read pipeline holds the earlier pair until then. No word is written in the cycle in which it is read.

Clock gating
~~~~~~~~~~~~

Every clock gate is a ``clock_gate`` wrapper around the kit's ``ICGx1`` cell, with ``scan_en`` on its test enable, so every register is clocked in the ``shift`` mode. Where the registers behind a gate have a synchronous reset, its enable includes the reset (``!rst_n``). The gates of the engine are:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - registers behind each
     - enable
   * - input FIFO
     - 8
     - one entry (84)
     - the entry's write
   * - disparity, warp
     - 1 each
     - the pipeline stage
     - the stage's advance
   * - write
     - 1 and 1
     - the test stage, and the write stage
     - the test stage's advance, and the write stage's
   * - bitmap
     - 64
     - a group of 16 bits
     - a set or clear in the group
   * - gap table
     - 32, 1, 1 and 1
     - one entry, the record stage, the search levels, and the scan of earlier lines' entries
     - the entry's write, the stage's advance, the fill's step, and a gap waiting or a scan under way
   * - line queue
     - 16
     - one line's settings
     - the line's start and its end
   * - fill
     - 17, 17 and 1
     - one pair slot (89), one slot's search result (12), and the pointers and the slots of the searches in flight
     - a pair landing in the slot or leaving it in a flush, the slot's search result, and the step
   * - output
     - 6
     - one output entry
     - the entry's write

From release 1.4 the bitmap and the fill are gated so that a register is clocked only in the cycle that changes it. The workload sets at most two bitmap bits and clears at most one pair a cycle, so most groups are shut at any time. Each group's enable decodes the same strobes and indices as the bitmap's update (``set0`` and ``set1`` with their indices, and the registered clear with its registered index), never the test's outcome, so the one-cycle test-and-update loop keeps its depth and no set or clear is lost. The enable is timed against the gate's own clock arrival, which is earlier than its registers'.

The fill's 17 pair slots stay still. The pairs held lie in arrival order in the slots from the head pointer up, with no empty slot between them, and an arriving pair is written into the slot after the last one. An arrival into a full ring also sends the head pair on. Without one the head pair leaves only while a line end is held (a flush), because its look-ahead then ends inside the ring. A read that lands in a free slot needs no output credit, so under back-pressure the reader fills the ring, and a drain never passes an empty slot. The head pair is a 17-to-1 select, and the look-ahead search for the nearest written position runs in circular order from the head, first over the slots from the head's up and then over the slots below it, stopping at the first line end. Each pair's gap search result is written into its own slot at the fifth step after its arrival, and its gap entries are read as it leaves, which is at least 15 steps after its arrival because a line has at least 32 pairs.

Window budget
~~~~~~~~~~~~~

A disparity of at most 448 lets the pair at *x* write from *x* - 448 to *x* + 449, that is 449 positions ahead of the writer and 448 behind it. A position is final once the writer has passed 448 positions beyond it. The window holds 1,024 positions, so the writer may never be 1,024 - 449 = 575 or more positions ahead of the oldest word not yet read. It stalls at that point, which happens only under back-pressure at the view port.

In steady flow the oldest unread word trails the writer by the 448 positions of finality and the 8 positions for which a depth word holds its earlier pair. That leaves 575 - 448 - 8 = 119 positions, or about 110 after rounding to whole pairs and words. At two positions a cycle the write and read pipelines together may therefore take about 55 cycles, which the stages above need only a fraction of. The fill's slots sit after the read and take no window space.

Throughput
~~~~~~~~~~

Without conflicts an engine takes and delivers one pair a cycle, so a line of 7,680 pixels takes 3,840 cycles. A line takes 3,840 cycles plus the cycles in which the source is throttled. The bound is 4,500 cycles, the 8K60 line time, which leaves 660 throttled cycles a line. At depth 8 the throttled cycles approach the union of the eight views' stall cycles, and deeper FIFOs move them toward the count of the worst view. The sustained workload that measures the bound is defined in :doc:`verification` (Sustained workload).

FIFO depth
~~~~~~~~~~

The input FIFO moves the engine's size more than any other choice, at 84 registers per entry (672 at depth 8, 1,344 at 16, 2,688 at 32). It is planned at 16 entries and may be 8 to 32. After trial synthesis the sustained workload is run at depths 8, 16 and 32 (``scripts/fifo_depths.sh``), and the depth is chosen among those that meet 4,500 cycles, taking the one whose cell count comes nearest the estimate of 23,000. The workload took 3,881, 3,874 and 3,868 cycles a line at depths 8, 16 and 32 (``runs/fifo_depths.csv``), so every depth meets the bound, and the depth is 8, the nearest to the estimate. At depth 8 the engine synthesizes to about 30,000 cells, 30% over the estimate, mostly in the 32-entry gap table and the 1,024-bit bitmap.

Floorplan
---------

::

                 north edge: view_valid, view_ready, view_data, view_marker
    +----------+  +----------+  +----------+  +----------+
    | u_view0  |  | u_view1  |  | u_view2  |  | u_view3  |   MX, pins face south
    +----------+  +----------+  +----------+  +----------+
  fab_in   spine: source, filter, broadcast, credits, registers,   fab_out
    (west)        aligners, fabric stages at 1/4 and 3/4            (east)
    +----------+  +----------+  +----------+  +----------+
    | u_view4  |  | u_view5  |  | u_view6  |  | u_view7  |   R0, pins face north
    +----------+  +----------+  +----------+  +----------+
         south edge: clk, rst_n, s_axi_aclken, src_*, axi_rst_n, s_axi_*, scan_*

The engines stand in two rows of four. The south row is placed R0 with its pin edge to the north. The north row is mirrored about the x axis (MX), which turns its pin edge to the south and keeps the x order of its pins. The engines of a column therefore face each other across the spine with the same pin at the same x, and one pin order serves all eight. Column *k* holds views *k* (north) and *k* + 4 (south).

The spine between the rows holds all of the top's logic. The source stage, the filter, the broadcast and credit registers and the register file sit at its center below the source pins, and the configuration fans out from there to both sides. The aligner slices and the view output registers sit beside each column. The two fabric stages sit at about 1/4 and 3/4 of the die's width, half the die apart, so the wires from the west port to the first stage, between the stages and from the second stage to the east port get comparable time per micron (about 397 ps for 118 um at each end, about 817 ps for 235 um between the stages).

The channels between neighboring engines of a row are plain channels of at most 12 um (8 um planned) under hard placement blockage. They carry only the top's wires and the power grid.

The north-south wires of the top cross the engines on M7, which runs vertically. The source, AXI4-Lite, scan, clock and reset wires come up from the south edge across the south row, and the view outputs go up to the north edge across the north row. Over each engine M7 offers about 1,640 tracks (105 um at a 64 nm pitch), of which these wires take at most a few hundred. The fabric bus runs east-west, across M7, so it stays in the spine on M6 and below.

Inside an engine the eight macros sit unrotated in one row along the edge away from the pins, each bank's color and depth macros side by side. Their pins are on the west edge on M4, and each faces a channel of logic sized from its 210 signal pins. The macros block M1 to M4 only, so M5 and M6 cross them. The input FIFO, the disparity stages and the bitmap are placed toward the input pins, and the read, the fill's slots and the output toward the output pins.

Engine pins
~~~~~~~~~~~

All engine pins lie on the pin edge on M5, inputs in the west half and outputs in the east half. The engine has 130 inputs (``clk``, ``rst_n``, ``in_valid``, ``in_data``, ``cfg_*``, ``out_ready``, ``scan_en``, ``scan_in``) and 74 outputs (``in_pop``, ``out_valid``, ``out_data``, ``out_marker``, ``stat_stall``, ``stat_error``, ``scan_out``), against about 1,090 M5 tracks in each half of a 105 um edge. Each group of pins faces the top logic that drives or receives it.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a later change to the logic can be made in metal alone. They are placed in clusters on a regular grid over each level's standard-cell area, spread by area and placed for no particular change: 6 columns by 5 rows over the engine's logic region above the macro row, and 11 columns by 2 rows along the top's spine. Each cluster holds the following 22 cells, all of the first threshold (LVT), with two ``TIELOx1`` of its own:

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - reason
   * - ``INVx1``, ``BUFx2``
     - 2, 1
     - polarity and buffering of a patch
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 2, 2, 1, 1
     - general logic
   * - ``XOR2x1``, ``XNOR2x1``
     - 2, 2
     - equality compares
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``
     - 1 each
     - muxes, including the hold mux that a spare flop needs
   * - ``SDFHx1``
     - 4
     - registers

The engine carries 30 clusters (660 cells and 60 tie cells, 107.6 um\ :sup:`2`), about 2% of its placed cells and 0.77 points of its core. The top carries 22 clusters (484 cells and 44 tie cells, 78.9 um\ :sup:`2`), about 2% of its placed cells and 0.7 points of the spine's rows. The engine keeps its outline.

Every spare gate input is tied to one of its cluster's tie cells and every output is left open. The gates and tie cells are ``dont_touch``, so that repair neither sizes nor removes them. The spare flops are clocked by the ungated ``clk``, like any register on the tree, and are not ``dont_touch``, because the tree builder would otherwise leave them off the tree. Their D inputs are tied low, and they are stitched into the scan chains by location with every other flop, so that a used spare keeps full scan and a change moves only its D and QN. A spare flop that takes a register held by a clock gate needs a hold mux in front of its D. The chain tables handed over include the spare flops.

The clusters are created after global placement, at legal sites that no fixed cell takes, and are fixed there. Stitching, the clock tree, repair and routing follow, so the flow places, stitches, times and signs off the spares with the rest. The floorplan's utilization is taken on the scan netlist before they exist, so they first count at placement.

Sizes
~~~~~

All figures in this table are first estimates. The first synthesis and layout replaced them: the engine synthesizes to about 30,000 cells at FIFO depth 8 and places 34,800 with scan, clock tree and repair, and at 54% utilization its core is 120.0 x 116.6 um (die 122.2 x 118.8 um). The core is kept 1.03 times as wide as tall, so that four engines, three 8 um channels and 13 um margins across against two engines, a 22 um spine and 5 um margins up give a die of 539 x 270 um, twice as wide as tall. The figures come from the layout runs recorded in ``runs/``.

The 54% utilization is set at the floorplan, on the scan netlist: the synthesized cells, the growth that the swap to scan flops brings, and the macros, over the core. At the RTL freeze that fixed the core at 120.042 x 116.640 um, and the core has been kept since as the engine's outline, whatever a later netlist's area. The targets check judges the floorplan's figure within 2 points, which allows a change of about 5% of the engine's logic before the outline must be derived again. Placement adds the taps, and the clock tree and repair add buffers, so the same core holds more later. The engine of release 1.5 (5d7e483) fills 55.7% at the floorplan, 57.9% after placement and 59.6% after routing (cells with taps, and macros), in the clean ``make signoff`` of 54a07e5. The check reports the last two and does not judge them.

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - derivation
   * - mean cell area
     - 0.157 um\ :sup:`2`
     - about one scan flop (``SDFHx1``, 0.365 um\ :sup:`2`) in four cells, the rest about 0.088 um\ :sup:`2`
   * - engine cells
     - 3,610 um\ :sup:`2`
     - 23,000 × 0.157
   * - engine macros
     - 2,060 um\ :sup:`2`
     - 4 × (8.36 × 33.6) + 4 × (8.36 × 28.0)
   * - engine core
     - 105 × 100 um
     - (3,610 + 2,060) / 0.54 = 10,500 um\ :sup:`2`, width set by the macro row
   * - macro row
     - 103 × 33.6 um
     - 8 × (8.36 um macro + 4.5 um pin channel)
   * - spine height
     - 20 um
     - horizontal track demand, below
   * - channels
     - 8 um
     - plain, at most 12 um
   * - core of the die
     - 444 × 220 um
     - 4 × 105 + 3 × 8 wide, 2 × 100 + 20 high
   * - die
     - 470 × 230 um
     - 13 um margins at the west and east and 5 um at the north and south for the core ring and pin access, about twice as wide as tall
   * - top cells
     - 2,510 um\ :sup:`2`
     - 16,000 × 0.157, about 28% of the spine (444 × 20 um)
   * - fabric stages
     - x = 118 and 352 um
     - 1/4 and 3/4 of 470 um

The first synthesis gives the real cell areas. The engine, spine and die are then derived again from them, and the outline goes into the limits.

Spine height
~~~~~~~~~~~~

The spine's height is set by its horizontal tracks, not by its area, since the top's cells fill less than a third of it. The worst cut is just west or east of the center, where the fabric bus, the broadcast and the configuration and control of two columns (four views) pass together.

.. list-table::
   :header-rows: 1

   * - wires at the worst cut
     - count
   * - fabric bus (``fab_*_data`` and ``fab_*_valid``)
     - 289
   * - broadcast (``in_data`` and ``in_valid``)
     - 85
   * - configuration of four views and the line width (4 × 24 + 13)
     - 109
   * - aligner and credit control (``in_pop``, ``stat_stall``, ``stat_error``, aligner status and pop)
     - about 20
   * - clock, resets, ``scan_en`` and the top's scan chains
     - about 10
   * - total
     - about 513

The horizontal layers are M2, M4 and M6. M4 (48 nm pitch) gives 20.8 tracks per um of height and M6 (64 nm pitch) 15.6. M2 (seven tracks in each 270 nm row) is left to the connections of the spine's own cells. Long wires may take at most 70% of the M4 and M6 tracks, the rest serving the cells' pins and the vias of the power grid. The height is then about 513 / (0.7 × 36.5) = 20 um. At 20 um the cut takes 513 of 728 tracks. The fabric bus is split between M4 and M6, because M6 alone (312 tracks) would be nearly full with it. Every further 25 wires at the cut need about 1 um more height.

Clock structure
---------------

``clk`` enters at the south edge below the spine's center, crosses the south row on M7 and is buffered in the spine. One tree drives the spine's registers, the ``clk_axi`` gate and the ``clk`` pin of each engine. The engines are identical, so their insertion delays match. With the tree builder's balance against the engine's timing view alone, the engines' registers came out about 35 ps ahead of the top's at SS (flat timing). After the tree, buffers ahead of each engine's clock pin bring the mean clock arrival at the engine's registers, as the engine's layout states it for the transition at that pin, to the mean arrival at the top's registers. Inside an engine the SRAM clock pins are hung on the register tree, not on a tree of their own. Port budgets count from the mean clock arrival at the registers, so the port registers of each level are kept close to that mean.

Power
-----

The top's grid uses M8 and M9, and its M9 straps are the supply pins. M7 straps run over the engines and reach each engine's power pins, which are its M6 straps. The engines route M1 to M6 and the top M1 to M7.

The static IR drop at TT (0.70 V) is at most 2% per rail in total, 1.4% (9.8 mV) in the top from its M9 pins to the engine pins, and 0.6% (4.2 mV) in each engine. The engine's analysis is fed at the points where the top's M7 straps cross its M6 pins, so its share includes the drop along those pins. Each ``fakeregfile_128x64`` is taken at 1.2 mW and each ``fakeregfile_64x64`` at 0.8 mW, 8 mW per engine for the macros alone.

Scan
----

Full scan uses mux-D scan flops. Each engine has four chains and the top has four of its own. Chain *c* of engine *N* is wired to top ports ``scan_in[4N+c]`` and ``scan_out[4N+c]``, and the top's own chains use 32 to 35. ``scan_en`` drives the test enable of every clock gate, so every gated clock runs in the ``shift`` mode. It is buffered as a tree. No chain ends on a synchronizer's first stage, and the SRAMs are not scanned. The chains are stitched by location after the first global placement; from release 1.3 the top's chains take the flops of one clock net (the clock port's, or one clock gate's) one after the other, since each gate's flops have a subtree of their own whose clock arrives at another time. A shift simulation passes a pattern through every chain.

Cells and threshold voltage
---------------------------

The estimates are about 23,000 cells per engine and 16,000 in the top, 39,000 unique and 200,000 placed. The locked limits hold twice these (46,000 and 32,000) as a ceiling. The planned sizes are tracked by a cell count recorded in ``runs/`` at each synthesis. SLVT cells are at most 32% of the cells of each level.

Partition port budgets
----------------------

Every engine port is registered inside the engine, so each budget covers one short path on each side of the boundary, and the two shares and the 25 ps of setup uncertainty fill the 841.75 ps period. The split follows where the top serves each port. The broadcast, the credit return, the configuration and the status are served from the spine's center, so their wires run along the spine to the farthest column, up to about 270 um (half the die's width), and into the engine's pin edge. The view outputs and ``out_ready`` are served by the aligner slice beside each column, and the reset and the scan chains come straight up from the south edge. With 520 ps outside for every port, flat timing at SS of the first closed layout measured up to 572.0 ps outside on the center's ports (``in_pop`` of ``u_view6``), and that of a trial top around the same engine at most 211 ps inside on any port and 186 ps on the center's ports. The center's ports therefore take 600 ps outside and leave the engine 216.75 ps, which is 30 ps above what they used inside. The other ports keep 520 ps outside and 296.75 ps inside. The credit return passes the top's credit count after its wire, and a layout closed on 600 ps still measured up to 617.7 ps outside on ``in_pop`` (``u_view3``), where the engine used at most 150 ps inside, so ``in_pop`` takes 640 ps outside and leaves the engine 176.75 ps.

.. list-table::
   :header-rows: 1

   * - engine ports
     - dir
     - ``func``, outside
     - ``func``, inside
     - ``shift``, outside
   * - ``in_valid``, ``in_data``, ``cfg_gain``, ``cfg_offset``, ``cfg_keep_first``, ``cfg_line_width``
     - in
     - 0 to 600 ps
     - 216.75 ps
     - 0 to 4.0 ns
   * - ``stat_stall``, ``stat_error``
     - out
     - 0 to 600 ps
     - 216.75 ps
     - 0 to 4.0 ns
   * - ``in_pop``
     - out
     - 0 to 640 ps
     - 176.75 ps
     - 0 to 4.0 ns
   * - ``rst_n``, ``out_ready``, ``scan_in``
     - in
     - 0 to 520 ps
     - 296.75 ps
     - 0 to 4.0 ns
   * - ``out_valid``, ``out_data``, ``out_marker``, ``scan_out``
     - out
     - 0 to 520 ps
     - 296.75 ps
     - 0 to 4.0 ns
   * - ``scan_en``
     - in
     - constant 0
     -
     - constant 1

The ``shift`` budget leaves the top 1 ns beyond its own 3.0 ns port budget for the wires between its scan ports and the engines. Flat timing of the assembled top, with the extracted parasitics of both levels, checks all eight instances against these budgets and checks the fabric crossing for setup and hold.
