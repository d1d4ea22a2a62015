Tie rule of the fill: testbench runs
====================================

Release 1.2 changes the fill's tie: a hole whose two neighbors have equal depth codes takes the right neighbor's color in a keep-last view, by the rule of the frame that its line belongs to (Rendering function, Fill). The function page, the model and the testbench were changed first, and the new testbench was run on the RTL of release 1.1, which it must fail.

Release 1.1 RTL
---------------

Commit f389532 holds the new model and testbench and the RTL of release 1.1, unchanged since 0971fee. All eleven runs were made in both simulators, one after the other, with the project's targets:

.. code-block:: text

   make -k bench-verilator
   make -k -j2 bench-sim

.. list-table::
   :header-rows: 1

   * - run
     - Verilator 5.046
     - the simulator
     - ties shown in keep-first / keep-last views (``SUMMARY ties``)
   * - ``test=workload``
     - FAIL, 668 errors
     - FAIL, 668 errors
     - 747 / 668
   * - ``test=resets``
     - FAIL, 216
     - FAIL, 216
     - 65 / 205
   * - ``test=random_start``
     - FAIL, 6
     - FAIL, 6
     - 16 / 5
   * - ``test=aclken``
     - FAIL, 3
     - FAIL, 3
     - 7 / 3
   * - ``test=backpressure``
     - FAIL, 129
     - FAIL, 129
     - 117 / 129
   * - ``test=fill``
     - FAIL, 1,096
     - FAIL, 1,096
     - 1,122 / 1,096
   * - ``test=ties``
     - FAIL, 2,288
     - FAIL, 2,288
     - 2,224 / 2,224
   * - ``test=gap_overflow``
     - FAIL, 58
     - FAIL, 58
     - 42 / 58
   * - ``test=markers``
     - FAIL, 10
     - FAIL, 10
     - 6 / 10
   * - ``test=registers``
     - FAIL, 78
     - FAIL, 78
     - 82 / 78
   * - ``test=random``
     - FAIL, 88
     - FAIL, 88
     - 86 / 88

Every run fails in both simulators with the same count. The first mismatches of ``test=ties`` are at position 1 of the first wide frame, whose left neighbor is position 0 (red 0) and whose right neighbor is position 7 (red 7):

.. code-block:: text

   ERROR 469000 cycle 557 test=ties: view 1 frame 1 line 0 position 1 (pair 0, out at cycle 557): expected color 007abab3 mask 1, got color 000a91e1 mask 1
   ERROR 469000 cycle 557 test=ties: view 3 frame 1 line 0 position 1 (pair 0, out at cycle 557): expected color 007abab3 mask 1, got color 000a91e1 mask 1
   ERROR 554000 cycle 658 test=ties: view 1 frame 1 line 0 position 200 (pair 100, out at cycle 658): expected color 0eaee909 mask 1, got color 0c78947f mask 1
   ERROR 685000 cycle 813 test=ties: view 1 frame 1 line 0 position 510 (pair 255, out at cycle 813): expected color 1ff897ad mask 1, got color 1f862985 mask 1
   ERROR 2307000 cycle 2739 test=ties: view 1 frame 5 line 0 position 62 (pair 31, out at cycle 2739): expected color 03f5065a mask 1, got color 0388a87f mask 1

Position 200 is a tie whose right neighbor is a gap's closing pixel, and positions 510 and 62 sit beside a line's last position. A Verilator run of ``test=ties`` with ``+error_limit=100000`` printed all 2,288 mismatches: every one is a hole with the right mask and the left neighbor's color, 96 of them at position 1 and 32 against a gap's closing pixel, and all lie in the views that are keep-last in their own frame (odd views in frames of the first rule, even views in the others). The 88 errors of ``test=random`` equal its 88 ties in keep-last views.

To see that nothing else fails, the same testbench was run once in a scratch copy whose model filled every tie from the left, as release 1.1 does. All eleven runs passed there in the simulator on the same RTL. That copy is not kept.

Verilator pads the empty text in a mismatch message with blanks (``mask 1             , got``); the quotes above are from the simulator.
