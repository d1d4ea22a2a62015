Interface
=========

Pteropod-DIBR takes one 2D-plus-depth stream and returns eight rendered views of it, pair by pair, in scanline order. This page gives what is seen at the ports and registers of the top level (``dibr``) and of the view engine partition (``view_engine``). Every rule that a testbench needs is stated here once. The rendering function itself is defined in :doc:`function`.

Clocks and resets
-----------------

All logic runs on ``clk`` (841.75 ps, 1.188 GHz) except the AXI4-Lite slave and its register file, which run on ``clk_axi``. ``clk_axi`` is ``clk`` gated by a clock gate whose enable is a register that samples ``s_axi_aclken``. If ``s_axi_aclken`` is high at rising edge *n* of ``clk``, ``clk_axi`` rises at edge *n* + 1 and falls half a ``clk`` period later. The chip's divider drives ``s_axi_aclken`` high in every other ``clk`` cycle, and the AXI4-Lite master's clock must rise at the same ``clk`` edges as ``clk_axi``. No reset touches this path, so the phase is set by ``s_axi_aclken`` alone. In the ``shift`` mode ``scan_en`` forces the gate open and ``clk_axi`` follows ``clk``.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - synchronizer
   * - ``rst_n``
     - source, filter, broadcast, credits, the eight engines, aligners, status counters, error flags
     - 8 cycles of ``clk``
     - three stages on ``clk``, then two registered stages to each engine
   * - ``axi_rst_n``
     - AXI4-Lite slave, staged and committed register sets
     - 8 cycles of ``clk_axi`` (16 cycles of ``clk`` with ``s_axi_aclken`` toggling)
     - three stages on ``clk_axi``

Both resets are asynchronous at the pins and act synchronously inside. The minimum lengths cover the synchronizer, the distribution stages and one further cycle, so that every register with a reset sees it asserted for at least two of its own clock cycles. Either reset may be asserted at any time, alone or with the other.

A core reset (``rst_n``) alone:

- clears the source stage to the frame search state (see `Source framing`_), every credit counter to the FIFO depth, all eight engines, the aligners, the output stage, the throttle and stall counters and the error flags;
- takes ``src_ready`` and ``view_valid`` low no later than 4 cycles after ``rst_n`` falls and keeps them low until the core is out of reset. A pair accepted in the cycles between the fall of ``rst_n`` and that point is discarded;
- leaves the AXI4-Lite domain running. While the core is in reset the slave accepts no new request (``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low), and a response already owed completes normally. No request is accepted after the sixth rising edge of ``clk`` that follows the fall of ``rst_n``, nor before the seventh that follows its rise. The committed settings survive, and a waiting commit stays waiting.

``src_ready`` is high no earlier than after the tenth rising edge of ``clk`` that follows the rise of ``rst_n``.

An AXI4-Lite reset (``axi_rst_n``) alone:

- takes ``s_axi_bvalid`` and ``s_axi_rvalid`` low in the same cycle as ``axi_rst_n`` falls (both are gated by the pin itself) and drops any transaction in progress;
- returns the staged and committed register sets to their reset values and clears a waiting commit. A frame start up to the eighth rising edge of ``clk`` after ``axi_rst_n`` falls may still take the set from before the reset;
- leaves the core running. A frame in progress finishes with the settings it took at its start. The next frame start loads the committed set, which is then the reset set with enable clear, so the source stops at the end of the current frame.

The slave accepts its first request no earlier than 4 ``clk_axi`` cycles after ``axi_rst_n`` rises. A request presented earlier waits for its ready.

