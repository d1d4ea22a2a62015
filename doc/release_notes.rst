Release notes
=============

Release 1.5
-----------

Release 1.5 mends three faults of the view engine. After a stall that began while the engines waited for the next line, the fill's empty slots stayed between the finished line and the next line's first pairs, and the view port went idle in the drain. The fill's 17 pair slots now keep their pairs contiguous from the head, and a read that lands in a free slot needs no output credit, so a drain never passes an empty slot (:doc:`specification`, Clock gating). The gap table's 32 entries were shared by the lines in flight, so a line could overflow while the line before it still held entries. Every line may now use the whole table: a line's entries are freed as its last pair leaves the fill, and a gap that finds the table held by earlier lines waits (:doc:`function`, Gap table). Such a wait could leave a hole in a frame's drain with the view port stopped, so a single gap that finds the table held by earlier lines is parked while the pipeline goes on, and the reader stops at its start until it takes a freed entry. While a gap waits, the gap table scans the written bits of the earlier lines and frees every entry that no hole can take a color from. The search levels store only the low bits of each node's index. The ports, the register map, the limits and the constraints are those of release 1.4. The testbench is the locked copy, which holds a case of each fault. Both levels are laid out anew on release 1.4's floorplans, the engine's repair aiming 30 ps inside each input's share and the top's ECO keeping 10 ps more hold at its input ports' ends.

Release 1.5 was built from a clean checkout of 54a07e5 (RTL of 5d7e483) with an empty build folder by ``make signoff`` with the sign-off command's ``--record`` (``runs/release_1.5.rst``). Both levels read SIGNOFF OPEN. The engine passed 27 checks, and its mutant check read 23 of 30 against a bar of 85%, because the command's proofs of four mutants that change no output stopped at their CPU limit of 20 s (``signoff/pending``). The top passed 28 checks and is open on ``levels``, which takes the engine's verdict. Flat timing passed in both modes with every engine port inside its budget, every test of the locked testbench passed, and every check of the project's own passed. The ``--release`` runs were not made.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - engine power at TT, sustained workload (estimate; target 21.0 mW)
     - 18.62 mW
     - 18.50 mW
   * - engine cells routed, cell area; scan netlist over the core at the floorplan
     - 33,826, 6,068.7 um\ :sup:`2`; 54.8%
     - 34,826, 6,218.5 um\ :sup:`2`; 55.7%
   * - engine setup at SS, hold at FF
     - +15.4 ps, +7.2 ps
     - +15.9 ps, +2.0 ps
   * - whole block at TT (estimate)
     - 164.80 mW
     - 163.60 mW
   * - top cells routed (target 28,000), setup at SS, hold at FF
     - 23,702, +43.7 ps, +2.8 ps
     - 23,062, +54.9 ps, +4.1 ps
   * - flat timing, ``func`` setup and hold
     - +38.0 ps, +2.8 ps
     - +15.9 ps, +4.1 ps
   * - engine mutants, ``all`` and ``control``
     - 26 of 30, 19 of 20
     - 23 of 30 (open), 17 of 20

Changes since release 1.4:

- RTL: the fill's ring keeps its pairs contiguous, writes each pair's search result into its slot and needs no credit for a read into a free slot (``rtl/engine_fill.sv``, ``rtl/engine_read.sv``, ``rtl/engine_output.sv``); the gap table frees a line's entries once its last pair has left the fill, parks a single gap that finds the table held by earlier lines and holds any other, scans the written bits while it waits, and stores only the low index bits in its search levels (``rtl/engine_gap_table.sv``, ``rtl/engine_write.sv``, ``rtl/view_engine.sv``).
- Reference model: the gap table's occupancy counts a line's own entries.
- Testbench: the locked copy, with drains after conflict-slowed lines and after a waiting gap in ``test=backpressure`` and a 20-then-14-gap picture in ``test=fill``.
- Layout: ``tighten_inputs`` in the engine's repair and ``flat_hold_margin`` in the top's ECO.
- Own checks: the fill's miter compares results in order and checks the ring's credit rules; open SBY miters of mutants in the new gates (``make prove-mutant-search_gate``, ``prove-mutant-pending_valid``, ``prove-mutant-entry_gate``), with failing cases under ``make test-open-mutant-proofs``; ``make gap-waits`` counts the gap table's waits on a bench test.

Release 1.4
-----------

