Engine output timing under back-pressure: mutant 6
===================================================

Engine mutant 6 reads bit 1 of ``credits`` as 0 in ``credits > 1`` (``rtl/engine_output.sv``), so the fill stage flushes a finished line's last pairs out of its delay line only with four output credits or more, where the design needs two. It survives the mutant check because no pair changes. These runs looked for a rule of timing at the engine's ports that the RTL meets and the mutant breaks.

Runs
----

Both were made in the simulator on the RTL of release 1.1 and on a scratch copy of it with the mutant applied. Neither the mutant nor the scratch benches are kept in the repository.

The first drove ``view_engine`` alone from a scratch testbench that behaves like the top: it presents a pair only while the engine's FIFO has room by ``in_pop``, draws its pictures and its ``out_ready`` from generators that do not depend on the engine, and prints ``in_valid``, ``in_pop``, ``out_ready``, ``out_valid``, ``out_data`` and ``out_marker`` in every cycle. The traces of the RTL and of the mutant were compared line by line. The sweep took widths of 64, 256 and 1,024 pixels, source rates of 100% and 60%, four ``out_ready`` patterns (50% at random, spells of 300 cycles low and 60% at random, two cycles high in seven, spells of 500 cycles low and high) and two seeds, first with equal depths in each pair at four gains and then with the pair's depths up to 48 codes apart at three gains.

The second ran the project's testbench at 0971fee with a probe of the view port and of ``u_view0``, in seven runs: ``random_start``, ``backpressure``, ``random``, ``fill``, ``resets``, ``registers`` and ``markers``.

Results
-------

.. list-table::
   :header-rows: 1

   * - runs
     - traces equal
     - first difference
   * - engine alone, equal depths in a pair (192 runs, 48 stimuli at four gains)
     - 156
     - in all 36 others an ``in_pop`` that the mutant gives one or more cycles earlier; ``out_valid``, ``out_data`` and ``out_marker`` equal up to it
   * - engine alone, depths apart in a pair (144 runs, 48 stimuli at three gains)
     - 117
     - the same in all 27 others
   * - the testbench, seven runs
     - six, at the view port and at ``u_view0``
     - ``test=random``: ``in_pop`` of ``u_view0`` at cycle 9,357, two cycles earlier with the mutant, and the view port equal up to it

In every run that differs, the mutant pops first and no output pair has moved yet. The mutant leaves the credits that the RTL spends on a flush to the reader, which then reads the next line sooner, frees window space sooner and pops sooner. Its output queue holds three pairs at a line end under back-pressure instead of five, and three still cover the three cycles from a returned credit to the next flushed pair, so ``out_valid`` keeps following ``out_ready`` by two cycles. Once a pop has moved, the top's throttle and the test's flow move with it, and the traces cannot be compared further.

A candidate rule at the view port, the frame drain applied to each line (from 64 cycles after a line's last source pair, a pair in every cycle up to that line's last pair while ``view_ready`` stays high), was added to the probe. It failed once in ``test=registers`` on the RTL and on the mutant alike, so the design does not meet it and it separates nothing.

Outcome
-------

No rule of output timing separates the mutant: for the same ``out_ready`` its output is the RTL's until a pop has moved, and its pops move earlier. A rule that did separate it would have to fix when the engine pops under back-pressure, that is, which of a flush and a read it does first, which is the design's own choice. The interface now says that this timing is free and that a testbench relies on the pairs, the two-cycle rule of ``out_ready`` and the frame drain alone (Interface, View engine partition). Mutant 6 stays a listed survivor.