The two memory-fabric register stages have no reset (see `Fabric crossing`_).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``s_axi_aclken``
     - in
     - 1
     - south
     - ``clk``
     - phase of ``clk_axi``
   * - ``src_valid``, ``src_ready``, ``src_data``
     - in, out, in
     - 1, 1, 84
     - south
     - ``clk``
     - decoded pixel pairs
   * - ``view_valid``, ``view_ready``, ``view_data``, ``view_marker``
     - out, in, out, out
     - 1, 1, 496, 4
     - north
     - ``clk``
     - rendered pairs of all eight views
   * - ``axi_rst_n``
     - in
     - 1
     - south
     - async
     - AXI4-Lite reset, active low
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``, ``s_axi_awprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - south
     - ``clk_axi``
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - south
     - ``clk_axi``
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - south
     - ``clk_axi``
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``, ``s_axi_arprot``
     - in, out, in, in
     - 1, 1, 12, 3
     - south
     - ``clk_axi``
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - south
     - ``clk_axi``
     - read data
   * - ``fab_in_valid``, ``fab_in_data``
     - in
     - 1, 288
     - west
     - ``clk``
     - memory fabric read return, entering
   * - ``fab_out_valid``, ``fab_out_data``
     - out
     - 1, 288
     - east
     - ``clk``
     - memory fabric read return, leaving
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 36, 36
     - south
     - ``clk``
     - scan shift

Every output is driven from a register, except ``s_axi_bvalid`` and ``s_axi_rvalid``, which are gated by ``axi_rst_n``. ``s_axi_awprot`` and ``s_axi_arprot`` are not used.

Source port
-----------

``src_data`` carries one pair of pixels, pixel 0 first on the line:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 83
     - ``eof``, last pair of the frame
   * - 82
     - ``sof``, first pair of the frame
   * - 81
     - ``eol``, last pair of a line
   * - 80
     - ``sol``, first pair of a line
   * - 79:70
     - depth of pixel 1
   * - 69:40
     - color of pixel 1, {R, G, B}, 10 bits each
   * - 39:30
     - depth of pixel 0
   * - 29:0
     - color of pixel 0

A pair is transferred at each rising edge of ``clk`` at which ``src_valid`` and ``src_ready`` are both high. ``src_ready`` is a register and does not depend on ``src_valid``. The source may raise ``src_valid`` at any time and must hold ``src_data`` until the transfer. A larger depth code is nearer to the viewer.

``src_ready`` is high when the core is out of reset, every engine has at least one free FIFO entry counting pairs already on their way, and either a frame is in progress or the committed enable bit is set. The source is throttled in every cycle in which ``src_valid`` is high and ``src_ready`` is low, and the throttle counter counts those cycles.

Source framing
~~~~~~~~~~~~~~

