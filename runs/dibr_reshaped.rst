Top level on the reshaped engine
================================

The engine was reshaped to a core 1.03 times as wide as tall (see the engine's IR record), and the top was rebuilt on its views with the committed flow. The die came out at 538.974 x 270.000 um, 1.996 times as wide as tall, with the fabric stages at 0.250 and 0.750 of the width and 8.05 um channels. The sign-off runs on the closed layout are recorded at the end of this page.

Global routing first stopped the flow, which starts detailed routing only within 15 ps of setup:

.. code-block:: text

   route: global worst slack max -20.7 tns max ... (u_view_output.marker_error)
   route: global worst slack max -27.5 tns max -850.6 worst slack min -1.0

The first miss was the eight-way marker compare into the sticky ``ALIGN_MARKER`` flag, whose inputs come from aligners over 400 um apart. The compare now works on the markers registered at the pop, one cycle later, which the flag's sticky meaning allows. The remaining misses end at ``u_view_output.view_data``. The worst path, read on the routed layout with its extracted parasitics:

.. code-block:: text

   Startpoint: gen_align[0].u_view_aligner.read_index[2]
   Endpoint: u_view_output.view_data[57]
     clock network delay (launch)   443.9
     read_index fan-out and buffers   ~300
     entry select                      ~95
     hold buffers on the D pin (5)    ~170
     clock network delay (capture)  392.7
     slack                           -33.4

Two causes stand out. The output register is clocked 51 ps ahead of the aligner of view 0, and the same D pins carry five hold buffers that serve the short path from the output skid register. The detailed route was allowed to start within 30 ps so that the layout reaches GDS, and it read -44.2 ps setup and +2.0 ps hold, extracted. The fix is planned in the clock tree: skew the output register later against the aligners, which shortens the setup path and removes the reason for the hold buffers.

.. list-table::
   :header-rows: 1

   * - layout
     - die (um)
     - setup SS (ps)
     - hold FF (ps)
     - cells
   * - earlier outline, full sign-off
     - 478.494 x 303.480
     - +22.7
     - +8.2
     - 33,228
   * - reshaped engine, flow (extracted)
     - 538.974 x 270.000
     - -44.2
     - +2.0
     - 37,415

Closing the reshaped top
------------------------

Reading the routed layout showed that the five hold buffers on the worst ``view_data`` path were not needed once extracted: that end met hold by 84.6 ps at FF, and by about 25 ps without them. The route stage had repaired hold on the global routes' estimate, on which the gated branches of the aligners and the view output read far more skew than extraction finds; there it added 6,285 hold buffers, at 915 ends. With every hold buffer taken out of the routed layout, the placement's estimate showed 173 ends missing hold, the worst by 24.4 ps.

Three changes followed, each judged on the route stage's extracted timing:

- Hold is repaired on the placement's wire estimate at the route stage (59 buffers there), setup on the global routes'.
- A scripted ECO stage after routing extracts the layout, repairs the ends that still miss (hold only, here) and routes the touched nets again. Padding every end that met the 2 ps margin narrowly took 1,600 buffers for 37 missing ends; repairing only the missing ends took 30.
- After the tree, buffers ahead of each engine's clock pin bring the mean clock arrival at the engine's registers to that of the top's registers. Flat timing of the layout before this step had the engines' registers 35 ps (SS) and 20 ps (FF) ahead of the top's, 167 engine ports over their outside budget, and hold at FF -9.4 ps on ``src_data``, because the port budgets count from the mean arrival of all registers. The engine's abstract now states the mean arrival at its registers for transitions of 0 to 80 ps at its clock pin; the top added one or two buffers ahead of each pin and sized the last one, which left the means within 2 ps on the estimate.

.. code-block:: text

   route: global worst slack max 21.2 tns max 0.0 worst slack min -29.3
   route: extracted worst slack max 25.6 tns max 0.0 worst slack min -14.3
   eco: setup slow wns 25.6 tns 0.0, hold slow wns 6.7 tns 0.0, setup fast wns 230.4 tns 0.0,
        hold fast wns 0.3 tns 0.0, slew 0, capacitance 0, fanout 0, cells 30200, cell area 5065.6 um2

Sign-off's ``slack`` and ``electrical`` groups on that layout: setup +35.6 ps at SS, hold +2.4 ps at FF, both pass.

Flat timing on the same layout (``make flat-timing``, with the parasitics of that sign-off run and of the engine's full run):

.. code-block:: text

   flat_timing func slow: FAIL, worst setup slack 35.6 ps, TNS 0.0 ps
   clock arrival: top registers 425.1 ps, engines 430.1 ps (u_view0 426.2 ... u_view7 433.5)
   engine ports: 1584 timed, 15 over their share or negative
   flat_timing func fast: PASS, worst hold slack 2.4 ps, TNS 0.0 ps
   fabric fab_in to stage0: 19.0 ps
   flat_timing shift slow: PASS, worst setup slack 228.5 ps, TNS 0.0 ps
   flat_timing shift fast: PASS, worst hold slack 2.4 ps, TNS 0.0 ps

The 15 ports over their 520 ps outside budget are ``in_pop`` of six engines (up to 572.0 ps, ``u_view6``) and ``in_data`` bits of the three engines farthest from the broadcast register (up to 542.2 ps); every one of those paths meets setup, the least by 66.9 ps. They stand in ``signoff/pending``. Registering ``in_pop`` beside each engine, or a broadcast stage for each half of the die, would bring them within budget at the cost of a spare credit each; neither was made.

A full sign-off run started on the layout before the clock balance ended without a verdict: the machine's memory ran out while the four flat timing sessions ran beside it, and the sign-off's driver was killed. Sign-off and flat timing now run one after the other.

.. list-table::
   :header-rows: 1

   * - layout
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - hold buffers
   * - route stage as before (global-route hold repair)
     - -44.2
     - +2.0
     - 37,415
     - 8,227
   * - hold on the placement estimate, ECO padding every narrow end
     - +29.4
     - +7.3
     - 32,789
     - 3,601
   * - hold on the placement estimate, ECO on missing ends only
     - +31.1 (sign-off +39.8)
     - +2.7 (sign-off +4.2)
     - 31,219
     - 2,031
   * - with the engines' clocks balanced
     - +25.6 (sign-off +35.6)
     - +0.3 (sign-off +2.4)
     - 30,200
     - 1,901

Sign-off runs on the closed layout
----------------------------------

The first full run (``signoff run signoff/dibr.toml --record``) on the balanced layout passed every check but ``ir``, which stopped on a feed point at y = 271 um: the configuration still held the bumps of the earlier outline, 303.5 um tall. The feed points were pasted again from the bump file of the final layout, and ``make check-sources`` now compares the two. The second full run, on the same layout:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed   (VDD 0.70 %, VSS 0.78 % against 1.4 %; estimates)
   PASS  mutants      2 of 2 items passed   (29 of 30; 20 of 20 in control)
   PASS  coverage     3 of 3 items passed   (788 of 788 lines, 287 of 287 branches)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   figures: ... power_mw=201.43 period_ns=0.84175 setup_slack_ns=0.035559 hold_slack_ns=0.002448 ...
   SIGNOFF PASS dibr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole report's check lines are in ``signoff/reports/dibr.txt``; the engine's full run, SIGNOFF PASS as well, in ``signoff/reports/view_engine.txt``.

An RTL trial on the port budgets
--------------------------------

Two changes to the top's RTL were tried against the 15 engine ports over budget, and not kept: the credit counter formed both next counts from its register and let ``in_pop`` only select between them (it had entered a ripple adder), and the broadcast register was doubled, one copy for the engines of each half of the die. Both leave every cycle as it was; the bench's ten runs and the coverage check passed on them. Synthesis gave 17,519 cells and the flow 31,022, with setup +27.8 ps and hold +2.4 ps extracted. On that layout:

.. code-block:: text

   sign-off slack: FAIL hold/func/FF -7.0 ps, src_data[71] to u_source_input.port_data[71] (9 ends, -21.8 ps in all)
   flat_timing func slow: worst setup slack 34.1 ps; 7 engine ports over their share
     in_pop of u_view0, u_view3, u_view4, u_view7: 541.6 to 552.5 ps outside
     cfg_line_width[6], [10] and in_data[15] of u_view0: 521.1 to 522.8 ps
   flat_timing func fast: worst hold slack -8.1 ps

The budget misses fell from 15 to 7, but ``in_pop`` of the four corner engines still crosses half the die to its counter, which only a register beside each engine would cure, at the cost of a spare credit. The hold miss on ``src_data`` shows a weakness of the flow rather than of the change: on paths from input ports the layout's timing credits clock reconvergence against the reference register of the port budget (about 8 ps here), and sign-off does not, so the ECO's hold margin of 2 ps does not cover those paths. The RTL stays as frozen, and the layout of the sign-off runs above stands.
