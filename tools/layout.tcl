# Settings of the layout tool's own for both levels. The floorplan stage of each
# (flow/view_engine/floorplan.tcl, flow/dibr/floorplan.tcl) sources this file, named by
# LAYOUT_HOOK, before it writes the floorplan database, which keeps the settings for
# every later stage.
#
# The tool's repair buffers nets against crosstalk that no limit of the constraints
# or of sign-off asks for: nets into the engines and wires over them are given edges
# of about 72 ps, where the transition limit is the kit's 320 ps. In release 1.2's
# top that took 5,260 buffers on 4,871 nets in the repair after global routing
# (logs/dibr_layout.txt), and the cell account found about eight times the repeaters
# that the transition limit calls for on the broadcast, the fabric and the view
# outputs. With the cures off, repair still works to every transition and
# capacitance limit of the Liberty files and the constraints, and to setup and hold.
# The engine takes the same setting from release 1.4.
set_signoff_parts -noise_cures 0
