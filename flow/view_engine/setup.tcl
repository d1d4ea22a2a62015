source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

set design view_engine
set build_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/view_engine"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/view_engine/netlist.v"}]
set sdc constraints/view_engine_func.sdc

# floorplan
set utilization 0.54
set core_margin 1.08
set macro_halo 1.08
set tap_distance 25
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6

# routing tracks per um of channel width, M3 and M5 together, at 90% use
set channel_tracks_per_um [expr {0.9 * (1 / 0.036 + 1 / 0.048)}]

# scan
set scan_chains 4
set scan_columns 8

# placement
set placement_density 0.62
