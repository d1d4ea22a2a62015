Release 1.5: the frame drain and the gap table's capacity per line
===================================================================

Release 1.4 broke two rules of its documents. The view port could go idle in a frame's drain after a stall that began while the engines waited for the next line, and a line with 14 gaps overflowed the gap table when the line before it ended with 20 whose spans the output had not yet passed. Release 1.5 mends both causes in the engine's RTL (7fb799d), takes the locked testbench that holds both cases, and lays out both levels anew: the engine from ``rtl/`` with its outline, pins and pin order unchanged, the top around it on the same floorplan. The mend of the gap table brought a third fault, a hole in the frame drain when a gap waits for an earlier line's entries with the view port stopped, which the gap table's scan mends (601ceb6, 7adf3ca; see `The drain after a waiting gap`_). Two layout margins (a5b81d9) take in what flat timing reads beyond each level's own timing, and the search levels' index bits (9391b4e) bring the engine's utilization back into its band. No limit or constraint changed. The locked testbench's last drain case, a wait for entries that an earlier line's holes need, still fails (`A wait for entries that holes need`_).

The drain
---------

The testbench's new drains send three-line frames of 64 pixels in which every other pair has both targets in one bank and in two color words, so the engines write more slowly than they read, and stop the view port after 1 to 40 pairs until 150 cycles after the frame's last pair was accepted. On 39f0981 (release 1.4's RTL) 17 of these drains had idle cycles:

.. code-block:: text

   ERROR ... test=backpressure: frame drain from cycle 29250: 6 idle cycles before its last pair
   ERROR ... test=backpressure: frame drain from cycle 31832: 10 idle cycles before its last pair
   ERROR ... test=backpressure: frame drain from cycle 42009: 5 idle cycles before its last pair
   BENCH FAIL (17 errors)

While the reader waited for the next line to become final, the fill flushed the finished line's last pairs, writing an empty slot behind it for each. When the view port stopped, the empty slots stayed between the line's end and the next line's first pairs, and in the drain each one that reached the head took a read without sending a pair, one idle cycle for each beyond what the output stage held.

In the mended fill the pairs held lie in order in the slots from the head up, with no empty slot between them. An arriving pair lands in the slot after the last one, an arrival into a full ring sends the head on, and without one the head leaves only while a line end is held. A read that lands in a free slot needs no output credit, so under back-pressure the reader fills the ring. The search result of each pair is now written into its own slot at the fifth step after its arrival, where it was carried along an 11-stage line before, and the gap entries are read as the pair leaves.

The gap table
-------------

The testbench's new case in ``test=fill`` renders, in all eight views, a line of 2,048 pixels with 20 gaps near its end, followed by a line with 14 gaps of which the last two decide holes more than 32 positions from their written right neighbor. On 39f0981:

.. code-block:: text

   ERROR ... test=fill: bench: fill picture may overflow the gap table
   ERROR ... test=fill: fill: ERROR reads 0000ff00, expected 00000000 in bits 0000ff03
   ERROR ... test=fill: bench: 8 view lines could overflow the gap table in a test that wants none
   BENCH FAIL (3 errors)

The table's 32 entries were one pool, and an entry left only when the search had passed its span, so the first line's gaps still held 20 entries when the second line's last gaps opened. In the mended table every line may use all 32 entries. All entries of a line are freed as its last pair leaves the fill, and a gap that finds the table full while earlier lines still hold entries waits in the test stage, a pair with two gaps for two free entries, while the write stage runs on, so that the lines ahead are written, read and sent. A line's own entries still leave as the search passes them, and a line whose own gaps fill the table still overflows and sets ``GAP_FULL``. The reference model's table counts a line's own entries only.

The first release of a line's entries compared every entry's end with the line's end in 32 subtractors of its own, and the clean ``make signoff`` of 47c6e22 failed the project's targets check on it: the engine's scan netlist filled 56.5% of the core at the floorplan, outside the band of 54% +- 2 points (release 1.4 read 54.8%). Every sign-off check of both levels passed there except the engine's mutant check, and flat timing passed. The release now runs the free test at the line's end on the comparators that a search uses, in the first cycle without a search after the line's last pair has left the fill (b0528e7). Synthesis fell from 31,318 cells and 7,200.4 um2 to 30,402 cells and 7,085.2 um2, and the scan netlist fills 55.7% of the core.

The drain after a waiting gap
-----------------------------

The locked testbench ends ``test=backpressure`` with a frame of two lines of 288 pixels, every view at gain 256 and offset -400. The first line has seven gaps whose spans end near its end, the second 25 and then a 26th in its second-last pair, which finds 32 entries in use, seven of them the first line's. The view port is stopped from before the frame until 150 cycles after its last pair was accepted. On 7b6902a the gap waited until the first line's entries were freed, which needs the first line to leave the fill and so the view port; after the rise the first line drained, the second line's last pairs were written only then, and the second line, narrower than the 448 positions of finality, became final too late:

.. code-block:: text

   ERROR ... test=backpressure: frame drain from cycle 42594: 18 idle cycles before its last pair
   BENCH FAIL (1 errors)

A 32-entry table cannot hold the gaps of all lines in the window while the view port is stopped, since every line may use all 32, so the mend frees entries that no hole can use. A hole takes its color from the table only when none of the 32 positions after it is written, so an entry serves a hole only if its span holds 33 positions in a row that are not written, and the bits of an earlier line no longer change once the waiting line has begun. While a gap waits, the gap table scans the bitmap over the earlier lines, one pair a cycle in cycles that the reader leaves free, on the search's comparators, and frees every earlier-line entry whose span may not hold such a run. No pixel changes: every entry that holds a hole which takes its color from the table is kept.

The first scan (601ceb6) read upward from before the fill's oldest pair to the waiting line's start and freed at the end. It passed the locked case at FIFO depth 8, and a copy whose scan never frees failed it with the 18 idle cycles above, but at depth 32 it left 5 idle cycles, since reading the whole window took about as long as the 150 cycles before the rise. The scan now reads downward from the waiting line's start and frees an entry as soon as its whole span has been read (7adf3ca), so that in the locked case the scan freed its first entry 33 cycles after the wait began, in a development run with a trace of the gap table in all eight views. With that RTL every test of the locked testbench passed in Verilator at FIFO depth 8, ``test=backpressure`` and ``test=fill`` passed in the simulator, and ``test=backpressure`` passed in Verilator at depth 32.

A development copy of the bench whose first line holds seven runs of 33 dropped pixels, so that the scan keeps its seven entries, and whose second line opens 24 gaps and then one in its second-last pair, passed its drain as well: the gap waited until the output passed the first line, and the frame's last pairs were written in time. The locked bench's later case of that kind fails (`A wait for entries that holes need`_).

The scan costs 46 registers and moved the engine's synthesis from 30,402 cells and 7,085.2 um2 (b0528e7) to 30,892 cells and 7,128.8 um2. Synthesis is timing-driven and the engine's estimate misses the clock on the credit output (``in_pop``), so small changes of the RTL moved the area by tens of um2 either way: nine equivalent codings of the scan synthesized to between 7,118.1 and 7,273.1 um2. The first scan's came to 7,118.1 um2 and 55.95% of the core at the floorplan; the downward scan, with flags for groups of four entries, to 7,128.8 um2 and 56.02%, 0.02 points over the band of 54% +- 2. The release keeps the downward scan, which meets the drain rule at depth 32, and brings the utilization back into the band by dropping registers that hold constants (`The search levels' index bits`_).

Layout margins for flat timing
------------------------------

Flat timing of b0528e7's layouts failed where each level's own timing passed (`Release run of b0528e7`_). Flat timing charges an engine input's inside share with the variation of both clock paths, which the engine's own timing leaves out by counting from the ideal mean arrival: ``in_data[24]`` of u_view7 read 207.1 ps inside at the engine and 233.8 ps flat. The engine's repair after the clock tree now aims at each input's budget less 30 ps of its inside share (``tighten_inputs`` in ``flow/view_engine/setup.tcl``); sign-off, the timing views and the final layout's reports read the constraints as written. The top's hold at ``src_data[64]`` read +3.0 ps at the top and -3.4 ps flat, and the fabric's input leg -1.9 ps flat, since the engines' real clock pins load the top's tree otherwise than their views do; the top's ECO round now keeps 10 ps more hold at every end of an input port's path (``flat_hold_margin`` in ``flow/dibr/setup.tcl``). On the development layouts of 7adf3ca the worst hold of the top's input-port paths, as sign-off's timer reads it, rose from -18.7 ps before the ECO to +13.4 ps after it (b0528e7: +3.0 ps at sign-off).

Tests
-----

After the change every test of the locked testbench passed in Verilator at FIFO depths 8, 16 and 32, and the sign-off command's bench and coverage checks passed at depth 8 (the sustained workload's longest line 3,881 cycles, 137 throttled, as in release 1.4; 3,874 and 3,868 cycles at depths 16 and 32). The fill's miter against release 1.3's delay line now compares the two units' results in order, since the ring sends pairs at other cycles, and checks the ring's credit rules in every cycle (47c6e22); five seeds of 1,000,000 cycles pass.

Mutants
-------

The draw follows the RTL's text, so the engine's mutants are drawn anew. The testbench catches 22 of the 32 in the ``all`` group and 18 of 20 in ``control``, and the command proves 3 and 11 (a bitmap group's gate opened in more cycles) equivalent. Its proofs of five survivors that change no output stopped at their CPU limit of 20 s with empty logs, in the clean run and in a run of the check alone with six jobs: 1 and 14, the gap table's clipped start and the clamp's sum, which the command proved in release 1.4, and 0, 25 and 28, which open a fill slot's search-result gate or a gap entry's gate in more cycles, or write a search result into a slot before its own pair's result overwrites it. The check reads 22 of 30 (73.3%, bar 85%) and is OPEN on the row of ``signoff/pending``; with those five proved it would read 22 of 25 (88%). Survivors 6, 10 and 21 are release 1.4's 5, 10 and 21, in RTL that this release does not touch.

Release run of b0528e7
----------------------

A clean clone of b0528e7 with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` in 152 minutes and exited with status 2, on flat timing alone: both levels' sign-off ran to their verdicts, and every project check (scan shift simulation of all 36 chains, X check, targets, cell account, power accounts, gate enables, mutant miters) passed. Development benches at FIFO depths 16 and 32, the power account of the engine and CI on a clean clone ran beside parts of it.

.. code-block:: text

   SIGNOFF OPEN view_engine: 27 passed; open: mutants; not applicable: lock, antenna, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1498 s   all 22 of 30 caught (2 others proved equivalent); control 18 of 20
   PASS  power        3 of 3 items passed, 1386 s   19.23 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1515 s   0.28843 % VDD, 0.31114 % VSS (at most 0.6)
   setup/func/SS 4.2 ps, cfg_offset[0] to offset_setting[0]; hold/func/FF 11.7 ps
   SIGNOFF OPEN dibr: 28 passed; open: levels; not applicable: lock, antenna, rebuilt, faults, record
   levels view_engine build/signoff/view_engine/report.json says OPEN
   PASS  power        169.99 mW; setup/func/SS 20.3 ps (an aligner's read index into the view output); hold/func/FF 3.0 ps (src_data[64])
   PASS  ir           0.58029 % VDD, 0.65014 % VSS (at most 1.4)
   flat_timing func slow: FAIL, worst setup slack 20.3 ps, TNS 0.0 ps
   fault: 42 engine ports over their share or with negative slack, see build/flat_timing/func_slow.shares.tsv
   flat_timing func fast: FAIL, worst hold slack -3.4 ps, TNS -10.5 ps
   fabric fab_in to stage0: -1.9 ps
   flat_timing shift slow: PASS, worst setup slack 186.3 ps, TNS 0.0 ps
   flat_timing shift fast: FAIL, worst hold slack -3.4 ps, TNS -10.5 ps
   targets: PASS: 9 of 9 met (engine utilization at the floorplan 55.7%)
   gate_enables: PASS, 167 gates
   routed cells 24150 against the target of 28000: met

Flat timing fails on two counts. The hold path from ``src_data[64]`` into the source stage reads -3.4 ps at FF in the flat session and +3.0 ps in the top's sign-off, which times the engines by their views: in the flat session at FF the top's registers see their clock 8.0 ps later than the engines' on average (309.6 against 301.6 ps), against 2.6 ps in 47c6e22's layouts (260.8 against 258.2 ps). The fabric's input leg fails hold by 1.9 ps the same way. The 42 engine ports over their share are inputs (22 ``in_data`` bits, 8 ``cfg_line_width``, 6 ``cfg_gain`` and 6 ``cfg_offset``) whose path inside the engine runs to 233.8 ps against the inside share of 216.8 ps, through the hold buffers that the engine's layout put on its input paths against the ports' zero minimum delay; the engine's own setup on ``cfg_offset[0]`` is +4.2 ps for the same reason. In 47c6e22's layouts both counts passed (hold +3.6 ps, fabric +5.9 ps, every port in its share). A repair of the engine's input paths and of the top's hold at the ports, by ECO on the routed databases, is the next step; it was not made in this session.

The engine's power account reads 19.230 mW: registers on the ungated tree 1.311 mW (797), behind gates 3.985 mW (8,402), 167 gates 0.096 mW, tree buffers 2.980 mW (650), repair 0.896 mW (1,727), hold 0.138 mW (854), spares 0.180 mW, logic 1.572 mW and the macros 8.028 mW. By unit the fill reads 1.438 mW (release 1.4: 1.53) and the gap table 2.126 mW (2.00). The 0.61 mW over release 1.4 lie mostly in the tree (0.40 mW more, 39 more buffers) and in repair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (28d311d)
     - 47c6e22 (first fix)
     - release 1.5 (b0528e7)
   * - engine power at TT, cells and macros
     - 18.620 mW: 10.587 and 8.032
     - 18.937 mW: 10.910 and 8.027
     - 19.230 mW: 11.202 and 8.028
   * - engine synthesized cells, area; routed cells, cell area
     - 29,775; 33,826, 6,068.7 um2
     - 31,318, 7,200.4 um2; 35,595, 6,360.2 um2
     - 30,394, 7,085.2 um2; 34,846, 6,267.6 um2
   * - engine scan netlist over the core at the floorplan (54% +- 2)
     - 54.8%
     - 56.5% (targets check failed)
     - 55.7%
   * - engine setup at SS, hold at FF
     - +15.4 ps, +7.2 ps
     - +30.1 ps, +5.6 ps
     - +4.2 ps, +11.7 ps
   * - engine IR at TT, VDD and VSS
     - 0.234%, 0.235%
     - 0.214%, 0.206%
     - 0.288%, 0.311%
   * - top's own power, routed cells
     - 15.844 mW, 23,702
     - 15.52 mW, 23,531
     - 16.14 mW, 24,150
   * - whole block
     - 164.802 mW
     - 167.01 mW
     - 169.99 mW
   * - flat timing ``func`` setup and hold
     - +38.0 ps, +2.8 ps
     - +32.0 ps, +3.6 ps
     - +20.3 ps, -3.4 ps (not met)

``runs/signoff.csv`` keeps release 1.4's recorded figures, since this build is not signed off.

CI: a clean clone of 71041f0 and one of b0528e7 (every build-affecting change) each passed ``.ci/run`` with an empty ``HOME`` in about 20 minutes, beside the clean runs.

Not done or not checked: the ``--release`` runs and ``make handoff`` on this build; the engine's IR with the feed points of the other three columns of engines; a count of the gap table's waits on the sustained workload; proofs of the five survivors that change no output (the command's stopped at their CPU limit, the project's miters of three gave no verdict in 10 minutes).

Release run of a5b81d9
----------------------

A clean clone of a5b81d9 (RTL of 7adf3ca) with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` from 10:18 to 12:34 and exited with status 2, on the project's targets check: both levels' sign-off ran to their verdicts and flat timing passed in all four sessions; ``make checks`` passed the scan shift simulation of all 36 chains and the X check and stopped at the targets check, so the checks after it (cell account, power accounts, gate enables, mutant miters) did not run.

.. code-block:: text

   SIGNOFF OPEN view_engine: 27 passed; open: mutants
   OPEN  mutants      all 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent); control 18 of 20
   engine: 19.11 mW at TT (macros 8.04 mW); setup/func/SS +16.2 ps, hold/func/FF +7.6 ps; IR 0.276 %; 35,481 cells routed
   SIGNOFF OPEN dibr: 28 passed; open: levels
   top: 168.62 mW; setup +30.8 ps, hold +4.9 ps; IR 0.646 %; 23,668 cells routed; mutants 93.3 % and 85 %
   flat_timing func slow: PASS, worst setup slack 16.1 ps; engine ports: 1584 timed, 0 over their share or negative
   flat_timing func fast: PASS, worst hold slack 4.9 ps; fabric fab_in to stage0: 14.1 ps
   flat_timing shift slow: PASS, worst setup slack 185.8 ps
   flat_timing shift fast: PASS, worst hold slack 4.9 ps
   targets: engine utilization at the floorplan: 56.0% (scan netlist and macros over the core), limit 54% +- 2: FAIL
   targets: FAIL: 8 of 9 met

The engine's survivors are 0, 1, 14, 27 and 30, which change no output and whose proofs by the command stopped at their CPU limit, 7 (a bit of the output's credit count stuck at 0 in its credit test), not analyzed, and 10 and 22, release 1.4's 10 and 21. Coverage reads 99.7% of lines and 97.5% of branches at the engine and 99.8% and 98.5% at the top (bar 90%).

Not done or not checked on this build: the ``--release`` runs and ``make handoff``; the checks after the targets check; a CI run of a clean clone of the final commit; a count of the gap table's waits on the sustained workload; proofs of the five survivors that change no output. The layout pictures and report excerpts in ``doc/images`` and ``signoff/reports`` are still those of earlier builds.

The search levels' index bits
-----------------------------

The gap table's search is a tree of four register levels over the 32 entries, and every node carried the five-bit index of its winner. A node of level *n* holds the winner of 2\ :sup:`n` entries, so the upper bits of its index are the node's own number: 98 of the tree's registers (64, 24, 8 and 2 in levels 1 to 4) held a constant once loaded, and the synthesis script keeps every register as written. The levels now store only the *n* low bits, and the result index is rebuilt from the node's number (9391b4e). The search's result is the same in every cycle in which it is found.

.. list-table::
   :header-rows: 1

   * - engine synthesis
     - 7adf3ca
     - 9391b4e
   * - cells, registers
     - 30,892, 9,237
     - 30,714, 9,139
   * - area
     - 7,128.8 um\ :sup:`2`
     - 7,088.0 um\ :sup:`2`
   * - scan netlist and macros over the core at the floorplan
     - 56.02%
     - 55.68%

Every test of the locked testbench passed in Verilator at FIFO depths 8 and 32, and ``test=backpressure`` and ``test=fill`` in the simulator at depth 8; the placed netlist was proved equal to the RTL. In the development build the engine's layout read setup +12.2 ps at SS and hold +5.7 ps at FF in its final reports (34,968 cells, 6,250.5 um\ :sup:`2`), sign-off's timer +19.9 ps and +6.9 ps, and the top +24.6 ps and +3.2 ps. Flat timing of the development layouts passed in all four sessions (``func`` setup +19.9 ps, hold +3.2 ps, every engine port inside its share).

A wait for entries that holes need
----------------------------------

The locked testbench now ends ``test=backpressure`` with one more drain: two lines of 288 pixels at gain -256 and offset 900, whose first line opens six gaps that all reach position 284 and each hold a hole with no written pixel in the 32 positions after it, so the hole takes its color from the gap. The second line opens 26 gaps and then one more in its second-last pair, and the view port is stopped from before the frame until 150 cycles after its last pair. On 9391b4e the case fails at FIFO depth 8 and 32 alike, in Verilator:

.. code-block:: text

   ERROR ... test=backpressure: frame drain from cycle 43527: 19 idle cycles before its last pair
   BENCH FAIL (1 errors)

When the second line's 27th gap opens, its 26 gaps and the first line's six hold all 32 entries. The scan keeps the first line's six, since holes take their colors from them, and no search has passed them, so they are freed only as the first line leaves the fill, which needs the view port. The gap therefore waits with the second line's last pairs in the FIFO, and after the rise those pairs are written only once the first line has drained, 19 cycles too late. The mend lets the writer go on past such a gap (`Parking a gap`_).

Release run of a397129
----------------------

A clean clone of a397129 (RTL of 9391b4e) with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` from 16:29 to 18:43 (8,030 s) and exited with status 0. It used the testbench of that commit, which predates the locked testbench's last drain case; the clone has no locked limits beside it, so the lock check read N/A. Excerpts are in ``signoff/reports``.

.. code-block:: text

   SIGNOFF OPEN view_engine: 27 passed; open: mutants
   OPEN  mutants      all 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent); control 18 of 20
   engine: 18.73 mW at TT (macros 8.03 mW); setup +19.9 ps, hold +6.9 ps; IR 0.237 % / 0.271 %; 34,968 cells, 6,250.5 um2
   SIGNOFF OPEN dibr: 28 passed; open: levels
   top: 165.41 mW; setup +24.6 ps, hold +3.2 ps; IR 0.565 % / 0.633 %; 23,946 cells; mutants 93.3 % and 85 %
   flat_timing func slow: PASS, worst setup slack 19.9 ps; engine ports: 1584 timed, 0 over their share or negative
   flat_timing func fast: PASS, worst hold slack 3.2 ps; fabric fab_in to stage0: 9.6 ps
   flat_timing shift slow: PASS, worst setup slack 236.4 ps
   flat_timing shift fast: PASS, worst hold slack 3.2 ps
   targets: engine utilization at the floorplan: 55.7% (scan netlist and macros over the core), limit 54% +- 2: PASS
   targets: PASS: 9 of 9 met
   gate_enables: PASS, 168 gates
   scan_shift_sim: PASS: 36 chains

``make checks`` passed every check: the scan shift of all 36 chains (engine chains 2,314 and 2,315 flops), the X check, the targets (utilization 55.7% at the floorplan, 57.9% placed and 59.9% routed), the supply points, the port table, the top's cell account (23,946 routed cells against the target of 28,000), the gates' enable slack (least +91.8 ps, in the bitmap), both power accounts and the mutant miters with their failing cases. The engine's survivors are 16, 14, 0 and 29, which change no output and whose proofs by the command stopped at their CPU limit, 7 (the output's credit test, timing left free), and 10 and 24, release 1.4's 10 and 21. Coverage read 99.7% of lines and 97.5% of branches at the engine and 99.8% and 98.5% at the top.

