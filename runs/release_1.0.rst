Release 1.0: the clean run
==========================

Release candidate c4e6fcb was cloned into an empty folder and built there with an empty ``build/``, on the project's machine with no other run beside it. The run took these steps one after the other, 194 minutes in all:

.. list-table::
   :header-rows: 1

   * - step
     - command
     - time
     - verdict
   * - both levels to GDS, both sign-offs with ``--record``, flat timing, the project's own checks
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 134 min
     - FAIL (the engine's and the top's sign-off; flat timing and the checks pass)
   * - the engine's release bars
     - ``signoff run signoff/view_engine.toml --release``
     - 20 min
     - FAIL: ``ir`` alone (0.635%); the mutant check passed this time, 26 of 30 with two proved equivalent, and ``record`` found every figure equal to the record
   * - the top's release bars
     - ``signoff run signoff/dibr.toml --release``
     - 34 min
     - FAIL: ``levels`` alone (the engine's report fails); 28 checks pass and ``record`` finds every figure equal to the record
   * - hand-off views
     - ``make handoff``
     - 5 min
     - PASS: 71 files, 618 MB; each of the six SDCs reads back on the routed top with every object matched and no unconstrained endpoint

An earlier attempt on 9a3d0f6 stopped at its first sign-off, which was given ``--release`` and ``--record`` together (the command refuses that pair), and showed that a clean build reached neither the SRAM power views nor, for the top's floorplan, the engine's abstract; 4b9c269 and b339a1f mended the Makefile.

Sign-off
--------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1268 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   FAIL  ir           1 of 2 items passed, 1559 s
           fail drop/VDD: 0.63471 % (at most 0.6), 4.44 mV at g_bank_1__u_color_u_macro_clock_buffer (37.314, 32.67)
   SIGNOFF FAIL view_engine (not signed off): 25 passed; failed: mutants, ir
   FAIL  levels       0 of 1 items passed, 0 s
           fail view_engine: build/signoff/view_engine/report.json says FAIL
   SIGNOFF FAIL dibr (not signed off): 27 passed; failed: levels

Every other check passed at both levels. The engine read +24.3 ps setup and +7.9 ps hold, the top +39.8 ps and +2.7 ps. The top's IR drop read 0.70% (VDD) and 0.79% (VSS) against 1.4%, its mutant check 29 of 30 and 20 of 20, and both levels covered every line and branch. Figures of IR drop and power rest on the typical-only SRAM views and the specified macro power, so they are estimates.

The IR failure arose when the engine closed again on the split port budgets and one SRAM clock buffer landed at the end of a channel row, away from the grid's columns (View engine: IR drop and outline). The mutant check's figure rests on the command's own proofs of two equivalent mutants, which finish in some runs and not in others (doc/verification.rst).

Flat timing and own checks
--------------------------

Flat timing passed in both modes: setup +38.3 ps and hold +2.7 ps in ``func``, +172.8 ps and +2.7 ps in ``shift``, the fabric crossing +68.0 ps setup and +21.8 ps hold on its tightest legs, and all 1,584 engine ports inside their budgets. The project's own checks passed: the scan shift simulation of the engine's 4 chains and the block's 36, the four-state check (0 unknown control outputs after both resets), the targets (9 of 9), the feed points of both levels against the layout, and the port table against the integration notes.

After the release
-----------------

The IR failure is mended on main by c325e2b. On the engine rebuilt with it, the power and IR checks read 0.338% (VDD) and 0.298% (VSS), and the slack and electrical checks passed at +23.4 ps setup and +8.0 ps hold. The top, rebuilt around that engine in the build folder of the development runs, then lost the buffer of ``rst_n`` in timing repair and failed sign-off's electrical check on that port. e540250 keeps the port buffers through repair. The top built with both changes read, in the slack and electrical checks alone, +37.9 ps setup and +2.2 ps hold at 30,522 cells, with the flow's and sign-off's hold on every input-port path equal to 0.1 ps (worst +9.9 ps). Flat timing of that pair passed in both modes with every engine port inside its budget: setup +36.0 ps, hold +2.2 ps, ``shift`` +227.9 ps and +2.2 ps, the fabric +81.6 ps and +14.9 ps on its tightest legs, and ``in_pop`` at 604.8 ps of its 640 ps. These runs are not a clean ``make signoff``: the full sign-off of either level has not run on them.
