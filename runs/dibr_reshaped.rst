Top level on the reshaped engine
================================

The engine was reshaped to a core 1.03 times as wide as tall (see the engine's IR record), and the top was rebuilt on its views with the committed flow. The die came out at 538.974 x 270.000 um, 1.996 times as wide as tall, with the fabric stages at 0.250 and 0.750 of the width and 8.05 um channels. No sign-off run has been made on this layout yet.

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