With the locked testbench copied in (its last drain case), the sign-off command's lock, design, bench, coverage and mutant checks were run again on the development build of the same RTL: both levels read OPEN on the bench's ``test=backpressure`` and on the coverage and mutant checks, which stop at that run, and the engine's gate-level check failed the same test at both netlists before its rows were listed. ``make gap-waits`` counted no wait of the gap table on the sustained workload at FIFO depth 8 or 32, and one of 34 cycles in each engine in the locked drain case that the scan serves.

``make handoff`` on the same build ran in 385 s and built the 71 files of the hand-off (its manifest).

CI: a clean clone of a397129 passed ``.ci/run`` with an empty ``HOME`` in 975 s, and one of 4e1406d, with the locked testbench and its rows in ``signoff/pending``, in 700 s (bench, coverage and mutants OPEN at both levels).

Not done or not checked: the ``--release`` runs on this build; a sign-off of both levels with the locked testbench's last case, which the design fails; the engine's IR with the feed points of the other three columns of engines; proofs of the four survivors that change no output.

Parking a gap
-------------

A single gap that finds all 32 entries in use while earlier lines still hold some of them is now parked, and the test stage moves on (5d7e483). The parked gap lies in the register that holds a pair's second gap for a cycle, which is free whenever a gap is parked, and takes the first entry freed, before any other gap. Until then the reader reads no pair at or beyond the parked gap's start, so no search can miss it. A gap that finds one parked, or a pair with two gaps that finds fewer than two entries free, still waits in the test stage, and the scan still runs while it waits. In the locked case the writer finishes the second line with the view port stopped, the line is final when the port rises, and the parked gap is recorded as the first line leaves the fill, long before the reader reaches the gap's start near the second line's end.

