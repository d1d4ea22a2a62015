source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl

set design dibr
set build_dir [expr {[info exists ::env(BLOCK_DIR)] ? $::env(BLOCK_DIR) : "build/dibr"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/dibr/netlist.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/dibr_func.sdc"}]
set engine_lef [expr {[info exists ::env(ENGINE_LEF)] ? $::env(ENGINE_LEF) : "build/view_engine/views/view_engine.lef"}]
set engine_lib [expr {[info exists ::env(ENGINE_LIB)] ? $::env(ENGINE_LIB) : "build/view_engine/views/view_engine_slow.lib"}]
set engine_master view_engine

# setup at the slow corner and hold at the fast one, the engines by their own views
proc read_corners {} {
  global lib_dir vts srams dont_use_cells engine_lib
  define_corners slow fast
  foreach {corner kit view} {slow SS slow fast FF fast} {
    foreach vt $vts {
      foreach group {INVBUF SIMPLE AO OA} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${kit}_nldm_2*.lib.gz]] 0]
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    foreach sram $srams {
      read_liberty -corner $corner $lib_dir/$sram.lib
    }
    read_liberty -corner $corner [regsub {_slow\.lib$} $engine_lib _$view.lib]
  }
  set_dont_use $dont_use_cells
}

# floorplan: channels between the engines of a row hold wires and the grid only; the
# west and east margins turn the fabric pins, which spread past the spine, into it
set channel_width 8.0
set edge_x 13.0
set edge_y 5.0
set engine_pin_pitch 0.048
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

# placement; 22 spare clusters of 22 cells are about 2% of the placed cells, in two
# rows along the spine
set placement_density 0.6
set stage_density 0.5
set spare_grid {11 2}
set first_vt [dict get $vt_suffix [lindex $vts 0]]

# clock tree and repair; skew stays inside the sign-off bound of 30 ps about the
# mean for port registers, and hold keeps a little for the flat reading. An engine
# whose registers clock more than clock_balance ps ahead of the top's gets buffers
# ahead of its clock pin
set clock_skew 30
set clock_balance 8
set setup_margin 10
set hold_margin 5
set eco_margin 2

# the constraints' hold uncertainty, which the ECO round raises where the layout tool
# reads hold better than sign-off's timer, at every end that the timer reads with
# less than near_ps of slack
set hold_uncertainty 8
set near_ps 30

# Flat timing reads hold at the ends of the top's input-port paths worse than the
# top's own timing with the engines' views, since the engines' real clock pins load
# the tree otherwise: on b0528e7's layouts src_data[64] into the source stage read
# +3.0 ps at the top and -3.4 ps flat, and the fabric's input leg -1.9 ps flat
# (runs: release_1.5). The ECO round keeps this much more hold at those ends.
set flat_hold_margin 10

# routing
set layer_adjustment 0.25
set route_wns_limit 30