Release 1.4 cuts the view engine's power. The bitmap's registers are clocked by 64 gates, one for each group of 16 bits, that open only for a set or clear in the group, and the fill's 17 pair slots form a ring in which one slot is written at each shift (:doc:`specification`, Clock gating). The ports, the register map, the line time and the rendered output are those of release 1.3, and the testbench, constraints and limits are unchanged. Both levels are laid out anew: the engine from ``rtl/`` with release 1.3's outline, pins and pin order, under ``signoff/view_engine.toml``, and the top around it on release 1.3's floorplan and flow, under ``signoff/dibr.toml``. The base and patch steps of releases 1.2 and 1.3 have left the build.

Release 1.4 is the commit that records its run in ``runs/release_1.4.rst``. The run built release candidate 28d311d from a clean checkout with an empty build folder: ``make signoff`` with the sign-off command's ``--record``, then ``signoff run --release`` at both levels on that build, then ``make handoff``.

``make signoff`` read SIGNOFF PASS at both levels: the engine with 28 checks, its mutant check at 26 of 30 with the command's proofs of all five equivalent mutants finished, and the top with 29 checks, ``levels`` and ``frozen`` among them. Flat timing of both levels passed in both modes with every one of the 1,584 engine ports inside its budget, and the project's own checks, the cell account and both power accounts passed.

On the same build the engine's ``--release`` run read SIGNOFF PASS with 29 checks (``record`` 16 of 16 equal, mutants 26 of 30), and the top's SIGNOFF PASS with 30 checks (``record`` 17 of 17 equal). ``make handoff`` built 71 files (587 MB), and all six standalone SDCs read back with every object matched and no unconstrained endpoint.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - engine power at TT, sustained workload (estimate; target 21.0 mW)
     - 23.81 mW
     - 18.62 mW
   * - engine power by unit: fill, gap table, bitmap; tree buffers
     - 3.88, 2.01, 1.43 mW; 4.21 mW
     - 1.53, 2.00, 0.16 mW; 2.58 mW
   * - engine cells routed, cell area; hold buffers
     - 35,452, 6,085.2 um\ :sup:`2`; 1,873
     - 33,826, 6,068.7 um\ :sup:`2`; 837
   * - engine setup at SS, hold at FF
     - +35.8 ps, +7.4 ps
     - +15.4 ps, +7.2 ps
   * - whole block at TT, and the top's own cells (estimates)
     - 206.01 mW, 15.53 mW
     - 164.80 mW, 15.84 mW
   * - top cells routed (target 28,000), setup at SS, hold at FF
     - 23,285, +58.7 ps, +3.8 ps
     - 23,702, +43.7 ps, +2.8 ps
   * - flat timing, ``func`` setup and hold; largest ``in_pop`` share (budget 640 ps)
     - +39.4 ps, +6.5 ps; 552.1 ps
     - +38.0 ps, +2.8 ps; 555.7 ps
   * - static IR drop at TT, engine and top (estimates)
     - 0.254% and 0.804%
     - 0.235% and 0.629%

Changes since release 1.3:

- RTL: the bitmap's gated groups and the fill's ring of slots (``rtl/engine_bitmap.sv``, ``rtl/engine_fill.sv``), each made for a figure of the power account.
- Layout of the engine: the layout tool's crosstalk cures off (``tools/layout.tcl``, now sourced by both levels), global placement without its own repair, scan chains in clock-net order at both levels (``flow/lib/scan.tcl``), and a clock tree that aims at 60 ps of slew at SS with a BUFx8 root (``flow/view_engine/setup.tcl``).
- Build: the engine is synthesized and laid out from ``rtl/``, and its abstract step compares its LEF with release 1.3's outline and pins; ``eco/``, the patch script and stages, the base tree and the ``*_eco`` configurations are gone. Release 1.3 builds from d1af1f7.
- Sign-off configuration: the engine's ``[frozen]`` table holds its ports, pins, pin order and outline to its floorplan; the engine's mutant row in ``signoff/pending`` is restated under ``view_engine``, and release 1.2's metal-only row is gone with its ECO step.
- Own checks: the power account of each level (``make power-account-view_engine``, ``make power-account-dibr``, in ``make checks``), the setup of every clock gate's enable in the engine (``make gate-enables-view_engine``), and the fill's miter against release 1.3's delay line (``make test-fill-miter``), each with a failing case in ``make ci``.

Release 1.3
-----------

