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
- Noise: a 16-bit Fibonacci LFSR with taps 16, 14, 13 and 11, seeded with 0xACE1 at the frame start, steps once per pixel; its value modulo 13, minus 6, is added to the depth, which is then clamped to 0 to 1,023.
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
     - long ``view_ready`` low periods at the window limit, random ready, and each engine in turn out of credits alone through a bank conflict on every pair
   * - ``test=fill``
     - wide disocclusions in keep-last views, a line start with large positive disparity, consecutive lines with large positive disparity at the line start, a curved object edge that opens many gaps, holes contested between neighboring gap-table entries, gaps with equal ends, and a span clipped to an odd start
   * - ``test=gap_overflow``
     - more open gaps than table entries in every view: ``GAP_FULL`` set, every other pair checked, each view's flag kept across writes that clear nothing and across AXI4-Lite resets, then cleared alone
   * - ``test=markers``
     - malformed markers: short and long lines, stray ``sof`` and ``eof``, data before the first ``sof``; ``SRC_MARKER`` and the recovery
   * - ``test=registers``
     - every register's reset value, access and response, byte strobes, illegal widths, a write and a read together, commits against frame starts, settings changed between frames with no gap, an AXI4-Lite reset in mid-frame
   * - ``test=random``
     - random gains, offsets, rules, widths and pictures with random source and sink handshakes

The fabric bus is driven with random beats in every run, and every beat is checked at exactly two cycles.

The runs reach every line and branch of the RTL (the sign-off command's coverage check, which ``make ci`` runs at both levels: 488 of 488 lines and 148 of 148 branches in the engine's run), and the sign-off command's mutant check catches 29 of 30 mutants at the top level and 26 of 30 in the engine. Of the engine's four survivors, three change no output (a constant compared only at multiples of 16, a bitmap clear four reads late but still ahead of the writer, and a clock gate opened on a free table entry), and one delays the flush of a line's last pairs under back-pressure by a cycle or two, which no rule of :doc:`interface` bounds.
