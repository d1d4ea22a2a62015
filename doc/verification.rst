Verification
============

The top-level testbench (``tb/dibr_tb.sv``) drives the source, the view port, the AXI4-Lite slave and the fabric bus of one ``dibr`` instance, and checks every view pair, marker, register response and fabric beat against the reference model (``model/dibr_model.sv``), which implements :doc:`function` and :doc:`interface`. It was written from those pages alone. Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog.

Sustained workload
------------------

The sustained workload measures throughput and gives the activity for power. It is fixed here and is not changed to meet the bound.

- One frame of 4 lines of width 7,680. ``src_valid`` is high in every cycle and ``view_ready`` in every cycle.
- View *N* has gain 112, 80, 48, 16, -16, -48, -80, -112 for *N* = 0 to 7 (±448 pixels at depth code 1,023), offset 0, and the default occlusion rule (keep-first for views 0 to 3, keep-last for 4 to 7).
- Source depth before noise, per pixel *x*, the same on every line:

  .. list-table::
     :header-rows: 1

     * - pixels
       - depth
     - * elsewhere
       - 96, background
     - * 800 to 1,945
       - 960, near object A
     - * 1,946 to 1,999
       - falling by 16 a pixel from 944 to 96, the right side of A as a slope
     - * 3,000 to 4,199
       - 384 + (*x* - 3,000) × 256 / 1,200, rounded down, a slanted object
     - * 5,600 to 5,653
       - rising by 16 a pixel from 112 to 960, the left side of C as a slope
     - * 5,654 to 6,799
       - 976, near object C

  The slopes move the disparity by 7 positions a pixel in views 0 and 7, so that without noise every pair there lands 8 positions apart, in one bank and two words. View 7 stalls on most pairs of A's slope and view 0 on most pairs of C's, at opposite ends of the line.
- Noise: a 16-bit Fibonacci LFSR with taps 16, 14, 13 and 11, seeded with 0xACE1 at the frame start, steps before each pixel's draw, so the seed itself is never drawn. The register's value modulo 13, minus 6, is added to the depth, which is then clamped to 0 to 1,023.
- Color of pixel *x* on line *y*: R = *x* mod 1,024, G = (*x* / 8 + 64 *y*) mod 1,024, B = the depth before noise.

The run prints ``FIGURE line_cycles N``, the longest interval in cycles between the last pairs of two consecutive lines at ``view_data``, and ``FIGURE throttle_cycles N`` from the ``THROTTLE`` register. The bound is 4,500 cycles. The script ``scripts/fifo_depths.sh`` runs the same workload at FIFO depths 8, 16 and 32 and records both figures for each in ``runs/``.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - sustained workload above, line time, throttle count, power activity
   * - ``test=resets``
     - each reset alone in mid-traffic with fabric traffic and AXI4-Lite transfers in flight, an access in the first cycle after each reset ends, each reset at its minimum length, both together, the core reset in each cycle of an AXI4-Lite write and read, ``BVALID`` and ``RVALID`` low in the cycle after ``axi_rst_n`` falls
   * - ``test=random_start``
     - resets at minimum length from a random state of every register, then traffic
   * - ``test=aclken``
     - ``s_axi_aclken`` starting on either parity of ``clk``, register traffic on both
   * - ``test=backpressure``
     - long ``view_ready`` low periods at the window limit, random ready, each engine in turn out of credits alone through a bank conflict on every pair, frames of 256, 1,024 and 2,048 pixels with every engine alike, drained after a full stall, and drains of three-line frames of 64 pixels with a bank conflict in every other pair, the view port stopped after 1 to 40 pairs, and a drain after a gap that waits for an earlier line's entries: two lines of 288 pixels, the first with seven gaps whose spans end near its end, the second with 26, the last in its second-last pair, so that the table is full with seven of the first line's entries, and the view port stopped from before the frame until 150 cycles after its last pair, and the same drain where each of the first line's six gaps holds a hole that takes its color from it and the second line opens 26 gaps and one more in its second-last pair
   * - ``test=fill``
     - wide disocclusions in keep-last views, a line start with large positive disparity, consecutive lines with large positive disparity at the line start, a curved object edge that opens many gaps, holes contested between neighboring gap-table entries, gaps with equal ends, a span clipped to an odd start, and in all eight views a line of 14 gaps after one that ends with 20 whose spans the output has not yet passed
   * - ``test=ties``
     - holes whose neighbors tie in depth, in views of both rules: at position 1 with position 0 as the left neighbor, beside the last position, in mid-line, and with a gap's closing pixel as the right neighbor, in two frames of 16 lines of 768 pixels with the rules swapped between them. Each line's fill starts before its last pair is popped, and every line-queue entry is loaded with one rule and then with the other. Then one-line frames of 64 pixels whose rule flips in every view at each frame, while ``view_ready`` is low in about three cycles of four and in longer spells, so that the engines still hold the lines of several earlier frames. Two core resets fall between such frames with earlier lines inside
   * - ``test=gap_overflow``
     - more open gaps than table entries in every view: ``GAP_FULL`` set, every other pair checked, each view's flag kept across writes that clear nothing and across AXI4-Lite resets, then cleared alone
   * - ``test=markers``
     - malformed markers: short and long lines, stray ``sof`` and ``eof``, data before the first ``sof``; ``SRC_MARKER`` and the recovery
   * - ``test=registers``
     - every register's reset value, access and response, byte strobes, illegal widths, a write and a read together, commits against frame starts, settings changed between frames with no gap, an AXI4-Lite reset in mid-frame
   * - ``test=random``
     - random gains, offsets, rules, widths and pictures with random source and sink handshakes, ties in views of both rules