Release 1.3 changes no RTL, testbench, constraint or limit of release 1.2, and the engine is release 1.2's changed engine, laid out as before. The top is laid out anew around that engine, on release 1.2's floorplan: the same die, pins and engine places, and the same ports and register map. It routes at 23,285 cells against 31,920 in release 1.2 and the ceiling of 32,000, below the release's target of 28,000. A script accounts for every cell that the top's layout adds, by the net group that it serves and the reason that it was inserted (``make account-dibr``, ``runs/release_1.3.rst``), and three causes were cut where they arose:

- the layout tool's repair no longer buffers nets into and over the engines against crosstalk, which no limit asks for (5,260 buffers in release 1.2's repair after global routing);
- global placement keeps its timing weights but not its own repair, which buffered beyond what the limits and the paths needed;
- the top's scan chains take the flops of one clock net after one another, so that few links go between clock-gate subtrees whose clocks arrive up to about 35 ps apart (about 2,000 hold buffers in 1.2, 43 now).

Release 1.3 is the commit that records its run in ``runs/release_1.3.rst``. The run built release candidate 0d484c0 from a clean checkout with an empty build folder: ``make signoff`` with the sign-off command's ``--record``, then ``signoff run --release`` at both levels on that build, then ``make handoff``. The hand-off views listed in :doc:`integration` come from that build.

``make signoff`` read SIGNOFF OPEN at both levels, not PASS: the engine on its listed mutant check alone (24 of 30: the sign-off command's proofs that mutants 1 and 14 change no output did not finish within their CPU limit, in none of the release's five runs), and the top on ``levels`` alone, which takes the engine's verdict. Every other check passed at both levels, DRC, LVS and ``frozen`` among them; flat timing of both levels passed in both modes with every one of the 1,584 engine ports inside its budget, and the project's own checks and the cell account passed. The top's ``--release`` run failed on ``levels`` alone (29 checks passed, ``record`` 17 of 17 equal), and the engine's on its mutant check alone (24 of 30, ``record`` 16 of 16 equal). ``make handoff`` built 71 files on that build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - top cells, synthesized and routed (ceiling 32,000, target 28,000)
     - 17,418 and 31,920
     - 17,418 and 23,285
   * - top cell area
     - 5,121.0 um\ :sup:`2`
     - 4,435.7 um\ :sup:`2`
   * - top's own power at TT, engines excluded (estimate)
     - 16.67 mW
     - 15.53 mW
   * - top setup at SS, hold at FF
     - +60.7 ps, +3.3 ps
     - +58.7 ps, +3.8 ps
   * - top static IR drop at TT (estimate)
     - 0.718% VDD, 0.805% VSS
     - 0.717% VDD, 0.804% VSS
   * - flat timing, ``func`` setup and hold; largest ``in_pop`` share (budget 640 ps)
     - +39.5 ps, +4.6 ps; 624.1 ps
     - +39.4 ps, +6.5 ps; 552.1 ps
   * - engine
     - as in release 1.2 (its layout and views are rebuilt the same)
     - as in release 1.2

Changes since release 1.2:

- Layout of the top: the three cuts above (``tools/dibr_layout.tcl``, ``flow/dibr/place.tcl``, ``flow/dibr/scan_order.tcl``); the top is laid out around the changed engine's views, and its GDS takes the changed engine's layout directly. The base top and its sign-off configuration for a full run go (``signoff/dibr.toml`` stays for the early check of the synthesized top in CI).
- Sign-off configuration: the top's ``[frozen]`` table holds the final layout to its floorplan's ports, pins, pin order and outline.
- Own checks: the cell account (``make account-dibr``, in ``make checks``), with its failing cases in ``make ci``; sign-off's timer reading of each stage's setup beside the layout tool's (``make setup-reading-dibr``).
- Hand-off: the same files as in release 1.2, from the new top.

Release 1.2
-----------

Release 1.2 changes the fill's tie rule: a hole whose two neighbors have equal depth codes takes the right neighbor's color in a keep-last view, by the rule of the frame that its line belongs to (:doc:`function`, Fill). Both levels' layouts carry spare cells from this release on (:doc:`specification`, Spare cells), and the change is made on the engine's routed base as a patch. The top is not edited. The interface, the ports and the register map are those of release 1.1, and the changed engine's LEF is byte for byte the base's.

