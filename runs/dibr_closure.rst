Closing the port budgets and the port-path hold
===============================================

Engine port budgets
-------------------

With 520 ps outside the engine for every port, flat timing at SS of the layout signed off at 8a554fb put 15 of 1,584 engine ports over their budget, every one of them served from the spine's center: ``in_pop`` of six engines up to 572.0 ps (``u_view6``) and ``in_data`` bits of ``u_view0``, ``u_view3`` and ``u_view7`` up to 542.2 ps. The engine's side of the same ports used at most 186 ps of its 297 ps (flat timing of the trial top around the same engine). The center's wires run up to half the die's width along the spine, while the view outputs are served beside each column and measured at most 307 ps outside.

The budgets were divided per port group rather than widened for all. The broadcast, configuration and status ports took 600 ps outside and 216.75 ps inside, and the engine was closed again on them (d327181). The frozen outline held, once the floorplan stopped sizing the core from the netlist, which the new constraints had grown by 19 um2 (593a1a7). Flat timing of the rebuilt layout (build of 63b1a1d) then found two ports over:

.. code-block:: text

   u_view3  in_pop  output  617.7  136.4  62.7  600.0  216.8  over
   u_view7  in_pop  output  612.1  133.5  71.2  600.0  216.8  over

The credit return passes the top's credit count after its wire, so it is an interface of its own: ``in_pop`` took 640 ps outside and 176.75 ps inside, where the engine had used at most 150 ps (5f7241e). Every other group was inside its budget in that run, with the largest outside shares below.

.. list-table::
   :header-rows: 1

   * - group
     - budget outside, ps
     - 520 ps for all (8a554fb)
     - split (63b1a1d)
   * - ``in_data``
     - 600
     - 542.2
     - 523.9
   * - ``cfg_*``
     - 600
     - not over
     - 563.1
   * - ``in_pop``
     - 640 (600 in 63b1a1d)
     - 572.0
     - 617.7
   * - ``out_data``
     - 520
     - not over
     - 275.9

Port-path hold
--------------

The RTL trial's layout read hold +2.4 ps in the flow and -7.0 ps at sign-off on ``src_data[71]``. The earlier record put this down to clock reconvergence credit. The reports of both on the layout of 8a554fb show no reconvergence credit on these paths in either, and that cause was wrong. Two things differ instead: the layout tool gives the port's driving cell 5.6 ps where sign-off gives 29.1 ps on ``src_data[36]``, and gives the first buffer 44.9 ps against 28.9 ps, and the two tools pick different registers at the mean clock arrival as the budget's reference pin. On that layout the flow read every port path worse than sign-off except a few, by a median of 3.2 ps, but the trial's layout read 9.4 ps better on ``src_data[71]``.

The ECO round now repairs hold at the ends of input-port paths (416 registers, ``scan_en`` and the engines left out) with 10 ps more hold uncertainty than the constraints' 8 ps. Applied from the clock tree on, the margin took the top to 32,061 cells, over its ceiling of 32,000 (63b1a1d); applied in the ECO round alone it gave 31,976 (5f7241e).

On the layout of 63b1a1d, sign-off (slack and electrical only) read +4.8 ps worst hold on port paths and the flow, without the margin, +12.1 ps. Per port the flow read between 7.3 ps better and 22.5 ps worse than sign-off on ``src_data``, and up to 34.6 ps worse on the AXI4-Lite ports. The flow's and sign-off's worst port-path hold therefore do not agree within 2 ps: the margin keeps the layout passing at sign-off, but it does not make the layout tool read these paths as sign-off does.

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
   * - 5f7241e, ``in_pop`` at 640 ps, margin in the ECO round
     - see the release run
     -
     -
     -
