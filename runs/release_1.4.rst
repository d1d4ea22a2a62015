Release 1.4: the engine's power
===============================

Release 1.3's sign-off estimated 206.0 mW at TT on the sustained workload, 190.5 mW of it in the eight engines at 23.81 mW each. Release 1.4 accounts for the engine's power by unit and by kind, cuts it where it arises, and lays out both levels anew: the engine from ``rtl/`` under ``signoff/view_engine.toml``, and the top around it on release 1.3's floorplan and flow under ``signoff/dibr.toml``. The base and patch steps of releases 1.2 and 1.3 left the build (08c0320); release 1.3 builds from d1af1f7.

The power check's workload, window, corner and macro figures are those of release 1.3. ``git diff d1af1f7 -- signoff/view_engine.limits.toml signoff/view_engine_common.toml signoff/dibr.limits.toml signoff/dibr_common.toml tb/ constraints/`` is empty, so the figures before and after come from the same activity, limits and constraints. Against d1af1f7's ``signoff/view_engine_eco.toml`` and ``signoff/dibr_eco.toml``, the configurations that now sign off (``view_engine.toml`` and ``dibr.toml``) differ only in their name, the design description (``designs/view_engine.json`` for the engine), the build paths of the engine's files and views, and the engine's ``[frozen]`` table, which holds its ports, pins, pin order and outline to its floorplan instead of every base cell to the base layout. The power check's workload, window, corner, macro figures and feed points sit in the unchanged limits and common files.

The power account
-----------------

``scripts/power_account.py`` (``make power-account-view_engine``, ``make power-account-dibr``) reads the per-instance power table that the sign-off command's power check writes, the level's final netlist and the report's total. It traces every register's clock pin back to the clock port (ungated) or to a clock gate's output (gated), and gives the tree's buffers, the cells that the layout adds by their names (repair, hold, port, spare), the logic, the macros with the specification's fixed figure, and leakage as a column. A unit is the instance that a register or gate is named in; a logic cell takes the unit of the registers, gates or macros that its output reaches, or "shared". An instance that no rule assigns, a table row that does not parse, a name in only one of table and netlist, or a sum that misses the report's total by more than 0.5% stops it (``make test-power-account`` shows two of these on ``tests/cases/power_account``).

On release 1.3's engine (its release build of 0d484c0, with the patch record of d1af1f7 naming the 17 spare flops that the change wired in) the account reads:

.. code-block:: text

   kind                internal  switching  leakage  fixed   total  cells
   registers, ungated     2.523      0.083    0.001  0.000   2.607   1789
   registers, gated       6.048      0.490    0.003  0.000   6.541   7281
   clock gates            0.037      0.007    0.000  0.000   0.044     68
   clock-tree buffers     1.453      2.753    0.002  0.000   4.208    587
   repair buffers         0.105      0.672    0.001  0.000   0.778   1898
   hold buffers           0.093      0.042    0.000  0.000   0.136   1873
   port buffers           0.011      0.015    0.000  0.000   0.027    199
   spare cells            0.153      0.000    0.001  0.000   0.154    703
   logic                  0.456      0.828    0.005  0.000   1.290  21054
   macros                 0.000      0.026    0.000  8.000   8.026      8
   all                   10.880      4.917    0.013  8.000  23.810  84086

   unit              total  cells  ungated regs  gated regs  gates
   g_bank[*]         8.235    853             0           0      0
   u_fill            3.876   6216           273        1694      1
   u_gap_table       2.012  11051           110        3483     34
   u_bitmap          1.434   4274          1034           0      0
   u_disparity       0.873   1677             0         428      1
   u_write           0.642   1687            19         287      1
   outside any unit  5.302   5260             0           0      0

The plan's first reading of 9.30 mW of registers is the report's sequential figure, which includes the 103 unused spare flops. Its 5,380 registers on the ungated tree are not found: the trace puts 1,789 there (the bitmap's 1,034 among them) and 7,281 behind the 68 gates, 1,694 of them behind the fill's gate, which is open in about 96% of the workload, and 1,010 behind the gap table's shift gate. The tree's 3.92 mW leaves out the SRAMs' eight clock buffers (0.29 mW). The units of the first reading hold only their registers and gates; the account adds the logic that feeds them, which takes 1.5 mW from "outside any unit". The top of release 1.3 reads 206.006 mW: 190.479 mW in the eight engines (eight times the engine's own figure) and 15.527 mW in its own cells, 4.03 mW of them in its 828 tree buffers.

The cuts, one at a time
-----------------------

