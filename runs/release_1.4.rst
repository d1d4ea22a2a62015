Release 1.4: the engine's power
===============================

Release 1.3's sign-off estimated 206.0 mW at TT on the sustained workload, 190.5 mW of it in the eight engines at 23.81 mW each. Release 1.4 accounts for the engine's power by unit and by kind, cuts it where it arises, and lays out both levels anew: the engine from ``rtl/`` under ``signoff/view_engine.toml``, and the top around it on release 1.3's floorplan and flow under ``signoff/dibr.toml``. The base and patch steps of releases 1.2 and 1.3 left the build (08c0320); release 1.3 builds from d1af1f7.

The power check's workload, window, corner and macro figures are those of release 1.3. ``git diff d1af1f7 -- signoff/view_engine.limits.toml signoff/view_engine_common.toml signoff/dibr.limits.toml signoff/dibr_common.toml tb/ constraints/`` is empty, so the figures before and after come from the same activity, limits and constraints.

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

The 120 spare flops stay on the ungated tree (0.18 mW with the other spares), and no threshold-voltage or macro-access change was made.

On t3 the sign-off command's slack, electrical and clocks checks passed (setup +15.4 ps at SS, hold +7.2 ps at FF, clock slew and port skew in their limits).