Every test of the locked testbench passed in Verilator at FIFO depth 8 and in the simulator for ``test=backpressure`` and ``test=fill``; every test passed at depth 32 as well, and ``test=backpressure`` and ``test=fill`` at depth 16 (Verilator). ``make gap-waits`` counted no wait and no parked gap on the sustained workload (longest line 3,881 cycles), and in ``test=backpressure`` two parked gaps in each engine, those of the two drain cases after a full table, and no wait. The synthesized netlist was proved equal to the RTL. Synthesis: 30,621 cells, 9,141 registers (two more than 9391b4e: the parked flag and its line flag) and 7,093.9 um\ :sup:`2`; the scan netlist fills 55.72% of the core at the floorplan.

Release run of 54a07e5
----------------------

A clean clone of 54a07e5 (RTL of 5d7e483) with an empty ``build/`` ran ``make signoff SIGNOFF_FLAGS=--record`` from 19:27 to 21:32 (7,510 s) and exited with status 0. Its testbench is the locked copy. Excerpts are in ``signoff/reports``.

.. code-block:: text

   SIGNOFF OPEN view_engine: 27 passed; open: mutants
   OPEN  mutants      all 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent); control 17 of 20
   engine: 18.50 mW at TT (macros 8.02 mW); setup +15.9 ps, hold +2.0 ps; IR 0.260 % / 0.227 %; 34,826 cells, 6,218.5 um2
   SIGNOFF OPEN dibr: 28 passed; open: levels
   top: 163.60 mW; setup +54.9 ps, hold +4.1 ps; IR 0.558 % / 0.625 %; 23,062 cells; mutants 93.3 % and 80 %
   flat_timing func slow: PASS, worst setup slack 15.9 ps; engine ports: 1584 timed, 0 over their share or negative
   flat_timing func fast: PASS, worst hold slack 4.1 ps; fabric fab_in to stage0: 16.5 ps
   flat_timing shift slow: PASS, worst setup slack 227.9 ps
   flat_timing shift fast: PASS, worst hold slack 4.1 ps
   targets: engine utilization at the floorplan: 55.7% (scan netlist and macros over the core), limit 54% +- 2: PASS
   targets: PASS: 9 of 9 met
   gate_enables: PASS, 168 gates
   scan_shift_sim: PASS: 36 chains

