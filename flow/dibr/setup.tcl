source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

set design dibr
set build_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/dibr"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/dibr/netlist.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dibr_func.sdc"}]
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/view_engine/views/view_engine.lef"}]
set engine_lib [expr {[info exists ::env(ENGINE_LIB)] ? $::env(ENGINE_LIB) : "build/view_engine/views/view_engine_slow.lib"}]
set engine_master view_engine

# floorplan: channels between the engines of a row hold wires and the grid only; the
# west and east margins turn the fabric pins, which spread past the spine, into it
set channel_width 8.0
set edge_x 13.0
set edge_y 5.0
set spine_height_min 22.0
set core_margin 1.08
set row_halo 0.54
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# scan: the top's own chains follow the engines' 32; the spine is cut into narrow
# columns, so that the chains run mostly up and down and take few horizontal tracks
set scan_chains 4
set first_scan_chain 32
set scan_column_width 1.35

# placement
set placement_density 0.6
set stage_density 0.5