Each cut was judged on a trial layout of the engine (synthesis to the routed database, 4 layout threads) and the sign-off command's power check into a folder of its own (``--only power``), then accounted. Layouts t0 to t3 each add one change:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - engine mW
     - ungated regs
     - tree mW
     - repair, hold buffers
     - routed cells
     - flow's setup, hold ps
   * - 1.3
     - release 1.3's patched engine
     - 23.810
     - 1,789
     - 4.208
     - 1,898, 1,873
     - 35,460
     - 
   * - t0
     - 1.3's RTL with this release's flow: crosstalk cures off, no placer repair, scan in clock-net order
     - 23.424
     - 1,773
     - 3.889
     - 1,281, 812
     - 33,904
     - +15.3, +8.3
   * - t1
     - the bitmap's 64 gates
     - 21.776
     - 749
     - 3.560
     - 1,350, 820
     - 34,403
     - +31.9, +8.4
   * - t2
     - the tree's slew aim and root buffer
     - 21.359
     - 749
     - 3.168
     - 1,311, 739
     - 34,232
     - +16.0, +11.2
   * - t3
     - the fill's ring of slots
     - 18.620
     - 749
     - 2.580
     - 1,491, 837
     - 33,826
     - +20.9, +7.3

**Repair and scan order (t0).** With the engine stitched in clock-net order in the same step as the repair cuts, hold buffers fell from 1,873 to 812 and repair buffers from 1,898 to 1,281. The engine drew 0.39 mW less, most of it in the tree (4.21 to 3.89 mW).

**Bitmap (t1).** The account gave the bitmap 1.43 mW, nearly all the clock pins of its 1,034 registers on the ungated tree. Its bits now sit in 64 groups of 16, each behind a gate whose enable decodes the set strobes with their indices, the registered clear with its registered index, and the reset. The bitmap fell to 0.155 mW, its 64 gates included, and the tree to 3.56 mW: 1.65 mW in all. The worst enable path to a group's gate had 387 ps of slack in the trial synthesis against the gate's earlier clock.

**Clock tree (t2).** Sign-off allows 60 ps of clock slew at TT, and release 1.3's tree reached 27 ps. On t1's placement the clock stage was run with a few settings and read by the layout tool's power report at SS with an activity of 0.1 on data (a comparison only):

.. code-block:: text

   setting                              clock group mW   tree buffers   hold buffers   setup ps
   1.3's: BUFx12 root, x4/x8/x12              6.70           589             566          +27.0
   40 sinks a cluster                         6.71           648             493          +27.7
   slew aim 45 ps, x4/x8                      6.51           686             409          +36.0
   slew aim 60 ps, x4/x8                      6.37           646             444          +23.0
   slew aim 75 ps, x4/x8                      6.82           749             574          +15.8
   slew aim 60 ps, x4/x8/x12                  6.28           578             375          +23.2
   slew aim 60 ps, BUFx8 root, x4/x8/x12      5.98           507             469          +23.5
   slew aim 60 ps, BUFx4 root, x4/x8/x12      6.44           646             711          +13.4
   slew aim 60 ps, BUFx4 root, x4/x8          5.90           536             658           +7.4

The 60 ps aim with a BUFx8 root took the least power without losing setup or adding hold buffers, and the SRAMs' own clock buffers stay BUFx12 for their 25 fF pins. At sign-off the tree fell from 3.56 to 3.17 mW and hold buffers from 820 to 739.