Release 1.2 is the commit that records its run in ``runs/release_1.2.rst``. The run built release candidate 0c49a9c from a clean checkout with an empty build folder: ``make signoff`` with the sign-off command's ``--record``, then ``signoff run --release`` at both levels on that build, then ``make handoff``. The hand-off views listed in :doc:`integration` come from that build.

``make signoff`` read SIGNOFF PASS at both levels: the changed engine with 28 checks, ``frozen`` among them (cells_added 84, cells_removed, cells_resized and cells_moved 0, nets_rerouted 251), and the top around it with 29 checks, ``levels`` and ``frozen`` among them. Flat timing of both levels passed in both modes with every one of the 1,584 engine ports inside its budget, and the project's own checks passed. The top passed its ``--release`` bars (30 checks, ``record`` 17 of 17 equal), and ``make handoff`` built 71 files. The engine's ``--release`` run failed three times on that build, on the mutant check alone (25, 25 and 24 of 30): the sign-off command counts mutants 1 and 14, which change no output, only when its proofs of them finish within a CPU limit of 20 s, which they do in some runs only. It passed twice on the clean build of 43a0ce8 (26 of 30, ``record`` 16 of 16 equal), whose layouts and figures the release build reproduced. The check stands in ``signoff/pending`` as the command's.

The patch is a base-layer change: spare cells alone missed setup by 65.2 ps at best, so the logic goes in as 84 new cells at its loads, with every base cell in place (``runs/release_1.2_eco.rst``); the metal-only miss is listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - view engine
     - top
   * - sign-off verdict (``make signoff`` with ``--record``, and ``--release``)
     - PASS; FAIL on mutants (PASS on the build of 43a0ce8)
     - PASS, PASS
   * - setup at SS, hold at FF
     - +35.8 ps, +7.4 ps
     - +60.7 ps, +3.3 ps
   * - static IR drop at TT (estimate)
     - 0.254% VDD, 0.285% VSS (limit 0.6%)
     - 0.718% VDD, 0.805% VSS (limit 1.4%)
   * - mutants, all and control
     - 26 of 30 (two proved equivalent), 19 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - cells, synthesized and routed
     - 30,151 and 35,452
     - 17,418 and 31,920
   * - power at TT (estimate)
     - 23.8 mW
     - 207.1 mW

Changes since release 1.1:

- Function: the tie rule above; holes of a line that overflowed the gap table keep an undefined color.
- RTL (9bebbb8): one rule bit per line-queue entry, written with the line's width, and the fill's rule register, loaded with the line's ``sol`` pair (17 registers).
- Testbench and model: ``test=ties`` with the directed cases of the tie rule, ties required in both rules in the random runs; the engine's output timing under back-pressure is stated as free in :doc:`interface`.
- Layout: 30 spare clusters in each engine and 22 in the top, their flops in the scan chains (engine chains of 2,293 or 2,294 flops, top chains of 2,034 or 2,035).
- Build: the base is derived from ``rtl/`` and ``eco/``; ``signoff/view_engine_eco.toml`` and ``dibr_eco.toml`` sign off the changed design with ``[frozen]`` tables against the base (the engine's against its routed layout, the top's against its routed netlist); the hand-off is built from the changed engine.
- Own checks: a miter proves that engine mutant 14 changes no output (``make prove-mutant-clamp_sum``); ``make checks`` runs the mutant proofs.

Release 1.1
-----------

Release 1.1 is the commit that records its run in ``runs/closure_signoff.rst``. The run built release candidate 3e39650 from a clean checkout with an empty build folder: ``make signoff`` with the sign-off command's ``--record``, then ``signoff run --release`` at both levels on that build, then ``make handoff``. The hand-off views listed in :doc:`integration` come from that build.

Both levels are signed off: ``make signoff`` read SIGNOFF PASS at the engine and at the top, and so did both ``--release`` runs, with every figure equal to its record. Flat timing of both levels with the build's parasitics passed in both modes with every one of the 1,584 engine ports inside its budget, and the project's own checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - view engine
     - top
   * - sign-off verdict (``make signoff`` with ``--record``, and ``--release``)
     - PASS, PASS
     - PASS, PASS
   * - setup at SS, hold at FF
     - +23.4 ps, +8.0 ps
     - +37.9 ps, +2.2 ps
   * - static IR drop at TT (estimate)
     - 0.338% VDD, 0.298% VSS (limit 0.6%)
     - 0.702% VDD, 0.786% VSS (limit 1.4%)
   * - mutants, all and control
     - 26 of 30 (two proved equivalent), 19 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - cells, synthesized and routed
     - 29,947 and 34,804
     - 17,418 and 30,522
   * - power at TT (estimate)
     - 23.3 mW
     - 202.3 mW

