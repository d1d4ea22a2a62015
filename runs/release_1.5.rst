Release 1.5: the frame drain and the gap table's capacity per line
===================================================================

Release 1.4 broke two rules of its documents. The view port could go idle in a frame's drain after a stall that began while the engines waited for the next line, and a line with 14 gaps overflowed the gap table when the line before it ended with 20 whose spans the output had not yet passed. Release 1.5 mends both causes in the engine's RTL (7fb799d), takes the locked testbench that holds both cases, and lays out both levels anew: the engine from ``rtl/`` with its outline, pins and pin order unchanged, the top around it on the same floorplan and flow. No limit, constraint or flow setting changed.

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

Tests
-----

After the change every test of the locked testbench passed in Verilator at FIFO depths 8, 16 and 32, and the sign-off command's bench and coverage checks passed at depth 8 (the sustained workload's longest line 3,881 cycles, 137 throttled, as in release 1.4; 3,874 and 3,868 cycles at depths 16 and 32). The fill's miter against release 1.3's delay line now compares the two units' results in order, since the ring sends pairs at other cycles, and checks the ring's credit rules in every cycle (47c6e22); five seeds of 1,000,000 cycles pass.

Mutants
-------

The draw follows the RTL's text, so the engine's mutants are drawn anew. The testbench catches 22 of the 32 in the ``all`` group and 18 of 20 in ``control``, and the command proves 3 and 11 (a bitmap group's gate opened in more cycles) equivalent. Its proofs of five survivors that change no output stopped at their CPU limit of 20 s with empty logs, in the clean run and in a run of the check alone with six jobs: 1 and 14, the gap table's clipped start and the clamp's sum, which the command proved in release 1.4, and 0, 25 and 28, which open a fill slot's search-result gate or a gap entry's gate in more cycles, or write a search result into a slot before its own pair's result overwrites it. The check reads 22 of 30 (73.3%, bar 85%) and is OPEN on the row of ``signoff/pending``; with those five proved it would read 22 of 25 (88%). Survivors 6, 10 and 21 are release 1.4's 5, 10 and 21, in RTL that this release does not touch.

Release run
-----------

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
     - 16.14ROW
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
