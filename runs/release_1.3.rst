Release 1.3: the top's layout-added cells
==========================================

Release 1.2 routed the top at 31,920 cells against its ceiling of 32,000, while synthesis gives 17,418 and the eight engines. Release 1.3 accounts for every cell that the top's layout adds, cuts those that no wire or path needs at their cause, and lays the top out anew around release 1.2's changed engine, which does not change. The testbench, the RTL of both levels, the constraints and the sign-off limits are those of release 1.2: ``git diff 0c49a9c`` shows no change under ``rtl/``, ``tb/``, ``constraints/`` or in the limits and common sign-off files, and no constraint, uncertainty, derate, transition limit or port budget was loosened.

The account
-----------

``scripts/cell_account.py`` (``make account-dibr``) reads the routed DEF, the synthesized netlist, the DEFs of the stages (placed, clocked, routed, ECO), the cells' LEF and the slow Liberty. A cell is added if the synthesized netlist does not hold it; taps, end caps and fillers are left out. Each added cell is given:

- a net group, from the pins that its nets reach through other cells, nearest first: the ports by name, the engines' pins by name (``in_valid`` and ``in_data`` broadcast, ``cfg_*`` configuration, ``in_pop``, ``out_valid``, ``out_ready`` and ``stat_*`` credits and aligner control, ``out_data`` and ``out_marker`` view outputs), scan pins (``SI``, ``SE``), clock pins, clock-gate enables, and else the register's module and name;
- a reason, from the step that inserted it (its name, and the first stage DEF that holds it): port buffers are port isolation; clock-tree buffers and the engines' clock balance buffers are tree; spares and their ties are spare; hold buffers hold; the buffers of ``repair_design``, and those of the placer's own repair (in the placed stage), are capacitance where the net without its repeaters loads its driver over the limit, else slew; buffers and gates of setup repair are setup. No net has a fanout limit, so fanout stays empty.