**Fill (t3).** The account gave the fill 3.82 mW, 1,694 registers of its 17-slot delay line behind one gate open in about 96% of the workload. In the ring of slots a shift writes one slot, so 232 of the fill's registers remain on the shift's gate (the 11-stage search line, the head's gap entries and the head pointer) and 1,513 sit behind 17 slot gates. The fill fell to 1.53 mW and the tree to 2.58 mW, and repair rose by 180 buffers for the 17-way head select and the arriving pair's fanout to the slots. The head select and the rotated search left the search's worst path in trial synthesis at 37.2 ps (51.1 ps before). ``make test-fill-miter`` compares the unit with release 1.3's delay line (``tests/fill/engine_fill_shift.sv``) over five seeds of 1,000,000 random cycles each, every output in every cycle and the results whenever ``result_valid`` is high, and ``make test-fill-miter-bad`` shows it failing on a copy with the head select one slot off.

Hold buffers by stage, counted by name in each stage's database:

.. code-block:: text

   engine                              clock tree   global route   routed, ECO, final
   1.3 (the base layout of 1.1 and 1.2)     1,193          1,873               1,873
   t0 (1.3's RTL, this release's flow)        569            812                 812
   1.4 release build (28d311d)                512            837                 837

The 120 spare flops stay on the ungated tree (0.18 mW with the other spares), and no threshold-voltage or macro-access change was made.

On t3 the sign-off command's slack, electrical and clocks checks passed (setup +15.4 ps at SS, hold +7.2 ps at FF, clock slew and port skew in their limits).

Mutants on the new RTL
----------------------

The draw follows the RTL's text, so the engine's mutant check was run on the new RTL before any layout of it, alone on the machine with eight jobs (``signoff run signoff/view_engine.toml --only mutants``). It caught 26 of 30 and 19 of 20 in control and passed. The command proved five mutants equivalent, each in 2 to 15 s: 0 (release 1.3's mutant 1), 14, and 2, 11 and 28, which hold a bitmap group's gate enable at 1 in whole or in part and change only power. The survivors 5, 10, 21, 24 and 94 are the same changes as release 1.3's 6, 10, 21, 24 and 95, in RTL that this release does not touch, so no survivor lies in the new logic and none is listed as the testbench's miss. The row in ``signoff/pending`` is restated under ``view_engine``, since the figure still rests on the five proofs.

Release run
-----------

A clean clone of 28d311d with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` in 75 minutes, exit 0. Small jobs of the development build ran beside its first minutes, and CI ran beside the top's sign-off.

.. code-block:: text

   SIGNOFF PASS view_engine: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1032 s
   PASS  power        3 of 3 items passed, 1064 s   18.62 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1166 s   0.23386 % VDD, 0.23514 % VSS (at most 0.6)
   SIGNOFF PASS dibr: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   levels view_engine build/signoff/view_engine/report.json says PASS
   flat_timing func slow: PASS, worst setup slack 38.0 ps, TNS 0.0 ps
   flat_timing func fast: PASS, worst hold slack 2.8 ps, TNS 0.0 ps
   flat_timing shift slow: PASS, worst setup slack 212.7 ps, TNS 0.0 ps
   flat_timing shift fast: PASS, worst hold slack 2.8 ps, TNS 0.0 ps
   engine ports: 1584 timed, 0 over their share or negative
   targets: PASS: 9 of 9 met
   scan_shift_sim: PASS: 36 chains
   gate_enables: PASS, 149 gates
   cell account: routed cells 23702

The power account of the release build (``make checks``) reads the engine as the trial t3 did, to the instance: 18.620 mW, of which registers on the ungated tree 1.236 mW (749), behind gates 4.157 mW (8,372), 149 gates 0.083 mW, tree buffers 2.580 mW (611), repair 0.745 mW, hold 0.088 mW (837), spares 0.183 mW, logic 1.480 mW and the macros 8.032 mW. The top reads 164.802 mW: 148.958 mW in the eight engines and 15.844 mW in its own cells, of which tree buffers 4.223 mW (915), port buffers 1.549 mW, repair 1.751 mW and hold 0.144 mW (1,406).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (0d484c0)
     - release 1.4 (28d311d)
   * - engine power, cells and macros
     - 23.810 mW: 15.783 and 8.026
     - 18.620 mW: 10.587 and 8.032
   * - engine routed cells, cell area
     - 35,452, 6,085.2 um2
     - 33,826, 6,068.7 um2
   * - top's own power, routed cells, cell area
     - 15.527 mW, 23,285, 4,435.7 um2
     - 15.844 mW, 23,702, 4,514.1 um2
   * - whole block (eight engines and the top)
     - 206.006 mW
     - 164.802 mW

The top's own power rose by 0.32 mW, 0.19 mW of it in 87 more tree buffers, and its hold buffers from 896 to 1,406, 774 of them on the view output's data inputs (529 in 1.3), which follow the engine's views. Its setup fell from +58.7 to +43.7 ps, on ``fab_in_valid`` into the fabric stage's gate. The engine's setup is +15.4 ps at SS on ``cfg_gain[7]``, against +35.8 ps in release 1.3.

On the same build, one after the other with nothing else on the machine: the engine's ``signoff run --release`` read SIGNOFF PASS with 29 checks in 19 minutes (``record`` 16 of 16 equal, mutants 26 of 30 with all five proofs finished), the top's SIGNOFF PASS with 30 checks in 28 minutes (``record`` 17 of 17 equal), and ``make handoff`` built 71 files (587 MB) in 4 minutes, every standalone SDC reading back with every object matched and no unconstrained endpoint.

.. code-block:: text

   clean: commit 28d311d, start 2026-12-27T15:21:43Z
   clean: make signoff exit 0 after 75 min, 2026-12-27T16:37:13Z
   clean: signoff --release view_engine exit 0 after 19 min, 2026-12-27T16:56:51Z
   clean: signoff --release dibr exit 0 after 28 min, 2026-12-27T17:25:26Z
   clean: make handoff exit 0 after 4 min, 2026-12-27T17:30:06Z

A clean clone of 6efb1ad (no build-affecting change after 28d311d) passed ``.ci/run`` with an empty ``HOME`` in 16 minutes beside the top's sign-off; the engine's mutant check there read 26 of 30 as well.

Not done or not checked: the engine's IR with the feed points of the other three columns of engines was not run on this release's engine; the fill's miter is random and covers the ``func`` mode only; the bitmap's gate mutants rest on the command's proofs and the project's reasoning, since the project's own SBY miter of one of them gave no verdict in two minutes.
