Rendering function
==================

Each of the eight views is rendered from the same stream by the same function with its own gain, offset and occlusion rule. The function works on one line at a time and depends on nothing outside the frame's settings and the line's pixels, except where the gap table is full. The reference model (``model/dibr_model.sv``) implements this page and the testbench compares every output pair against it.

Below, a line has width *W* and pixels *x* = 0 to *W* - 1, with pair *k* holding pixels 2\ *k* and 2\ *k* + 1. Source order is the order of pairs, and within a pair pixel 0 (the even one) comes first.

Depth filter
------------

The depth of each pixel is replaced by a causal three-tap binomial filter of the source depths *s*:

    *D*\ (*x*) = (*s*\ (*x* - 2) + 2 *s*\ (*x* - 1) + *s*\ (*x*) + 2) >> 2

with *s*\ (-1) = *s*\ (-2) = *s*\ (0), that is the line's first pixel repeated at its start. The filter is causal so that the broadcast latency is fixed. It shifts depth by about one pixel against color; that shift is part of the function. The filtered depth is a 10-bit code, and it is the depth that the engines store and compare. Color passes unchanged.

Disparity
---------

For a view with signed 12-bit gain *g* (8 fraction bits) and signed 11-bit offset *o*, pixel *x* gets

    *d*\ (*x*) = clamp(((*g* × *D*\ (*x*) + 128) >>> 8) + *o*, -448, 448)

where >>> is an arithmetic shift, so the rounding is toward plus infinity at exact halves. Its target is *t*\ (*x*) = *x* + *d*\ (*x*). A pixel whose target lies outside 0 to *W* - 1 is dropped: it writes nothing and does not count below.

Occlusion
---------

A position *q* is written when at least one pixel of the line has target *q*. Its stored value *S*\ (*q*) (color and filtered depth) is that of the first such pixel in source order for a view whose rule is keep-first, and that of the last for keep-last. No depth comparison is made.

Gap table
---------