The fabric bus is driven with random beats in every run, and every beat is checked at exactly two cycles.

A tie shows its side only where the two neighbors differ in color. The model marks such holes, and every run prints their count by rule on a ``SUMMARY`` line. ``test=random`` and ``test=random_start`` fail when the views of either rule met none, and ``test=ties`` fails when either rule missed one of its cases. Holes of a line that may have overflowed the gap table are not compared, since their color is undefined.

The model takes each line's occlusion rule, for the store and for the tie, from the committed set that the core loaded when the source accepted the frame's ``sof`` pair. The engine takes the rule as that pair leaves its FIFO, which no port of the top shows. The two agree because the top holds ``cfg_*`` from the cycle in which the pair enters the engine until the next ``sof`` pair enters (:doc:`interface`, View engine partition). The model relies on that rule and the testbench does not check it.

Every run also checks the frame drain of :doc:`interface` (View port): from a rise of ``view_ready`` that qualifies to the frame's last pair, a pair must be transferred in every cycle. The runs of the engine's sign-off bench check in the clean ``make signoff`` of 54a07e5 met 103 such drains (47 in ``test=backpressure``, 24 in ``test=random``, 18 in ``test=ties``, 8 in ``test=random_start`` and 6 in ``test=fill``), none with an idle cycle.

Unit checks
-----------

The fill's ring of slots is compared with release 1.3's delay line, kept as ``tests/fill/engine_fill_shift.sv``, by a miter testbench (``tests/fill/fill_miter_tb.sv``, ``make test-fill-miter``). The ring sends pairs on at other cycles than the delay line, whose flushes left empty slots, so the miter compares the two units' results in order rather than cycle by cycle. Both units take the same arriving pairs in the same cycles: lines of 32 to 80 pairs and some of 200 to 600, bubbles, credits, written and unwritten pixels, keep-first and keep-last lines, and resets in mid-stream. Each unit has its own model of the gap table's five search steps, moved by its own steps, and its own line rule, taken from the first line that it has not begun to send. A gap entry is rewritten at random only while no pair held by either unit refers to it. Results that one unit sent beyond the other at a reset are dropped and counted. At the end both units drain, and their counts must match the pairs sent. In every cycle the miter also checks the ring's credit rules: no arrival into a full ring without a credit, every pair sent covered by a credit or a flush, a flush whenever a line end is held and credit allows, and ``room`` high whenever the ring cannot fill. Five seeds of 1,000,000 cycles each pass, and the run fails if any of its listed cases (flushes, unused credits, wraps of the head, a right neighbor near, far and absent, gap entries, both rules, arrivals into a ring with room) goes uncovered. ``make test-fill-miter-bad`` runs it on a copy with the head select one slot off and expects the mismatch. Search results are drawn at random, so the lifetime of a gap entry until its pair leaves is checked by the engine's testbench, not by the miter. The miter covers the ``func`` mode only.

Coverage and mutants
--------------------

The runs reach every line and branch of the RTL. The sign-off command's coverage check, run alone at each level, gives 546 of 546 lines and 178 of 178 branches in the engine and 846 of 846 lines and 317 of 317 branches at the top, in the clean ``make signoff`` of release 1.5. Every run of both benches passed there.