Changes since release 1.0:

- The clock tree step centres each SRAM clock buffer on a VDD column that crosses its row (c325e2b): the engine's IR drop on VDD fell from 0.635% to 0.338%.
- The top keeps its port buffers through timing repair (e540250), since one rebuild had lost the buffer of ``rst_n`` and failed the electrical check on that port. The top has 961 port buffers now, against 174.
- A stage stamp fails when one of its inputs is missing (ab657a0).
- The engine's sign-off configuration sets ``patience = 8`` (3e39650), under which the mutant check's proofs of mutants 1 and 14 finished in every run so far.

The interface, the port budgets, the outline and the constraints are those of release 1.0; the top's routed netlist and the engine's layout differ.

Release 1.0
-----------

Release 1.0 is 498a3d4, the commit that records its run in ``runs/release_1.0.rst``. The run built release candidate c4e6fcb from a clean checkout with an empty build folder: ``make signoff`` with the sign-off command's ``--record``, then ``signoff run --release`` at both levels on that build, then ``make handoff``. The hand-off views listed in :doc:`integration` come from that build.

Neither level is signed off in this release. The top passed every check of the sign-off command but ``levels``, which fails because the engine's own run failed. The engine failed two checks:

- Static IR drop on VDD read 0.635% against the engine's share of 0.6%, at the clock buffer of one SRAM macro, placed at the end of a channel row where its rails reach the grid 2.5 um away.
- The mutant check caught 25 of 30 mutants against its bar of 26. The command's own proof that one of the survivors changes no output finished in some runs and not in others, so the figure moved between 24 and 26 of 30 on the same RTL, testbench and draw.

Flat timing of both levels with the release build's parasitics passed in both modes, with every one of the 1,584 engine ports inside its budget, and the project's own checks passed.

.. list-table::
   :header-rows: 1

   * - figure
     - view engine
     - top
   * - sign-off verdict (``make signoff``, ``--record``)
     - FAIL: ``ir``, ``mutants``
     - FAIL: ``levels`` only
   * - setup at SS, hold at FF
     - +24.3 ps, +7.9 ps
     - +39.8 ps, +2.7 ps
   * - static IR drop at TT (estimate)
     - 0.635% VDD, 0.595% VSS (limit 0.6%)
     - 0.702% VDD, 0.787% VSS (limit 1.4%)
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (788 of 788), 100% (287 of 287)
   * - cells, synthesized and routed
     - 29,947 and 34,779
     - 17,418 and 31,438
   * - power at TT
     - 23.3 mW
     - 203.0 mW

The ``--release`` run of the engine failed on IR alone, and its mutant check caught 26 of 30 there. The ``--release`` run of the top failed on ``levels`` alone. ``make handoff`` then built the 71 hand-off files (618 MB), and each of the six SDCs read back on the routed top with every object matched and no unconstrained endpoint. ``runs/release_1.0.rst`` records the run, 194 minutes in all.

After the release
-----------------

Two changes on main follow the release. The clock tree step centres each SRAM clock buffer on a VDD column that crosses its row (c325e2b), which brought the engine's IR drop to 0.338% (VDD) and 0.298% (VSS) in a run of the power and IR checks alone. The top built around that engine lost the buffer of ``rst_n`` in timing repair, so the top's port buffers are now kept (e540250). With both, the slack and electrical checks passed at both levels (engine +23.4 ps setup and +8.0 ps hold, top +37.9 ps and +2.2 ps), and flat timing passed in both modes with every engine port inside its budget. A clean ``make signoff`` of 3e39650, which adds to this state a stage stamp that fails on a missing input and more patience for the engine's mutant proofs, then read SIGNOFF PASS at both levels, with flat timing and every own check passing (runs/closure_signoff.rst).

What stays open
---------------

- The engine's mutant check at its bar, as above; at ``patience = 8`` its proofs finished in the runs of 3e39650. doc/verification.rst lists each survivor with its test, proof or unproved claim.
- The open items and weaknesses listed in the README.

Tools
-----

The synthesis, layout, simulation and equivalence tools, their versions and the steps that each one runs are listed in ``tools/README.rst``. Open tools do the rest, and the sign-off command is ``signoff`` 1.6d.
