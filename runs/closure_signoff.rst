Both levels signed off: the clean run of 3e39650
================================================

Commit 3e39650 was cloned into an empty folder and built there with an empty ``build/``, on the project's machine. ``make signoff SIGNOFF_FLAGS=--record`` took 101 minutes and exited 0: both levels to GDS, the sign-off command on each with ``--record``, flat timing in both modes and the project's own checks, one after the other. The state is that of main after release 1.0 (c325e2b, e540250) with two more changes: a stage stamp now fails when one of its inputs is missing (ab657a0), and the engine's sign-off configuration sets ``patience = 8`` (3e39650).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - verdict
   * - engine to GDS, then its sign-off
     - about 30 min, the sign-off 19 min of it
     - SIGNOFF PASS, 27 checks passed
   * - top to GDS, then its sign-off
     - about 70 min, the sign-off 58 min of it (``drc`` the longest)
     - SIGNOFF PASS, 28 checks passed, ``levels`` among them
   * - flat timing, both modes, SS setup and FF hold
     - about 3 min
     - PASS in all four sessions; 1,584 engine ports timed, none over its budget
   * - the project's own checks
     - about 5 min
     - PASS: scan shift of 4 and 36 chains, four-state check, targets 9 of 9, feed points of both levels, port table

The CI run (``.ci/run`` with an empty HOME, on another clean clone of 3e39650) ran beside the top's sign-off at a lower priority and passed in 16 min 33 s; its engine mutant check read 26 of 30 (mutants 1 and 14 proved equivalent) and 19 of 20.

Release bars and hand-off
-------------------------

On the same build, after ``make signoff``, the sign-off command ran with ``--release`` at each level (nothing may be open, and every figure must equal its record in ``runs/signoff.csv``), and ``make handoff`` built the views for integration. This run is release 1.1 (doc/release_notes.rst).

.. list-table::
   :header-rows: 1

   * - step
     - time
     - verdict
   * - ``signoff run signoff/view_engine.toml --release``
     - 19 min
     - SIGNOFF PASS, 28 checks passed, ``record`` among them (16 of 16 figures equal); mutants 26 of 30 with both proofs finished
   * - ``signoff run signoff/dibr.toml --release``
     - 33 min
     - SIGNOFF PASS, 29 checks passed, ``record`` among them (17 of 17)
   * - ``make handoff``
     - 6 min
     - 71 files (572 MB); each of the six SDCs reads back on the routed top with every object matched and no unconstrained endpoint, with the sign-off run's worst slack (setup +37.91 ps at SS, hold +2.15 ps at FF in ``func``)

Sign-off
--------

Excerpts of both reports are in ``signoff/reports/``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 979 s
           all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1120 s
           drop/VDD: 0.33771 % (at most 0.6), 2.36 mV at clkbuf_leaf_34__09572_ (89.964, 32.13)
   SIGNOFF PASS view_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 3451 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dibr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` reads N/A in a clean clone, which has no locked limits beside it; CI compares the project with the lock in its own checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - view engine
     - top
   * - setup at SS, ``func``
     - +23.4 ps (``in_data[46]`` to its input register)
     - +37.9 ps (``u_core_status.stall_count``)
   * - hold at FF, both modes
     - +8.0 ps
     - +2.2 ps
   * - static IR drop at TT (estimate)
     - 0.338% VDD, 0.298% VSS (limit 0.6%)
     - 0.702% VDD, 0.786% VSS (limit 1.4%)
   * - power at TT (estimate)
     - 23.3 mW
     - 202.3 mW
   * - mutants, all and control
     - 26 of 30 (2 proved equivalent), 19 of 20
     - 29 of 30, 20 of 20 (1 proved equivalent)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - cells, synthesized and routed
     - 29,947 and 34,804
     - 17,418 and 30,522
   * - die
     - 14,517.6 um2 (122.202 x 118.800 um)
     - 145,523 um2 (538.974 x 270.000 um)
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

Figures of IR drop, power and paths through the SRAM macros rest on the typical-only SRAM views and the specified macro power, so they are estimates.

Flat timing
-----------

.. code-block:: text

   flat_timing func slow: PASS, worst setup slack 36.0 ps, TNS 0.0 ps
   engine ports: 1584 timed, 0 over their share or negative
   fabric fab_in to stage0: 81.6 ps
   flat_timing func fast: PASS, worst hold slack 2.2 ps, TNS 0.0 ps
   fabric fab_in to stage0: 14.9 ps
   flat_timing shift slow: PASS, worst setup slack 227.9 ps, TNS 0.0 ps
   flat_timing shift fast: PASS, worst hold slack 2.2 ps, TNS 0.0 ps

The largest outside shares per port group at SS (``build/flat_timing/func_slow.shares.tsv``): ``in_pop`` 604.8 ps of its 640 ps (``u_view5``), ``in_data`` 556.2 of 600 ps (``u_view0``), ``cfg_offset`` 544.3 of 600 ps, ``in_valid`` 523.2 of 600 ps, ``scan_in`` 464.4 of 520 ps, ``out_ready`` 291.3 of 520 ps.

Port-path hold, flow against sign-off
-------------------------------------

The top's ECO round read +9.9 ps worst hold over 449 ends of input-port paths (``build/dibr/eco_port_hold.tsv``, on ``src_data[4]``). The sign-off run's FF timing table (``build/signoff/dibr/timing/func/FF/sta.tsv``) lists 429 of those ends with the same start point; on each, the two figures differ by at most 0.05 ps, and both read +9.9 ps worst.

Own checks
----------

.. code-block:: text

   scan_shift_sim: PASS: 4 chains
   scan_shift_sim: PASS: 36 chains
   x_check: rst_n low for 8 clk edges, axi_rst_n low for 8 clk_axi edges, 757 samples to edge 81, 0 unknown
   targets: engine utilization at the floorplan: 53.9% (scan netlist and macros over the core), limit 54% +- 2: PASS
   targets: engine utilization after placement: 55.9% (cells with taps, and macros, over a 120.042 x 116.640 um core), limit reported: REPORT
   targets: engine utilization after routing: 57.9% (cells with taps, and macros, over a 120.042 x 116.640 um core), limit reported: REPORT
   targets: top cells: 30522 (191% of the planned 16000, taps and fill left out), limit at most 32000: PASS
   targets: PASS: 9 of 9 met
   check_sources: PASS, 2520 points in 2 nets
   check_sources: PASS, 968 points in 2 nets
   port table: 3118 rows, 1559 ports, 0 rows without a delay or exception, build/handoff/ports.tsv

The top's cells
---------------

Counted by instance name in the routed netlists, the top of release 1.0 (c4e6fcb) and that of this run differ only in buffers that the layout adds, while synthesis gave the same 17,418 cells to both:

.. list-table::
   :header-rows: 1

   * - buffers
     - release 1.0
     - 3e39650
   * - hold repair (``hold*``)
     - 3,621
     - 2,420
   * - timing repair (``rebuffer*``)
     - 3,994
     - 3,675
   * - slew and load repair (``load_slew*``)
     - 5,435
     - 5,379
   * - clock tree (``clkbuf*``)
     - 769
     - 635
   * - port buffers (``input*``, ``output*``)
     - 174
     - 961
   * - all cells, taps and fill left out
     - 31,438
     - 30,522

The port buffers are kept through repair since e540250. The engine's layout changed in between (c325e2b moved its SRAM clock buffers), and with it the clock arrival and port timing that its abstract gives the top; the hold buffers follow that, but the path from one to the other was not traced. The development build of e540250, whose design and flow inputs are the same, gave the same 30,522 cells and the same slack, so the build repeats.
