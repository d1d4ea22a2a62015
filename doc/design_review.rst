Design review
=============

Each row is a fault shown with a concrete failing case. Rows DR-01 to DR-15 come from the review of the architecture plan before design work, rows DR-16 to DR-19 from a later review of the specification, and rows E1 to E4 from the review of the plan for release 1.2 (spare cells and the fill's tie rule), E4 being the test that review added, rows G1 to G5 from the review of the plan for release 1.3 (the top's layout-added cells), and rows H1 to H6 from the review of the plan for release 1.4 (the engine's power). No requirement was eased. The fixes are part of :doc:`specification`, :doc:`interface` and :doc:`function`. Each covering run names its state: passed with the run that showed it, or planned where it has not been made on the present design.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 32 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - At FIFO depth 8 with an 8-cycle credit loop every credit is in flight, so one engine's stall throttles all eight. View 0 stalling 400 times in the left half of a line and view 7 400 times in the right half gives about 4,624 cycles at depth 16, where 4,240 had been predicted.
     - serious
     - Line time is stated as 3,840 cycles plus the throttled cycles. The credit loop is at most 6 cycles, leaving 2 spare credits at depth 8, and a throttle counter is readable. The sustained workload puts near objects in front of opposite views at different places of the line and runs at depths 8, 16 and 32. The depth is chosen among those that meet 4,500.
     - ``test=workload``, ``scripts/fifo_depths.sh``: 3,881, 3,874 and 3,868 cycles a line at depths 8, 16 and 32 (``runs/fifo_depths.csv``)
   * - DR-02
     - View 7 (gain -112, keep-last), foreground at depth 1,000 ending at *x* = 1,999 over background at 0. The hole from 1,563 to 1,671 has its background 109 positions to the right, past the 32-position look-ahead, and 77 positions take the foreground. At the line start of view 0 with *d* = +100, positions 0 to 67 come out black.
     - serious
     - A gap table written by the warp records each gap wider than 32 positions with the pixel that closed it, which stands in for the right neighbor. A full table sets ``GAP_FULL``. The table size is set by DR-18.
     - ``test=fill``, ``test=gap_overflow``: pass
   * - DR-03
     - The ``clk_axi`` divider restarted when the core reset was released, on an even or an odd edge. Against a master on the other parity every AXI4-Lite input had 841.75 - 840 - 25 = -23 ps.
     - serious
     - The phase comes in on ``s_axi_aclken`` from the chip's divider, budgeted at 420 ps on ``clk``. No reset touches the gate or its enable.
     - ``test=aclken``: pass; sign-off timing of ``s_axi_aclken``: passed in the top's full run on the reshaped die (``runs/dibr_reshaped.rst``)
   * - DR-04
     - A read accepted at a ``clk_axi`` edge, with the core reset reaching the AXI4-Lite side one cycle later, never raised ``s_axi_rvalid``, and the master, not reset, waited forever.
     - serious
     - The slave and register file are reset by ``axi_rst_n`` only. During a core reset the slave accepts no new request and completes the responses it owes.
     - ``test=resets``: pass
   * - DR-05
     - With ``fab_in_valid`` high in every cycle, a core reset held both valid registers at 0 and beats were lost on a bus that has no ready and whose ends are not reset with the block.
     - serious
     - The two fabric stages have no reset.
     - ``test=resets``, fabric beats checked at two cycles in every run: pass
   * - DR-06
     - The locked cell counts (46,000 and 32,000) are twice the estimates, and the size bar that follows from them (69,000 cells per engine) would not fit the engine's core.
     - serious
     - None. The lock is a ceiling, set at twice the estimate because synthesis settings alone move the count by about half. The planned sizes are tracked at every synthesis, the FIFO depth is set to come nearest them, and the outline added to the limits bounds the area.
     - cell counts in ``runs/``: 30,000 per engine and 17,400 in the top after synthesis
   * - DR-07
     - A period limit of 0.8418 ns allowed 841.8 ps, and an SDC at that period makes ``clk_axi`` 1.6836 ns, over its limit of 1.6835 ns.
     - minor
     - The limit is 0.84175 ns.
     - sign-off timing runs: pass at both levels (full runs, ``runs/signoff.csv``)
   * - DR-08
     - The AXI4-Lite reset, then named ``s_axi_aresetn``, fell under the ``s_axi_*`` channel budget (840 ps on ``clk_axi``) as well as the one-period reset bound.
     - minor
     - Renamed ``axi_rst_n``, outside the prefix.
     - sign-off timing runs: pass at both levels (full runs, ``runs/signoff.csv``)
   * - DR-09
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` stayed high while ``axi_rst_n`` passed its synchronizer, though AXI requires both low during reset.
     - minor
     - Both are gated by the reset pin, under a timing exception with a written reason.
     - ``test=resets``: pass
   * - DR-10
     - Register writes took effect in mid-frame. The width returned to 7,680 after an AXI4-Lite reset during a frame 3,840 wide, and a frame could start between a gain write and an offset write.
     - minor
     - One staged set, committed by a single write and taken into the core at the next frame start. Clearing enable stops the source at the end of the frame.
     - ``test=registers``: pass
   * - DR-11
     - In the ``shift`` mode the ``func`` definition made ``clk_axi`` a 20 ns clock.
     - minor
     - In ``shift`` ``clk_axi`` is defined equal to ``clk`` (``-edges {1 2 3}``).
     - sign-off timing in ``shift``: pass at both levels
   * - DR-12
     - Under back-pressure the writer could reach a depth word whose color had been read but which was not read itself. A width that is not a multiple of 16 put two lines in one depth word and held a frame's last pairs until the next frame.
     - minor
     - The window-full rule counts from the oldest word not yet read, and the width is a multiple of 16.
     - ``test=backpressure``, ``test=registers``: pass
   * - DR-13
     - The first pixel of line *n* + 1 with *d* = +432 mapped to a slot still holding position 7,600 of line *n*.
     - minor
     - Bank, word, lane and bitmap index come from the continuous position modulo 1,024.
     - ``test=fill``: pass
   * - DR-14
     - The drop along an engine's M6 power pins between two M7 crossings, about 0.3% at 30 mA per engine, fell in neither share and gave 2.3% in total.
     - minor
     - The engine's IR analysis is fed at the points where the top's M7 straps cross its M6 pins, so its 0.6% includes that drop.
     - IR runs: engine 0.37% against 0.6%, fed at the top's strap crossings; top 0.70% (VDD) and 0.78% (VSS) against 1.4% with the engines' power, in the top's full run on the reshaped die; all estimates, on the typical-only SRAM views
   * - DR-15
     - The window budget counted the fill's delay line as window space and gave about 90 positions of slack.
     - minor
     - The delay line sits after the read. The slack is about 110 positions.
     - ``test=backpressure``: pass
   * - DR-16
     - New settings reached the engines while they still processed the previous frame. Old pairs in the FIFOs were warped with the new gain, and the reader ended an old line at the new width.
     - serious
     - Each engine takes the warp settings when the ``sof`` pair leaves its FIFO and keeps each line's width with the line until it is output. The top changes ``cfg_*`` with the ``sof`` broadcast. A frame holds at least 32 pairs and the FIFO at most 32, so the previous ``sof`` pair has left by then.
     - ``test=registers``, settings changed between frames with no gap: pass
   * - DR-17
     - After a core reset in mid-frame the source stage never reached the next frame start, because the enable was reloaded only at a frame start.
     - serious
     - After a reset or a frame's end the source stage searches for ``sof``. While the committed enable is set it accepts and discards pairs without ``sof``, and the ``sof`` pair loads the committed set.
     - ``test=resets``, ``test=markers``: pass
   * - DR-18
     - One curved object edge filled the 16-entry gap table, and the holes after it took the foreground.
     - serious
     - The table has 32 entries, and the curved edge of the case opens 19 gaps. Only a line with more than 32 open gaps, such as disparity alternating by hundreds of pixels between neighbors, still overflows, and it sets ``GAP_FULL``.
     - ``test=fill`` with the curved edge, ``test=gap_overflow``: pass
   * - DR-19
     - With four-entry aligner FIFOs and a three-cycle ready loop, a single stall of one view cut the output rate by a third.
     - serious
     - Eight entries, twice the ready loop counted with the top's registered ``out_ready``.
     - ``test=workload``, ``test=backpressure``: pass
   * - E1
     - The change maps the 16 line-queue bits and the rule registers onto spare scan flops with SI and SE tied, so each engine holds 18 registers that shift can neither load nor unload (144 in the chip), and the base alone carries about 70 scan flops outside the chains per engine.
     - serious
     - Every spare flop is stitched into the chains by location with every other flop in the base, D tied low. A used spare keeps SI, SE and its place in the chain, and the change moves only its D and reads its QN.
     - Scan shift simulation: the base and the changed engine each pass in all four chains (2,293, 2,293, 2,293 and 2,294 flops, 120 spares among them), and the chip in all 36 chains (``make checks``; the base's checks ran in release 1.2). The chain tables handed over include the spares.
   * - E2
     - The patch is about 85 cells, not 60: 16 hold muxes, a 16-to-1 read, two 10-bit equality compares and the select. With two flops a cluster a 3 x 3 block of clusters holds exactly the 18 flops, and its XOR-type cells fall short by one cluster.
     - minor
     - Clusters hold four flops. The supply of each spare type within reach of the change's loads was counted against the synthesized patch before the base was signed off.
     - The count, recorded with the base run (runs/release_1.2_base.rst): 17 flops needed against 19 free within 20 um and 58 within 40 um; no XOR-type cell needed. The one-a-cluster types fell short instead (24 AO22 needed, 15 within 40 um), and the metal-only change missed timing (runs/release_1.2_eco.rst).
   * - E3
     - Keeping holes of an overflowed table "unchanged" would keep the left tie in keep-last views, which needs a per-line overflow flag that no test could observe, since the function page leaves their color undefined.
     - minor
     - Their color stays undefined (:doc:`function`, Fill).
     - ``test=gap_overflow`` checks positions, masks and every hole of a line that did not overflow, and no color of an overflowed line's holes.
   * - E4
     - Test added by the review: the head's rule must hold for the ``sol`` pair itself, since position 1 can be a tie hole with position 0 as its left neighbor.
     - test
     - One-line frames of 64 pixels whose rule alternates, with earlier frames' lines still in the engine and the view port back-pressured, and a core reset between two such frames.
     - ``test=ties``: fails on the release 1.1 RTL with 2,288 mismatches, 96 of them at position 1 (runs/tie_rule_bench.rst), and passes on the changed RTL.
   * - G1
     - A multicycle path on ``cfg_offset`` lets repair leave 700 ps outside the engine, over the port's single-cycle 600 ps budget; the engine's issue stage takes the settings two cycles after the top loads them, so a three-cycle path gives a frame stale settings; and the testbench that would assert it is locked.
     - serious
     - The configuration stays single-cycle: no exception is added, and the constraints equal release 1.2's.
     - Flat timing of every ``cfg_*`` port against its budget in both modes, in the release 1.3 run (runs/release_1.3.rst).
   * - G2
     - A hold floor at release 1.2's +3.3 ps rejects a signed-off layout and costs cells: padding every end under +3.3 ps cost about 1,600 cells in an earlier run.
     - serious
     - Hold is held to the requirement, met at FF with 8 ps of uncertainty at sign-off and in flat timing; +3.3 ps is recorded, not a floor. The flow's hold margins are release 1.2's; a run with the flow's margin at 0 saved no cells (runs/release_1.3.rst, X4).
     - Sign-off ``slack`` at FF in both modes and flat timing, in the release 1.3 run.
   * - G3
     - A copy of the broadcast register per half at equal latency took the top from 30,200 to 31,022 cells with hold -7.0 ps on ``src_data``; an added stage leaves one spare credit at depth 8, and a six-cycle broadcast none.
     - serious
     - The broadcast stays at four cycles and its structure is unchanged: the account shows no structural change with a net cut (389 added cells once the repair's crosstalk cures and the placer's repair are off, 1,254 in 1.2).
     - The cell account at each stage (``make account-dibr``), and the line time of the locked testbench at FIFO depth 8 (``bench_line_cycles``, at most 4,500).
   * - G4
     - The planned check of variability could not fail: a top around the base and one around the changed engine differ by almost nothing, and "or the difference is traced" passes every other case.
     - serious
     - The bound is dropped. Four layouts of the top (the engine before and after c325e2b, the port buffers kept and not kept) separate the two changes.
     - The account of the four layouts (runs/release_1.3.rst): 3,621, 1,455, 1,873 and 2,420 hold buffers; the buffers that move sit on scan links between clock-gate subtrees and on the view output's data inputs.
   * - G5
     - The starting figures do not add up: release 1.1's classes sum to 13,070, and with the spares 13,598, against 14,502 added cells in 1.2; "12% below the ceiling" is 12.5%.
     - minor
     - The account starts from release 1.2's own routed top; the target is 28,000 cells, 12.5% below the ceiling.
     - The account of release 1.2's top: 14,556 added cells, 54 removed, 31,920 routed, every cell assigned (runs/release_1.3.rst).
   * - H1
     - The target needs more than the bitmap, the spares and the tree: 23.81 - 21.0 = 2.81 mW, against about 1.5 mW from the bitmap's gates net of their own cost, 0.17 mW from the spares and 0.3 to 0.8 mW from the tree and repair, so the engine would stay near 21.4 mW.
     - serious
     - The fill's ring of slots is a planned cut with a trial synthesis before layout, and the budget is stated net: bitmap 1.5, fill 1.5, tree and repair 0.3 to 0.8 mW.
     - The power account of each trial layout (runs/release_1.4.rst): bitmap 1.65 mW, tree 0.42 mW, fill 2.74 mW, repair and scan order 0.39 mW; the engine read 18.62 mW on the last trial. The release run's engine sign-off gives the figure that stands.
   * - H2
     - A gate in front of the spare flops breaks the tree and the ECO: a ``dont_touch`` sink stays off the tree, each cluster holds only tie-low cells to open a gate, and the patch script models every new register on the ungated clock.
     - serious
     - The spare flops stay on the ungated tree (0.18 mW with the other spares).
     - The scan shift simulation of both levels and hold at FF in both modes, in the release run.
   * - H3
     - A pending row keyed by the patched engine's name matches nothing once the engine signs off under ``signoff/view_engine.toml``, and a mutant drawn in a power-only enable counts only when the command's proof of it finishes.
     - serious
     - The mutant check runs on the new RTL before layout, and the engine's row is restated under ``view_engine`` from that draw.
     - The engine's mutant check on the new RTL alone on the machine, and the engine's sign-off in the release run (runs/release_1.4.rst).
   * - H4
     - The repair cut without the clock-net scan order costs hold buffers: at the top, the placer's repair off with chains stitched by place raised hold buffers from 2,520 to 4,196, and the engine gains about 64 gate subtrees.
     - serious
     - The engine's chains are stitched in clock-net order in the same step as the repair cut, and the account gives hold buffers by stage.
     - The trial layouts: hold buffers 812 with both cuts against 1,873 in release 1.3's engine, 837 with the bitmap's and the fill's 81 new gates; hold at FF at sign-off in the release run.
   * - H5
     - The bitmap's enable must match its update's cycle: the set takes effect one cycle after the sample, and the clear one cycle after the ``clear_index`` port, so an enable built from the sampled targets or from that port opens the group a cycle early and loses the set or clear.
     - minor
     - Each group's enable decodes ``set0`` and ``set1`` with their indices and the registered clear with its registered index, the signals that the update itself uses.
     - The locked testbench's ``ties`` and keep-first runs, the equivalence of the placed netlist with its RTL, and the gates' enable slack at SS (``make gate-enables-view_engine``).
   * - H6
     - The fill's figures and costs: 273 of its 1,966 registers are on the ungated clock, and the ring needs a 17-to-1 head select, a select of the gap index at the slot after the head, a second write for the search result, and writes on every shift, flushes included.
     - minor
     - The plan states them; the ring keeps the search results in their 11-stage line behind the shift's gate, so neither the index select nor the second write is needed.
     - The trial synthesis and the account (runs/release_1.4.rst), and the fill's miter against release 1.3's delay line (``make test-fill-miter``).