Walk the pixels that are not dropped in source order, with *p* the target of the previous one (*p* = -1 before the line's first). A pixel *x* with target *t* > *p* + 33 opens a gap: the table records the span max(*p* + 1, *x* - 448) to *t* - 1 and the color and filtered depth of this pixel, which closed it. The span starts no earlier than *x* - 448 because positions before that are final, and may already be output, when pixel *x* arrives. Then *p* = *t*, also when *t* < *p*. The line start counts as a gap like any other, so a first pixel landing far from position 0 records the span from 0.

The table has 32 entries, and every line may use all of them. An entry is freed when the output has passed its span. Once the last pair of a line has been output, the line's remaining entries are freed in the first cycle in which the engine reads no pair. A gap that finds every entry in use while earlier lines still hold some of them is parked: the engine goes on taking pairs, records the parked gap in the first entry freed, and reads no pair at or beyond the gap's start until then. A gap that finds one parked waits until the parked gap is recorded, and a pair that opens two gaps waits until two entries are free. While a gap waits, the engine also frees every entry of those earlier lines from which no hole can take a color. A hole takes its color from the table only when none of the 32 positions after it on its line is written, so an entry whose span holds no 33 positions in a row that are not written serves no hole. The engine finds such entries by a scan of the window's written bits over the earlier lines, one pair a cycle in cycles in which it reads no pair and searches no gap; it keeps every entry whose span may hold such a run, and its choice never changes a pixel. When a gap opens with all entries in use by its own line, it is not recorded and the engine pulses ``stat_error``, which sets ``GAP_FULL`` of its view. Holes of that line then come out with the mask set, but their color is not defined. A line that does not overflow the table is rendered exactly as this page says. The 32 entries cover any line with at most 32 gaps whose spans are still ahead of the output when they open; the sustained workload and every case of the testbench without a deliberate overflow stay within that.

Fill
----

A position that is not written is a hole. For a hole *q*:

- the left neighbor is the written position nearest to the left of *q* on the line, if any;
- the right neighbor is the written position nearest to the right of *q* within *q* + 1 to min(*q* + 32, *W* - 1), if any. If there is none, it is the closing pixel of the recorded gap whose span holds *q* and whose end is smallest, the last recorded of those on a tie. If no recorded gap holds *q*, there is no right neighbor.

The hole takes the color of the neighbor with the smaller depth code (the farther one). When both depth codes are equal, it takes the left neighbor's color in a keep-first view and the right neighbor's in a keep-last view, so that a tie goes to the side that the view keeps as background. The rule that decides is the occlusion rule of the frame that the hole's line belongs to, the same that decided which pixel was stored, and not the rule of a later frame. With one neighbor the hole takes that one's color, and with none it is black (all zero). Its mask bit is set. A written position outputs *S*\ (*q*) with its mask bit clear.

These rules hold for every line that does not overflow the gap table. In a line that overflows it, holes come out with the mask set and an undefined color, whether or not their neighbors tie (see `Gap table`_).

Output
------

The view's line is output as *W* / 2 pairs in position order, pair *k* holding positions 2\ *k* and 2\ *k* + 1, with the markers of the line and frame it belongs to.

Engine structure
----------------

The function is built as a forward warp into a window of 1,024 positions, so that the line is never held whole. The window is counted in continuous positions: line *n* starts where line *n* - 1 ended, and the bank, word, lane and bitmap index come from that position modulo 1,024 (written *p* below).

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - bank
     - word
     - lane
   * - color, four banks
     - ``fakeregfile_128x64``
     - *p*\ [2:1]
     - *p*\ [9:3]
     - *p*\ [0], 30 bits
   * - depth, four banks
     - ``fakeregfile_64x64``
     - *p*\ [2:1]
     - *p*\ [9:4]
     - {*p*\ [3], *p*\ [0]}, 10 bits

A 1,024-bit register bitmap marks the positions written. The test-and-update of a pair reads the bitmap as the previous pair left it, and both targets' bits are set whether or not their data are written. Two neighboring targets *p* and *p* + 1 share a color word or lie in different banks. The two targets of a pair conflict when both pixels are written and their targets lie in one bank and in different color words. The engine then writes them in two cycles and the FIFO holds the next pair for one cycle.

A pixel at *x* reaches positions from *x* - 448 to *x* + 448, so a position is final once the pixel 448 positions beyond it has been written, or once its line's last pair has. The reader outputs two positions a cycle as soon as they are final, reads each word only when all of its positions are final, and clears each bitmap bit as its position is read. No word is written in the cycle in which it is read. The writer never runs 575 (1,024 - 449) or more positions ahead of the oldest word not yet read, and stalls when it would, which happens only under back-pressure at the output. The fill looks ahead through 32 positions held in registers after the read, so the look-ahead costs no window space.

Throughput
----------

With no conflict an engine takes one pair a cycle and outputs one pair a cycle, so a line of 7,680 pixels takes 3,840 cycles. Each conflict holds the FIFO for one cycle, and so does a pair whose two pixels both open a gap, because the table records one gap a cycle. A pair that does both holds it for one cycle. A parked gap (see `Gap table`_) holds nothing until the reader reaches its start, where the reader waits for an entry to be freed. A gap that waits for an entry, because one is parked or because it is the second of a pair, holds the FIFO until the entry is freed. The scan runs down from the waiting line's start and frees such an entry once it has passed the entry's start, about one cycle for every two positions, also with the view port stopped. Where the earlier lines' holes still need every entry that they hold, an entry is freed once the output has passed those holes. The top throttles the source when any engine runs out of credits, so stalls of different engines at different places in the line add up once the spare credits are used. A line takes 3,840 cycles plus the cycles in which the source was throttled. The bound is 4,500 cycles, the 8K60 line time, on the sustained workload defined in :doc:`verification`.