For each group it gives the nets as synthesized (repeaters taken out), their length (half perimeter of their pins on the placement) and pin load, and the repeaters that the transition limit (the kit's 320 ps; the constraints set none tighter) and the fastest spacing call for with BUFx4 on the flow's wire estimate (32.3 ohm/um, 0.173 fF/um): a stage of at most 217 um or 107 fF, and a repeater every 112 um for the fastest wire. The model gives every net a BUFx4 as its driver; a register's QN drives less, which is part of why repair buffers more than the model's figure on the fabric's legs. A cell that it cannot assign fails the account, as do more routed cells than the release's target (``make test-cell-account`` shows both on ``tests/cases/cell_account``).

Release 1.2's own routed top (the clean build of 0c49a9c) accounts to 14,556 added cells and 54 synthesized cells removed (31,920 routed), every cell assigned. It replaces the count by instance name in the release 1.1 record, whose classes left about 900 cells of 1.2 unassigned:

.. code-block:: text

   group                        slew   cap  fanout  setup  hold  port  tree  spare  added
   broadcast                    1244     1       0      9     0     0     0      0   1254
   configuration                 981    27       0      3    51     0     0      0   1062
   credits and aligner control   254     0       0    164     9     0     0      0    427
   view outputs                 1553   119       0     12   477   501     0      0   2662
   source and AXI4-Lite ports    241     0       0      0   113   129     0      0    483
   fabric                       3250     0       0      0     4   289     0      0   3543
   scan                          797   885       0     19  2094    44     0      0   3839
   resets and enables             50     0       0      0     4     2     0      0     56
   clocks                          0     0       0      0     0     0   702      0    702
   spare cells                     0     0       0      0     0     0     0    528    528
   all                          8370  1032       0    207  2752   965   702    528  14556

   by stage: placed 3,679 slew, 469 capacitance, 965 port, 528 spare; clocked 106 setup, 1,774 hold,
   694 tree; routed 4,691 slew, 563 capacitance, 101 setup, 964 hold; ECO 14 hold

   what the wires need       nets  length um  longest um  load fF  for transition  fastest  repair added
   broadcast                  174     45,331         532       66             170      340          1254
   configuration             1049     35,089         532      602              52      134          1011
   credits and aligner ctl    548      7,594         419      300              10       29           418
   view outputs              2590    156,749         258     5670             136      268          1684
   source and AXI4-Lite       319     22,831         152      376               0        0           241
   fabric                     867     92,896         156     1746               0        0          3250
   scan                      8117    102,940         659    19379             103      145          1701
   resets and enables          94      2,647         397      260               3       11            50

Repair (slew, capacitance and setup) added 9,609 cells where the transition limit calls for about 474 repeaters and the fastest wires for about 930. The repair after global routing alone added 5,246 of them: the layout tool buffered 4,871 nets into or over the engines against crosstalk, which no limit of the constraints or of sign-off asks for, to edges of about 72 ps (the tool's own messages are in ``tools/logs/dibr_layout.txt``).

The 1,200 hold buffers between releases 1.0 and 1.1
-----------------------------------------------------

Two changes separate 1.0 (c4e6fcb) and 1.1 (3e39650) at the layout: the engine's SRAM clock buffers moved (c325e2b) and the top's port buffers were kept through repair (e540250). Each commit was checked out into its own folder and built to the top's ECO stage (``make eco-dibr``); both rebuilt their releases cell for cell (31,438 and 30,522 cells). The two other layouts used the same builds with the top's placement script changed by the one line of e540250: the 1.0 engine with the port buffers kept, and the 1.1 engine with them free. Each went through the account:

.. list-table::
   :header-rows: 1

   * - top layout
     - routed cells
     - hold buffers
     - scan inputs of the aligners' entries / of the view output
     - view output's data inputs
     - hold buffers by stage, clocked / routed / ECO
   * - 1.0 engine, port buffers free (release 1.0)
     - 31,438
     - 3,621
     - 1,321 / 750
     - 655
     - 2,490 / 1,120 / 11
   * - 1.0 engine, port buffers kept
     - 29,969
     - 1,455
     - 386 / 456
     - 49
     - 1,252 / 131 / 72
   * - 1.1 engine, port buffers free
     - 30,765
     - 1,873
     - 272 / 705
     - 322
     - 1,677 / 108 / 88 (the ECO round left hold at -3.0 ps)
   * - 1.1 engine, port buffers kept (release 1.1)
     - 30,522
     - 2,420
     - 665 / 683
     - 439
     - 1,934 / 357 / 129

Either change alone moved the hold buffers by 1,700 to 2,200, and both together by 1,201: the effects do not add. The buffers that move are on the scan inputs of registers behind clock gates (the aligners' entries and the view output's two halves), 842 to 2,071 of the hold buffers in each layout, and on the view output's data inputs. The clock tree gives each clock gate a subtree of its own, whose arrival at the fast corner differed by up to about 35 ps from its neighbours' on the chain (a path into ``u_view_output.view_data[290]``: launch 239.5 ps, capture 271.3 ps), and the chains, stitched by place, went from one subtree to another at about every second link. Every new tree shifts these arrivals, and with them the links that miss hold: that, not either change as such, moved the 1,200 buffers. The cut follows (scan order below).

Causes, confirmed or rejected
-----------------------------

- Broadcast: its structure stays (four cycles, one register at the spine's centre). In 1.2 it took 1,254 added cells, 1,244 of them slew buffers of the crosstalk cures, against about 170 repeaters that the transition calls for. With the cures and the placer's repair off it takes 389 (177 slew, 211 setup), so no structural change has an account that shows a net cut; the copy of its register per half, tried on the way to release 1.1, added 822 cells (run record "Top level on the reshaped engine"). The locked testbench's line time at FIFO depth 8 covers the latency.
- Configuration: single-cycle, unchanged. 1,062 added cells in 1.2, 418 now; flat timing holds every ``cfg_*`` port to its 600 ps budget.
- Repair: confirmed, in two parts. The crosstalk cures (5,246 buffers after global routing, above) are turned off by the layout tool's own setting (``tools/dibr_layout.tcl``). The placer's own repair inside timing-driven global placement, which the layout tool says goes to the clock and to the limits of slew, load and fanout, buffered beyond what the limits and the paths needed: on 1.2's floorplan it left about 3,840 buffers at placement, four or five repeaters on fabric legs of about 270 um where the transition limit calls for about one, on paths with over 100 ps of slack. ``global_placement -keep_resize_below_overflow 0`` keeps its timing weights and drops its repair, and ``repair_design`` and the later ``repair_timing`` work to the limits and the paths that miss: against X3, X5 below has 2,183 fewer limit buffers at placement, 553 more setup and 110 more hold cells, and 1,266 fewer cells in all. The buffer sizes on offer are unchanged (BUFx2 to BUFx16f; the x1p and xp sizes are barred for all levels), and repair sizes before it buffers.
- Setup reading: the layout tool and sign-off's timer (OpenSTA, ``make setup-reading-dibr``) read each stage of the development build's top as follows, both with the constraints' derates of 1.05 and 0.95 (tool / timer, ps): placed -256.3 / -255.9 on the flow's wire estimate with ideal clocks (the engines' clock insertion counts against the paths into them until the tree stands); clocked +31.8 / +32.2; routed and ECO +47.7 / +58.7, the tool's extraction reading 11 ps worse. Before each repair the two agree within 0.4 ps; after extraction the tool is the pessimistic one, so its repair does not leave setup misses for sign-off.
- Hold: confirmed on the scan chains (above). The ECO round's per-register margins (up to 13.1 ps, on 7,124 registers) added 14 to 27 buffers in each layout, not the cause. The engines' clock pins are balanced to the top's registers by two buffers each (16 cells, tree). A run with the flow's hold margin at 0 instead of 5 ps, on top of the scan order, gave 23,844 cells against 23,813 and setup +15.5 ps against +40.2 ps: no cut, so the margin stays.

Attempts
--------

Each experiment laid out the top from release 1.2's floorplan with the base engine's views (development build, ``build/exp``), through the ECO round; figures are the layout tool's after the ECO round (setup SS, hold FF), and the account's added cells.

.. list-table::
   :header-rows: 1

   * - experiment
     - change
     - routed cells
     - setup / hold ps
     - added: slew, capacitance, setup, hold, port, tree, spare
   * - 1.2 (0c49a9c)
     - none
     - 31,920
     - +40.0 / +2.7
     - 8,370, 1,032, 207, 2,752, 965, 702, 528
   * - X1
     - crosstalk cures off
     - 26,177
     - +52.6 / +2.9
     - 3,019, 407, 538, 2,520, 1,299, 913, 528
   * - X2
     - X1, and the placer's repair off
     - 26,310
     - +24.5 / +2.2
     - 1,212, 204, 657, 4,196, 1,329, 775, 528
   * - X3
     - X1, and the scan chains in clock-net order
     - 23,813
     - +40.2 / +2.4
     - 3,088, 443, 331, 206, 1,300, 904, 528
   * - X4
     - X3, and the flow's hold margin 0
     - 23,844
     - +15.5 / +2.1
     - (not run through the account)
   * - X5
     - X3, and the placer's repair off
     - 22,547
     - +45.6 / +2.2
     - 1,151, 224, 884, 316, 1,329, 721, 528

X2 cut the slew buffers but added hold buffers: the placer's repeaters had served as delay on the scan links between clock subtrees. With the chains in clock-net order (X3) that need is gone, and X5 takes both cuts. The input ports get a buffer each once the cures are off (428 against 93 in 1.2), which sign-off's ``electrical`` check asks for.

The release's flow is X5 around the changed engine's views (commits 9ab74bd, d611bae): 23,285 cells in the development build, setup +47.7 ps and hold +2.6 ps in the layout tool, the account 1,139 slew, 217 capacitance, 977 setup, 896 hold, 1,329 port, 828 tree and 528 spare. The engine's views change the tree and the hold that the view output's data inputs take (568 there, against 169 in X5).

The account at each stage of that layout (each stage's DEF with the stages before it; every cell assigned at each):

.. code-block:: text

   stage     routed cells  added  slew  cap  setup  hold  port  tree  spare
   placed          20,723   3309  1230  222      0     0  1329     0    528
   clocked         22,378   5004  1104  219    754   242  1329   828    528
   routed          23,258   5887  1139  217    977   869  1329   828    528
   ECO             23,285   5914  1139  217    977   896  1329   828    528

The top's floorplan
-------------------

The top's floorplan stage takes the same netlist, script and engine LEF as in release 1.2 (the changed engine's LEF is the base's, which the abstract step compares). On the development build, the routed top's die (538.974 x 270.000 um), its 1,357 pins (shapes and places) and the eight engines' places and orientations equal those of 1.2's routed top; a one-off comparison of the two DEFs' DIEAREA, PINS and engine components. The sign-off's ``[frozen]`` table holds the final layout to the floorplan's ports, pins, pin order and outline.

Release run
-----------

Each attempt cloned main at its commit into an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` (``SIGNOFF_JOBS=8`` in the last, for the top's sign-off):

.. list-table::
   :header-rows: 1

   * - commit
     - what happened
   * - cc66504
     - Stopped by its id during the engine's sign-off, to take in 1606ce5 (comments on the repair's limits in the top's scripts).
   * - 1606ce5
     - The engine's sign-off read SIGNOFF OPEN, 27 checks passed, mutants open on the listed row (24 of 30, neither proof finished), beside the development build's DRC and flat timing. Stopped by its id and started again with the machine otherwise quiet.
   * - 1606ce5, again
     - The engine's sign-off read SIGNOFF OPEN again on the listed row alone (24 of 30, the logs of the proofs of mutants 1 and 14 empty). The top's step then stopped: the changed engine's abstract compares its LEF with the base's, which the build had made only for the top in 1.2 and no longer made (fixed in 0d484c0). Stopped by its id.
   * - 0d484c0
     - The release run, below.

The run of 0d484c0 started at 06:53 UTC. Its base engine, patch and changed engine were byte for byte those of release 1.2's run of 0c49a9c (final DEFs and slow view compared by hash), and its top's final DEF and netlist byte for byte those of the development build.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - figures
   * - changed engine, ``signoff/view_engine_eco.toml`` (31 minutes)
     - SIGNOFF OPEN: 27 passed, ``mutants`` open on its listed row alone
     - mutants 24 of 30 (the proofs of mutants 1 and 14 left empty logs) and 19 of 20; setup +35.8 ps SS, hold +7.4 ps FF; IR 0.254% VDD, 0.285% VSS (estimate, limit 0.6%); 23.8 mW (estimate); coverage 100% and 100%; ``frozen`` PASS (ports, pins, pin order, outline, placement and clock tree unchanged; cells_added 84, cells_removed, cells_resized and cells_moved 0, nets_rerouted 251); ``equiv``, ``rtl``, ``gatesim``, ``drc`` and ``lvs`` PASS; 30,151 cells synthesized, 35,452 routed. The same figures as in release 1.2.
   * - top, ``signoff/dibr_eco.toml`` (8 jobs)
     - SIGNOFF OPEN: 28 passed, ``levels`` open, since it takes the engine's OPEN
     - setup +58.7 ps at SS; hold +3.8 ps at FF (``src_data[58]`` into the source stage); IR 0.717% VDD, 0.804% VSS (estimate, limit 1.4%); 206.0 mW (estimate), of which the top's own 15.53 mW (1.2: 16.67 mW); cell area 4,435.7 um\ :sup:`2` (1.2: 5,121.0); 23,285 cells; mutants 29 of 30 and 20 of 20; coverage 100% and 100%; ``frozen`` PASS against the floorplan (ports, pins, pin order, outline 0 changes; the command counts cells_added 5,914 and cells_removed 47, the account's figures); DRC and LVS pass; clock skew 34.6 ps, clock slew 27.3 ps
   * - flat timing, both modes
     - PASS in all four sessions
     - ``func`` setup +39.4 ps at SS, hold +6.5 ps at FF; ``shift`` +258.7 ps and +6.5 ps; all 1,584 engine ports inside their budgets in every session, the largest shares 556.7 ps of 600 (``cfg_line_width``), 552.1 ps of 640 (``in_pop``), 499.1 ps of 600 (``in_data``); fabric crossing +116.4 ps setup and +9.5 ps hold on its tightest legs; every ``cfg_*`` port inside its single-cycle 600 ps budget
   * - own checks
     - PASS
     - scan shift of 4 chains (2,293 or 2,294 flops) and 36 chains; four-state check (0 unknown); targets 9 of 9 (top cells 23,285 of at most 32,000, channels 8.022 to 8.070 um, SLVT 0% at both levels, engine utilization 53.9% at the floorplan, 56.7% placed and 58.7% routed, die aspect 1.996, fabric stages at 0.251 and 0.751 of the width); feed points of both levels; port table (3,118 rows, none without a delay or exception); the cell account (23,285 routed cells against the target of 28,000, every cell assigned); the mutant proofs and their failing cases

``make signoff`` ended at 08:49 UTC (116 minutes) with no ``make`` error: each sign-off run exits 0 on SIGNOFF OPEN. ``--record`` wrote the top's new figures to ``runs/signoff.csv`` (cell area, hold and setup slack, power and wire length of ``dibr_eco``); the engine's row is unchanged.

On the same build:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - notes
   * - ``signoff run signoff/view_engine_eco.toml --release``, 8 jobs, beside the top's layout and sign-off
     - SIGNOFF FAIL, 28 passed, mutants failed (31 minutes)
     - 24 of 30, neither proof finished; ``record`` 16 of 16 equal
   * - the engine's sign-off again, 8 jobs, into the folder that the top's ``levels`` reads (make's own kept beside it), beside the last of make's own checks
     - SIGNOFF OPEN, 28 passed, mutants open on the listed row (28 minutes)
     - 24 of 30, neither proof finished; ``record`` 16 of 16 equal
   * - ``signoff run signoff/dibr_eco.toml --release``, 8 jobs
     - SIGNOFF FAIL, 29 passed, ``levels`` failed (46 minutes)
     - ``levels`` reads the engine's OPEN, which ``--release`` does not take; every other check passed, ``record`` 17 of 17 equal, ``frozen`` 4 of 4, DRC and LVS
   * - ``make handoff``
     - built (17 minutes)
     - 71 files, 607 MB, listed in ``manifest.tsv``; flat timing ran again inside it, since the engine's second sign-off had written its parasitics anew, and passed as above; each of the six standalone SDCs (``func`` and ``shift`` at SS, TT and FF) reads back on the routed top with every object matched and no unconstrained endpoint (``func`` setup +58.74 ps at SS)

A clean clone of 60ad860 passed ``.ci/run`` with an empty home folder in 27 minutes beside the top's ``--release`` run (the engine's mutant check open on its listed row there too, exit 0).

The constraints are release 1.2's (``git diff 0c49a9c -- constraints`` is empty), and so are the limits, the common sign-off files, the RTL and the testbench. Report excerpts: ``signoff/reports/view_engine_eco.txt`` and ``dibr_eco.txt``.