The command's mutant check was run alone at each level with this testbench:

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
   * - build/signoff/mut-dibr
     - 29 of 30 (96.7%), none proved equivalent
     - 20 of 20, 1 proved equivalent
   * - build/signoff/mut-view_engine
     - 25 of 30 (83.3%, below the bar of 85%), 1 proved equivalent
     - 19 of 20 (95%)
   * - build/signoff/mut-view_engine-2
     - 25 of 30 (83.3%), 1 proved equivalent
     - 19 of 20 (95%)
   * - build/signoff/mut-view_engine-3
     - 24 of 30 (80%), none proved equivalent
     - 19 of 20 (95%)

The engine's check failed its bar in all three runs, and the testbench catches every mutant that it caught in the full sign-off run (build/signoff/view_engine, 26 of 30 with mutants 1 and 14 proved equivalent). The difference lies in the command's own proofs. Engine mutant 1 (bit 0 of the constant in ``$signed(behind0) > 0``, ``rtl/engine_gap_table.sv`` line 133) was proved equivalent in the full run in under a second, and in these runs its proof stopped before a verdict, so it counted as a survivor. In mut-view_engine-3 the same happened to mutant 14 (bit 3 of the clamp's sum, ``rtl/engine_disparity_clamp.sv`` line 14), a purely combinational proof. Other jobs were running on the machine during all three runs. Neither mutant can be caught by a test, since the command has proved both to change no output, and the engine's figure stays open until a run lets both proofs finish.

The command's proofs are given more time since then: the engine's configuration sets ``patience = 4``, which multiplies its time-outs. Run alone on a quiet machine with that setting, the engine's check caught 26 of 30 (mutants 1 and 14 proved equivalent) and 19 of 20 in control, and passed. Beside other jobs it read 24 of 30, with neither proof finished, and in the full sign-off of release 1.0 (c4e6fcb, clean build) it read 25 of 30, with mutant 14 proved and mutant 1 not, and failed. The top's check read 29 of 30 and 20 of 20 in that run. The engine's figure therefore rests on the command's proofs and stays at its bar.

In the runs that read 24 or 25, the logs of the unfinished proofs are empty and were closed in the second that they were opened; where the proofs finished, each took 13 to 19 s. The proofs' own CPU limit (20 s) is the same at every patience, so the time-out that stopped them is another of the command's, which patience multiplies. From 3e39650 the engine's configuration sets ``patience = 8``. The clean ``make signoff`` of 3e39650 then read 26 of 30 with both proofs finished, and so did the CI run of the same commit, which ran beside that sign-off, and the ``--release`` run on that build (runs/closure_signoff.rst). Three runs are no proof that the figure can no longer fall: it still rests on the command's proofs, and the testbench alone catches 24 of 30.

With the tie rule (8e7782e), the checks were run alone at each level with ``--only bench,coverage,mutants`` and four cores, while other jobs held the machine at a load of 9 to 13. The engine's runs covered 494 of 494 lines and 152 of 152 branches, and the top's 794 of 794 and 291 of 291. The top's mutant check caught 29 of 30 and 20 of 20 in control, 1 proved equivalent (build/signoff_top_fn). Its control mutant 108, which loads a line-queue entry's rule as the line's last pair is popped, survived on 9bebbb8 and is caught by ``test=ties`` since that test fills every entry with long lines of both rules. The engine's mutant check read 24 of 30 with neither proof finished, then 25 of 30 with mutant 1 proved and 14 not (build/signoff_engine_fn), and failed its bar both times, with 19 of 20 in control. On 9bebbb8, before the long lines, it had read 26 of 30 with both proved. Its survivors are the ones listed below, and none lies in the tie logic, which its draw did not reach.

The clean ``make signoff`` runs of the release candidates read 24 of 30 (fc8eaef, patience 8), 25 of 30 with mutant 14 proved (2858e3f, patience 16) and 24 of 30 (43a0ce8, patience 64) in the changed engine's check, and failed it. In each the proof logs of the unproved mutants are empty, and a larger patience did not let them finish. Of the six runs on the changed RTL, one proved both mutants (26 of 30), two proved one of them (25) and three neither (24), while the testbench caught the same 24 in every run. The check is listed in ``signoff/pending`` as the command's, and the changed engine's configuration is back at ``patience = 8``. Mutant 14 is also proved to change no output by the project's own miter of the clamp (``make prove-mutant-clamp_sum``, which ``make checks`` runs). Mutant 1 lies in the gap table, which the change does not touch, and rests on the command's proofs in the base's sign-off and in the runs on this RTL that finished it. The proofs' command lines give each a CPU limit of 20 s, which patience does not raise. In the runs that proved both mutants each proof took 17 to 20 s; in the others their logs stayed empty. Six later runs on the same RTL and build steps read: 24 of 30 with ``--only mutants`` and the command's default parallelism on an idle machine; 25 of 30 with mutant 14 proved in a ``--release`` run beside the top's sign-off (load 10); 25 and 24 of 30 in two ``--release`` runs alone on the machine with 8 jobs, on the build of 0c49a9c; and 26 of 30 with both proved in the clean ``make signoff`` of 0c49a9c and in two ``--release`` runs on the build of 43a0ce8, each with 8 jobs and nothing else on the machine. Of the twelve runs on the changed RTL, four proved both, three one of them and five neither. In a run that proves both, nothing fails under the pending row and the command notes it; the row stays, since the same check fails in the other runs.

Release 1.4 changed the bitmap (64 gated groups) and the fill (a ring of slots), and release 1.5 the fill's ring and the gap table, and the draw follows the RTL's text, so the engine's mutants are drawn anew with each. On release 1.5's RTL (5d7e483) the draw holds 32 mutants in the ``all`` group and 20 in ``control``. In the clean ``make signoff`` of 54a07e5 the testbench caught 23 of the 32 and 17 of the 20, and the command proved 3 and 11, which open a bitmap group's gate in more cycles, equivalent. Four survivors change no output, and the command's proofs of them stopped at their CPU limit of 20 s with empty logs: 16 (bit 0 of the constant in ``$signed(behind0) > 0``, release 1.4's mutant 0, which the command proved in 2 to 15 s then), 14 (the clamp's sum), and 0 and 30 in the fill's search-result gates and valid bits (table below). The check therefore reads 23 of 30 (76.7%, bar 85%), and 23 of 26 (88.5%) with the four proved. It is open on the row of ``signoff/pending``. The surviving 7, 10 and 25 are release 1.4's 5, 10 and 21, in RTL that neither release changes.

In release 1.4, run alone on the machine with eight jobs before any layout, the check caught 26 of 30 and 19 of 20 and passed, with five proofs finished: its 0 (the mutant that is 1 now), 14, and 2, 11 and 28, which held a bitmap group's gate enable at 1.

That mutants 2, 11 and 28 change no output is an unproved claim. A group's registers load ``(written | set) & ~clear`` over their own bits, and with no set or clear in the group that is their present value, so a clock edge that the original gate would have blocked leaves them unchanged. In the ``shift`` mode every gate is open in both copies. An SBY miter of mutant 11 (PDR, the bitmap with and without the gate of group 25 held open) had not reached a verdict after two minutes at about 4,400 flops and was stopped.

The survivors and what stands against each:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - status
   * - top 5, ``rtl/engine_disparity.sv`` line 117 (``u_view5``)
     - bit 0 of the disparity stage's ``position`` register stuck at 0
     - proved to change no output. Positions are even from the issue stage on, so the bit is always 0. Miter of the disparity stage, fed by the issue stage, with and without the mutant (``make prove-mutant-disparity_position``)
   * - engine 10, ``rtl/engine_warp.sv`` line 47
     - bit 3 of ``line_target0`` stuck at 1
     - proved to change no output. The target is compared only with 0 and with the line end, a multiple of 16, and setting bit 3 moves neither result. Miter of the warp stage with and without the mutant (``make prove-mutant-warp_target``)
   * - engine 98 (control; 94 in release 1.4), ``rtl/engine_read.sv`` line 115
     - ``color_read_enable[1]`` held at 1
     - unproved claim that it changes no output in the functional mode. The macro then reads the word at the reader's position in every cycle instead of about one in four, which costs read power, and a read can now meet a write of the same word in the same cycle, which the design never does, because a word is read only once it is final. The macro model returns the old word on such a collision and the write is unharmed. The fill stage takes the read register's word only in the cycle after a read (arrival), when it holds the word of that read with or without the mutant. A flush or a reset writes a bubble into the fill's slots with whatever the register holds, and a bubble's colors reach no output while ``scan_en`` is low. With ``scan_en`` high every clock gate opens and the output entries take bubbles, so the outputs differ in the ``shift`` mode.

       The read side's miter (``make prove-mutant-read_enable``) found the ``shift``-mode difference when ``scan_en`` was free. With ``scan_en`` low, PDR gave no verdict in 24 minutes, and none in 22 minutes on the same miter with the enable stuck at 0, a mutant that does change an output, so the miter is kept out of ``make prove-mutants``
   * - engine 25 (21 in release 1.4), ``rtl/engine_bitmap.sv`` line 48
     - the clear of pair 18's bits (window positions 36 and 37) compared with pair 22
     - unproved claim that it changes no output. The bits are cleared at the read of pair 22 instead of pair 18, four reads late. While the reader is between those pairs the oldest unread word is at position 36 or earlier, the writer stays below 575 positions beyond it and a target lies at most 448 beyond its pixel, so no write or test reaches position 1,060 (36 of the next pass) before the late clear. Every target also lies beyond the pair being read, so the bits left set are never tested again
   * - engine 0, ``rtl/engine_fill.sv`` line 234
     - the clock gate of slot 2's search result opened without a step
     - unproved claim that it changes no output. The slot pointers of the searches in flight and the gap table's result registers change only at a step, so a capture between steps writes the value that the step wrote. The project's miter of the fill (``make prove-mutant-search_gate``) gave no verdict in 10 minutes
   * - engine 30, ``rtl/engine_fill.sv`` line 261
     - the valid bits of the searches in flight set at every step after the first
     - unproved claim that it changes no output. A step without an arrival then writes an empty search result into the slot that the tail held at that step. A pair that later lands in that slot arrives at a later step, so its own result is written later and overwrites it. The same miter (``make prove-mutant-pending_valid``, and ``pending_valid_first`` for the second stage alone) gave no verdict in 10 minutes
   * - engine 109 (control), ``rtl/engine_fill.sv`` line 256
     - the reset of the valid bits of the searches in flight inverted
     - not caught. The command mutates the design as Yosys reads it, where these bits form a memory, and how the mutated reset write meets the shift's writes there was not analyzed. The control group passes its bar with it (17 of 20)
   * - engine 100 (control), ``rtl/engine_gap_table.sv`` line 307
     - the scan's step taken in cycles with a search instead of cycles without one
     - not caught. The scan runs only while a gap waits, which the locked testbench brings about only in ``test=fill`` (eight waits, one in each engine), and that test does not catch it; whether it can free an entry that a hole needs was not analyzed. The control group passes its bar with it (17 of 20)
   * - engine 16 and 14, ``rtl/engine_gap_table.sv`` line 178 and ``rtl/engine_disparity_clamp.sv`` line 14
     - bit 0 of the constant in ``$signed(behind0) > 0``, and bit 3 of the clamp's sum
     - proved equivalent by the command in release 1.4, and by the project's miter of the clamp for 14 (``make prove-mutant-clamp_sum``). Mutant 16 moves a span's start back by one position only where that position is already final, so no search reaches it
   * - engine 7 (5 in release 1.4), ``rtl/engine_output.sv`` line 99
     - bit 1 of ``credits`` read as 0 in ``credits > 1``
     - not caught, and the timing that it changes is left free. The fill stage then flushes a line's last pairs only with four credits or more, where the design needs two, and the reader takes the credits that a flush would have used. Under back-pressure at a line end the output queue holds three pairs instead of five, which still cover the three cycles from a returned credit to the next flushed pair. In 336 runs of the engine alone with and without the mutant, from pictures and ``out_ready`` patterns that do not depend on the engine, and in seven runs of this testbench, the port traces were equal, or the first difference was an ``in_pop`` that came earlier with the mutant, with every output pair equal up to it (run record Engine output timing under back-pressure: mutant 6). A rule that caught it would fix which of a flush and a read the engine does first, and :doc:`interface` (View engine partition) leaves that timing to the design, so it stays a listed survivor

The miters start from a state of zeros, as the command's own proof does, and model each clock gate by the cell's latch. The gap table's miter (``make prove-mutant-entry_gate``) holds the clock gate of gap entry 16 open whenever that entry is the lowest free one, a mutant of earlier draws on this release's RTL that the present draw does not hold, and it gave no verdict in 10 minutes either. The warp and disparity miters leave the clock and every input free, and SBY proves each with PDR, which is unbounded. ``make test-prove-mutants`` runs them on mutants that do change an output (bit 4 of the same target, bit 1 of the same position) and expects each to fail with a counterexample. The read side's miter holds its inputs to a synchronous environment in the functional mode: the clock toggles in every step, the inputs change only as it rises, and ``scan_en`` is low. Each macro's read register there loads a word that both copies share, which stands for whatever the memory holds at the address both copies read.
