Closing the port budgets and the port-path hold
===============================================

Engine port budgets
-------------------

With 520 ps outside the engine for every port, flat timing at SS of the layout signed off at 8a554fb put 15 of 1,584 engine ports over their budget, every one of them served from the spine's center: ``in_pop`` of six engines up to 572.0 ps (``u_view6``) and ``in_data`` bits of ``u_view0``, ``u_view3`` and ``u_view7`` up to 542.2 ps. The engine's side of the same ports used at most 186 ps of its 297 ps (flat timing of the trial top around the same engine). The center's wires run up to half the die's width along the spine, while the view outputs are served beside each column and measured at most 307 ps outside.

The budgets were divided per port group rather than widened for all. The broadcast, configuration and status ports took 600 ps outside and 216.75 ps inside, and the engine was closed again on them (d327181). The frozen outline held, once the floorplan stopped sizing the core from the netlist, which the new constraints had grown by 19 um2 (593a1a7). Flat timing of the rebuilt layout (build of 63b1a1d) then found two ports over:

.. code-block:: text

   u_view3  in_pop  output  617.7  136.4  62.7  600.0  216.8  over
   u_view7  in_pop  output  612.1  133.5  71.2  600.0  216.8  over

The credit return passes the top's credit count after its wire, so it is an interface of its own: ``in_pop`` took 640 ps outside and 176.75 ps inside, where the engine had used at most 150 ps (5f7241e). Flat timing of the layout rebuilt on that (build of 76c3f01) found every one of the 1,584 engine ports inside its budget in both modes, with the largest outside shares below. ``in_pop`` of ``u_view0`` keeps only 4.6 ps of its 640 ps.

.. list-table::
   :header-rows: 1

   * - group
     - budget outside, ps
     - 520 ps for all (8a554fb)
     - split at 600 ps (63b1a1d)
     - ``in_pop`` at 640 ps (76c3f01)
   * - ``in_data``
     - 600
     - 542.2
     - 523.9
     - 529.3
   * - ``cfg_*``
     - 600
     - not over
     - 563.1
     - 518.1
   * - ``stat_*``
     - 600
     - not over
     - 518.7
     - 524.3
   * - ``in_pop``
     - 640
     - 572.0
     - 617.7
     - 635.4
   * - ``out_data``
     - 520
     - not over
     - 275.9
     - 251.3

Port-path hold
--------------

The RTL trial's layout read hold +2.4 ps in the flow and -7.0 ps at sign-off on ``src_data[71]``. The earlier record put this down to clock reconvergence credit. The reports of both on the layout of 8a554fb show no reconvergence credit on these paths in either, and that cause was wrong. Two things differ instead: the layout tool gives the port's driving cell 5.6 ps where sign-off gives 29.1 ps on ``src_data[36]``, and gives the first buffer 44.9 ps against 28.9 ps, and the two tools pick different registers at the mean clock arrival as the budget's reference pin. On that layout the flow read every port path worse than sign-off except a few, by a median of 3.2 ps, but the trial's layout read 9.4 ps better on ``src_data[71]``.

A uniform margin was tried first: 10 ps more hold uncertainty than the constraints' 8 ps at the 416 registers behind input ports (``scan_en`` and the engines left out). Applied from the clock tree on, it took the top to 32,061 cells, over its ceiling of 32,000 (63b1a1d); applied in the ECO round alone it gave 31,976 (5f7241e). On the layout of 63b1a1d sign-off (slack and electrical only) read +4.8 ps worst hold on port paths and the layout tool, without the margin, +12.1 ps; per port the two differed from 7.3 ps one way to 22.5 ps the other on ``src_data``. The margin kept the layout passing but did not make the readings agree.

The ECO round now takes its margins from OpenSTA, the timer that sign-off runs (76c3f01). It writes the routed layout, extracts it and times it at FF in the functional mode, one corner a session as sign-off does, and gives each register that the timer reads with under 30 ps of hold, or behind an input port, the difference to the layout tool's reading as hold uncertainty. The shift mode is left out of this reading, since the timer alone drops ``clk_axi``'s latency at the clock gate that ``scan_en`` holds open, which sign-off puts back. On the rebuilt layout (build of 76c3f01) the round read 7,471 registers, gave the largest margin 7.7 ps, and added 11 cells:

.. code-block:: text

   hold_reading: worst hold -4.6 ps over 449 ends of input-port paths, see .../eco_start.port_hold.tsv
   eco: 7471 registers read, 6795 of them with a hold margin, the largest 7.7 ps
   eco: setup slow wns 30.4 tns 0.0, hold slow wns 10.0 tns 0.0, setup fast wns 222.0 tns 0.0, hold fast wns 2.3 tns 0.0, ..., cells 31438
   hold_reading: worst hold 10.6 ps over 449 ends of input-port paths, see .../eco_port_hold.tsv

Sign-off (slack and electrical only, on that layout) read +10.6 ps worst hold on the same 425 port-path ends that both list, each within 0.1 ps of the flow's figure, and +2.7 ps worst hold over the whole top, on a scan path into the aligner.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - top cells
     - top setup / hold at sign-off, ps
     - engine setup / hold at sign-off, ps
     - flat timing
   * - 8a554fb, 520 ps for all
     - 30,200
     - +35.6 / +2.4
     - +55.8 / +3.5
     - 15 ports over
   * - 63b1a1d, split at 600 ps, margin from the tree on
     - 32,061 (over the ceiling)
     - +30.0 / +4.8 (slack only)
     - +25.3 / +4.7 (slack only)
     - 2 ports over (``in_pop``); setup +30.0, hold +5.7, fabric +71.5 / +30.7
   * - 76c3f01, ``in_pop`` at 640 ps, margins from sign-off's timer in the ECO round
     - 31,438
     - +39.8 / +2.7 (slack only)
     - +24.3 / +7.9 (slack only)
     - every port inside its budget in both modes; setup +38.3, hold +2.7, shift +172.8 / +2.7, fabric +68.0 / +21.8