After a core reset, and after the end of each frame, the source stage searches for a frame start. In that state it accepts pairs while the committed enable bit is set and discards every pair that does not carry ``sof``. The first accepted pair that carries ``sof`` starts a frame: the core loads the committed set (enable, line width, and each view's gain, offset and occlusion rule) as it stood before that clock edge, and the pair is broadcast as the first pair of the frame. While the committed enable bit is clear the source stage accepts nothing.

Inside a frame every accepted pair is broadcast. Line boundaries are counted by the frame's line width: a line is exactly width / 2 pairs. The markers sent to the engines are made by the count, so the engines and the view port always see well formed lines:

- ``sol`` on the first pair of each line and ``eol`` on its last;
- ``sof`` on the frame's first pair only;
- ``eof`` on the last pair of the line in which the source sent ``eof`` on any pair. The frame ends with that line, and the source stage goes back to the frame search.

The source's own ``sol`` and ``eol`` must agree with the count, ``sof`` must appear only on the frame's first pair, and ``eof`` only on a line's last pair. Any disagreement sets the sticky error flag ``SRC_MARKER``. Pairs discarded in the frame search are not checked and never set ``SRC_MARKER``. The count still decides where lines end, so a short or long line from the source is cut or continued at the configured width. A frame is at least one line. Clearing the enable bit, or an AXI4-Lite reset, stops the source after the frame in progress.

View port
---------

``view_data`` holds one pair of each view. View *N* occupies bits ``62N+61`` to ``62N``:

.. list-table::
   :header-rows: 1

   * - bits within the view
     - field
   * - 61
     - mask of pixel 1, set where the pixel was filled
   * - 60
     - mask of pixel 0
   * - 59:30
     - color of pixel 1
   * - 29:0
     - color of pixel 0

``view_marker`` is {``eof``, ``sof``, ``eol``, ``sol``} for the pair, with the same meaning as at the source port. A pair is transferred at each rising edge at which ``view_valid`` and ``view_ready`` are both high. ``view_valid`` and the data stay stable until the transfer. Each line of each frame comes out as width / 2 pairs in position order, the frames in the order in which they were sent. The markers of the eight engines must agree pair by pair. A disagreement sets ``ALIGN_MARKER`` and ``view_marker`` then follows view 0.

With ``view_ready`` high, ``src_valid`` high and no engine stalling, the view port delivers one pair per cycle once the pipeline is full. In a line of 7,680 pixels its first pair of a frame is transferred at the 263rd rising edge of ``clk`` after the one at which the source's first pair is accepted, because a position is output only once no later pixel can reach it.

The end of a frame drains without a gap. Let ``view_ready`` rise while ``view_valid`` is high, at least 64 cycles after the frame's last pair was accepted at the source port, and then stay high. From that cycle on a pair is transferred in every cycle up to and including the frame's last pair, so that pair leaves *P* - 1 cycles after the rise, where *P* is the number of pairs still owed at the rise (the frame's and any earlier frame's). The view interleaver may rely on this latency. Before the 64 cycles have passed, the engines may still be writing the frame's last pairs, and gaps may occur.

Registers
---------

The slave takes one transaction at a time. A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, and ``s_axi_awready`` and ``s_axi_wready`` rise together for one cycle. A read is accepted on ``s_axi_arvalid``. When a write and a read are both waiting in the same cycle the write goes first, and the read then returns the written value. A response waits for its ready, and no new request is accepted until it is taken. Byte strobes are honored. Addresses are byte addresses; the two low bits are ignored.

Reads return zero in unused bits. A read of an unmapped address returns zero with ``SLVERR``. A write to an unmapped address or a read-only register changes nothing and returns ``SLVERR``. Every other response is ``OKAY``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44494252
     - identification
   * - 0x004
     - ``CTRL``
     - RW, staged
     - 0
     - bit 0 ``ENABLE``
   * - 0x008
     - ``WIDTH``
     - RW, staged
     - 7680
     - bits 12:0, line width in pixels
   * - 0x00C
     - ``COMMIT``
     - RW
     - 0
     - bit 0: write 1 to commit; reads 1 while a commit waits for a frame start
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``IN_FRAME``, bit 1 ``CORE_RESET`` (1 while the core is in reset). Only a read accepted at the sixth rising edge of ``clk`` after ``rst_n`` falls can return ``CORE_RESET`` as 1.
   * - 0x014
     - ``ERROR``
     - W1C
     - 0
     - bit 0 ``SRC_MARKER``, bit 1 ``ALIGN_MARKER``, bits 15:8 ``GAP_FULL`` of views 0 to 7
   * - 0x018
     - ``THROTTLE``
     - RO
     - 0
     - cycles in which the source was throttled, wrapping
   * - 0x100 + 0x10 *N*
     - ``GAIN[N]``
     - RW, staged
     - 0
     - bits 11:0, signed gain of view *N* with 8 fraction bits
   * - 0x104 + 0x10 *N*
     - ``OFFSET[N]``
     - RW, staged
     - 0
     - bits 10:0, signed offset of view *N* in pixels
   * - 0x108 + 0x10 *N*
     - ``RULE[N]``
     - RW, staged
     - 1 for *N* < 4, else 0
     - bit 0 ``KEEP_FIRST``
   * - 0x10C + 0x10 *N*
     - ``STALLS[N]``
     - RO
     - 0
     - cycles in which engine *N* held a pair that it did not pop, wrapping

``WIDTH`` accepts a multiple of 16 from 64 to 7,680. A write that would leave another value changes nothing and returns ``SLVERR``.

Staged registers are the set that software writes; reads return the staged value. Writing 1 to ``COMMIT`` bit 0 copies the whole staged set into the committed set at once, and ``COMMIT`` bit 0 then reads 1 until a frame start loads the committed set into the core. A frame start at the same edge as the commit loads the set as it stood before the commit, and the commit waits for the next frame start. Staged writes after a commit do not change the committed set.

``ERROR``, ``THROTTLE``, ``STALLS`` and ``STATUS`` belong to the core domain and are read through a synchronous crossing, so a read returns their value a few cycles before the response. Writing 1 to an ``ERROR`` bit clears it; an event in the cycle of the clear sets it again. A core reset clears these registers; an AXI4-Lite reset does not. ``THROTTLE`` counts again every throttled cycle after the third rising edge of ``clk`` that follows the rise of ``rst_n``, including those in which ``src_ready`` is still held low.

Fabric crossing
---------------

``fab_out_valid`` in cycle *n* + 2 equals ``fab_in_valid`` in cycle *n*, and when it is high ``fab_out_data`` equals ``fab_in_data`` of cycle *n*. When ``fab_out_valid`` is low, ``fab_out_data`` holds the data of the last valid beat. Nothing else in the design reads or drives these signals, and neither reset touches them, so a beat is never lost or delayed by a reset. ``fab_out_valid`` is known two cycles after ``clk`` starts with ``fab_in_valid`` known.

Scan
----

In the ``shift`` mode (``scan_en`` high, ``clk`` at 100 MHz) the design is 36 scan chains. Chain *c* of engine *N* runs from ``scan_in[4N+c]`` to ``scan_out[4N+c]``; chains 32 to 35 are the top's own. Each chain is a sequence of flip-flops that shifts one bit per ``clk`` edge; the chain lengths and the inversions along them are given with the netlist. ``scan_en`` also opens every clock gate. The SRAMs are not in a chain. In the functional mode ``scan_en`` must be low and ``scan_in`` is ignored.

View engine partition
---------------------

The eight instances ``u_view0`` to ``u_view7`` are one hardened block with no parameter override. Views differ only by the configuration on their pins. Every port is registered inside the engine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; synchronous reset, active low, already synchronized by the top
   * - ``in_valid``, ``in_data``
     - in
     - 1, 84
     - one pair a cycle into the input FIFO, in the format of ``src_data`` with well formed markers
   * - ``in_pop``
     - out
     - 1
     - one pulse for each pair taken out of the FIFO
   * - ``out_valid``, ``out_data``, ``out_marker``
     - out
     - 1, 62, 4
     - one rendered pair, in the format of one view of ``view_data``
   * - ``out_ready``
     - in
     - 1
     - permission to send
   * - ``cfg_gain``, ``cfg_offset``, ``cfg_keep_first``, ``cfg_line_width``
     - in
     - 12, 11, 1, 13
     - the frame's settings
   * - ``stat_stall``
     - out
     - 1
     - high in each cycle in which a pair waits at the FIFO's head and is not popped
   * - ``stat_error``
     - out
     - 1
     - one pulse for each gap that the full gap table could not record
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

The engine takes every pair presented on ``in_valid``; the top never presents more pairs than the FIFO depth minus the pairs not yet popped, which it tracks by ``in_pop``. ``out_valid`` marks one pair in one cycle and is not held: there is no stall within the cycle. ``out_ready`` goes into a register at the pin, and the engine raises ``out_valid`` in cycle *n* + 2 only if ``out_ready`` was high in cycle *n*. ``cfg_*`` must be stable from the cycle in which a frame's ``sof`` pair enters the engine until the next ``sof`` pair enters. The engine takes the warp settings (gain, offset, rule, width) when the ``sof`` pair leaves its FIFO and keeps each line's width and occlusion rule with that line until the line has been output, so that every pixel is rendered with its own frame's settings.

The top updates ``cfg_*`` together with the broadcast of a frame's ``sof`` pair. Because a frame holds at least 32 pairs and the FIFO at most 32, the previous ``sof`` pair has always left every FIFO by then.

Beyond the two-cycle rule of ``out_ready`` and the frame drain of the view port (see `View port`_), the engine's timing under back-pressure is not fixed. When ``out_ready`` returns, the engine may first pass on the last pairs of a line that it holds whole, or first read the next line behind them. The choice moves ``in_pop``, and through it ``src_ready``, by a few cycles, and it changes neither the pairs nor their order. A testbench may rely on the pairs, on the two-cycle rule and on the frame drain, and on no other cycle of a pop or of an output pair under back-pressure.
