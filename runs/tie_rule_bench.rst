Tie rule of the fill: testbench runs
====================================

Release 1.2 changes the fill's tie: a hole whose two neighbors have equal depth codes takes the right neighbor's color in a keep-last view, by the rule of the frame that its line belongs to (Rendering function, Fill). The function page, the model and the testbench were changed first, and the new testbench was run on the RTL of release 1.1, which it must fail.

Release 1.1 RTL
---------------

Commit 0bc0869 holds the new model and testbench and the RTL of release 1.1, unchanged since 0971fee. All eleven runs were made in both simulators, one after the other, with the project's targets:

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

Changed RTL
-----------

9bebbb8 keeps each line's rule in the engine's line queue and holds it for the fill from the head's ``sol`` pair to the line's end. It follows the testbench's commits, and on it the same commands gave BENCH PASS in all eleven runs in both simulators, with the ``SUMMARY ties`` counts of the table above.

The sign-off command's mutant check on 9bebbb8 (top level, the first run into build/signoff_top_fn) then left one control mutant of the new logic alive, 108: ``start`` inverted in the load of the rule bit of ``u_view7``'s line-queue entry 6. That entry then takes the rule as the line's last pair is popped instead of its first, which is the same rule. It differs only where the fill reads the entry before the line's last pair has been popped, on lines of about 500 pixels or more, and only when the entry held a line of the other rule before. ``test=ties`` had lines of 64 and 512 pixels alone. Its first part now sends two frames of 16 lines of 768 pixels with the rules swapped between them, so that every entry is loaded with one rule and then with the other, each time for a line whose fill starts early. Applied in a scratch copy to entries 0, 6 and 15 of every engine, the mutant failed the new ``test=ties`` in the simulator (928 errors each) and passed ``test=random``.

On the commit that holds this test, all eleven runs passed again in both simulators:

.. list-table::
   :header-rows: 1

   * - run
     - Verilator 5.046
     - the simulator
   * - all eleven runs
     - BENCH PASS
     - BENCH PASS
   * - ``test=ties``, ``SUMMARY ties``
     - 8,720 / 8,720 ties, 256 / 256 against a gap, 200 / 200 at position 1 and at a line end
     - the same

The workload still reads ``FIGURE line_cycles 3881`` and ``FIGURE throttle_cycles 137`` in both simulators, and the eleven Verilator runs took 17.8 s together. The new ``test=ties`` fails on the release 1.1 RTL too, with 8,792 errors in the simulator.

Wrong versions of the change were run in scratch copies of 9bebbb8 with the new testbench, to see that the testbench tells them from the right one:

.. list-table::
   :header-rows: 1

   * - version
     - ``test=ties``
     - ``test=random``
     - ``test=fill``
   * - the fill takes the rule of the frame being written, not its line's
     - FAIL, 1,008
     - FAIL, 80
     - PASS
   * - the fill takes its line's rule one pair late, at the pair after ``sol``
     - FAIL, 168
     - PASS
     - PASS
   * - the ``sof`` line is queued with the previous frame's rule
     - FAIL, 3,664
     - FAIL, 38
     - FAIL, 1
   * - the tie goes the other way in both rules
     - FAIL, 17,584
     - FAIL, 174
     - FAIL, 2,218
   * - the fill reloads the rule at every pair
     - FAIL, 1,712
     - FAIL, 2
     - FAIL, 103

The late version fails only at position 1 of the one-line frames whose rule differs from the line before, so only those frames guard the ``sol`` pair.

Sign-off checks
---------------

On 8e7782e the sign-off command's bench, coverage and mutant checks were run alone at each level, one level after the other, with four cores and other jobs on the machine (load 9 to 13):

.. code-block:: text

   signoff run signoff/view_engine.toml -j 4 --only bench,coverage,mutants --out build/signoff_engine_fn
   signoff run signoff/dibr.toml -j 4 --only bench,coverage,mutants --out build/signoff_top_fn

These runs were made before the configurations were split into base and changed design. The two files named then judged the changed RTL, as ``signoff/view_engine_eco.toml`` and ``signoff/dibr_eco.toml`` do now, whose function checks read the same design descriptions.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage (lines, branches)
     - mutants (all, control)
     - verdict
   * - engine, first run
     - 14 of 14
     - 494 of 494, 152 of 152
     - 24 of 30 (80%), 19 of 20
     - FAIL (mutants)
   * - engine, second run
     - 14 of 14
     - 494 of 494, 152 of 152
     - 25 of 30 (83.3%, 1 proved equivalent), 19 of 20
     - FAIL (mutants)
   * - top
     - 14 of 14
     - 794 of 794, 291 of 291
     - 29 of 30 (96.7%), 20 of 20 (1 proved equivalent)
     - PARTIAL, every check run passed

The engine's check fails its bar of 85% because the command's proofs of mutants 1 and 14, which finished on 9bebbb8 (26 of 30, PASS), did not finish here: their logs are empty, as in the earlier runs that read 24 or 25. The testbench catches the same 24 of 30 in all three runs, and the other survivors (6, 10, 21, 24 and control 95) are the listed ones. The engine's draw held no mutant in the tie logic, and the top's held one, 108, which ``test=ties`` catches.