Every test of the locked testbench passed at both levels, in the bench, coverage, mutant and gate-level checks. The engine's survivors are 16, 14, 0 and 30, which change no output and whose proofs by the command stopped at their CPU limit with empty logs, 7 (the output's credit test, timing left free), 10 and 25 (release 1.4's 10 and 21), and in control 98, 109 and 100, the last the scan's step taken in cycles with a search, which the testbench exercises only in ``test=fill``. The top's control group caught 16 of 20, two of its survivors in the scan (the free test at a line's end inverted, a bit of the scan's start stuck). Coverage read 98.8% of lines and 95.6% of branches at the engine and 99.2% and 97.4% at the top (bar 90%), below 9391b4e's 99.7% and 97.5% at the engine, since the scan now runs only where a gap waits behind a parked one or a pair's second gap. The engine's hold slack at FF fell from +6.9 ps (a397129) to +2.0 ps, met with its 8 ps uncertainty.

``make checks`` passed every check: the scan shift of all 36 chains (engine chains 2,315 and 2,316 flops), the X check, the targets (utilization 55.7% at the floorplan, 57.9% placed and 59.6% routed), the supply points, the port table, the top's cell account (23,062 routed cells against the target of 28,000), the gates' enable slack (least +77.4 ps, in the bitmap), both power accounts and the mutant miters with their failing cases.

``make handoff`` on the same build ran in 310 s and built the 71 files of the hand-off.

CI: a clean clone of 09e98b5 (the same RTL and build) passed ``.ci/run`` with an empty ``HOME`` in 1,023 s.

Not done or not checked on this build: the ``--release`` runs; the engine's IR with the feed points of the other three columns of engines; proofs of the four survivors that change no output; a parked gap whose span begins in its line's first pairs, which would stop the reader there, and a second gap beyond the table while the earlier lines' holes need every entry, which waits with the writer (no case of the testbench builds either).

