source flow/dibr/setup.tcl

read_physical
read_lef $engine_lef
read_timing SS
read_liberty $engine_lib
read_verilog $netlist
link_design $design
read_constraints $sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

# engines, u_view0 to u_view3 in the north row and u_view4 to u_view7 in the south row
set engines [lsort -dictionary [lmap inst [get_cells -hierarchical -filter "ref_name == $engine_master"] { get_full_name $inst }]]
if {[llength $engines] != 8} {
  error "floorplan: [llength $engines] instances of $engine_master, not 8"
}
set master [$db findMaster $engine_master]
set engine_width [expr {double([$master getWidth]) / $dbu}]
set engine_height [expr {double([$master getHeight]) / $dbu}]

# cell area, with the growth that the scan swap will bring
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set twin [scan_twin [$cell getName]]
  if {$twin ne ""} {
    set cell [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
}

# spine height, from the horizontal wires at the worst cut, a quarter of the die in:
#   fabric bus 289, broadcast pair 85, configuration of four views 4 x 24 + 13 = 109,
#   aligner handshakes, credits and status about 40, together 523
# tracks per um of height: M2 27.8 at 25% (rails and pin access take the rest),
#   M4 20.8 and M6 15.6 at 60%, together 28.8, so the wires need 18.2 um
# The local wiring of the source, broadcast and register file comes on top in the
# middle of the spine: at 20 um the first global route had 0.2% of the die over
# capacity there, at 22 um none, hence the minimum of 22 um.
set spine_wires [expr {289 + 85 + 4 * 24 + 13 + 40}]
set spine_tracks_per_um [expr {0.25 / 0.036 + 0.6 / 0.048 + 0.6 / 0.064}]
set spine_routing [expr {$spine_wires / $spine_tracks_per_um + 2 * $row_halo}]
set spine_width [expr {4 * $engine_width + 3 * $channel_width + 2 * $edge_x - 2 * $core_margin}]
set spine_placement [expr {$cell_area / $spine_width / $placement_density + 2 * $row_halo}]
set spine_height [snap_up [expr {max($spine_height_min, $spine_routing, $spine_placement)}] $row_height]
puts [format "floorplan: cells %.1f um2, spine %.3f um (routing %.1f, placement %.1f)" \
  $cell_area $spine_height $spine_routing $spine_placement]

# die: two rows of four engines around the spine
set channel_width [snap_up $channel_width $site_width]
set edge_x [snap_up $edge_x $site_width]
set edge_y [snap_up $edge_y $row_height]
set die_width [snap_up [expr {4 * $engine_width + 3 * $channel_width + 2 * $edge_x}] $site_width]
set die_height [snap_up [expr {2 * $engine_height + $spine_height + 2 * $edge_y}] $row_height]
puts [format "floorplan: die %.3f x %.3f um, engines %.3f x %.3f um, channels %.3f um" \
  $die_width $die_height $engine_width $engine_height $channel_width]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# engines: the north row mirrored about the x axis, so that each column's two pin edges face each other
set spine_bottom [expr {$edge_y + $engine_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
# each column starts on the M5 pitch, so that the engine pins, which lie on the
# engine's own M5 tracks, fall on the top's tracks too
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [snap_up [expr {$edge_x + $column * ($engine_width + $channel_width)}] $engine_pin_pitch]
}
foreach name $engines {
  regexp {(\d+)$} $name -> index
  set x [lindex $column_x [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX -exact
  } else {
    place_macro -macro_name $name -location [list $x $edge_y] -orientation R0 -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}
check_macros {R0 MX}

# rows in the spine only; the channels carry wires and the grid
set row_low [expr {round(($spine_bottom + $row_halo) * $dbu)}]
set row_high [expr {round(($spine_top - $row_halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_low || [$box yMax] > $row_high} {
    odb::dbRow_destroy $row
  }
}
for {set column 0} {$column < 3} {incr column} {
  set x0 [expr {[lindex $column_x $column] + $engine_width}]
  set x1 [expr {$x0 + $channel_width}]
  create_blockage -region [list $x0 $edge_y $x1 $spine_bottom]
  create_blockage -region [list $x0 $spine_top $x1 [expr {$spine_top + $engine_height}]]
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $core_margin -halo_width_y $row_halo

source flow/dibr/pdn.tcl

# pins
proc span {edge from to} {
  format "%s:%.3f-%.3f" $edge $from $to
}
proc bits {name from count} {
  set names {}
  for {set bit $from} {$bit < $from + $count} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  get_ports $names
}
set placed_ports {}
proc pins_to {ports region} {
  global placed_ports
  set_io_pin_constraint -pin_names $ports -region $region
  lappend placed_ports {*}[lmap port $ports { get_full_name $port }]
}
set middle [expr {$die_width / 2}]

# the clock enters below the middle of the spine
place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size {0.024 0.4} -force_to_die_boundary
lappend placed_ports clk

pins_to [get_ports s_axi_*] [span bottom [expr {$middle - 58}] [expr {$middle - 16}]]
pins_to [get_ports src_*] [span bottom [expr {$middle - 16}] [expr {$middle + 16}]]
pins_to [get_ports {rst_n axi_rst_n scan_en}] [span bottom [expr {$middle + 16}] [expr {$middle + 22}]]
pins_to [concat [bits scan_in $first_scan_chain $scan_chains] [bits scan_out $first_scan_chain $scan_chains]] \
  [span bottom [expr {$middle + 22}] [expr {$middle + 34}]]
pins_to [get_ports {view_valid view_ready view_marker*}] [span top [expr {$middle - 5}] [expr {$middle + 5}]]

# each view's data above its column, north engine west and south engine east; the scan
# ports of both below the column, on the side away from the middle
for {set view 0} {$view < 8} {incr view} {
  set x [lindex $column_x [expr {$view % 4}]]
  set half [expr {$view / 4}]
  set x0 [expr {$x + $half * $engine_width / 2 + 2}]
  set x1 [expr {$x + ($half + 1) * $engine_width / 2 - 2}]
  pins_to [bits view_data [expr {62 * $view}] 62] [span top $x0 $x1]
  if {$view % 4 < 2} {
    set x0 [expr {$x + 4 + $half * 16}]
  } else {
    set x0 [expr {$x + $engine_width - 34 + $half * 16}]
  }
  pins_to [concat [bits scan_in [expr {4 * $view}] 4] [bits scan_out [expr {4 * $view}] 4]] [span bottom $x0 [expr {$x0 + 14}]]
}

set fabric_low [expr {$spine_bottom - 10}]
set fabric_high [expr {$spine_top + 10}]
pins_to [get_ports fab_in_*] [span left $fabric_low $fabric_high]
pins_to [get_ports fab_out_*] [span right $fabric_low $fabric_high]

set all_ports [lsort [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]]
if {[lsort -unique $placed_ports] ne $all_ports} {
  error "pins: the pin regions miss some ports of $design"
}
if {[llength $placed_ports] != [llength $all_ports]} {
  error "pins: some ports are given two regions"
}

place_pins -hor_layers {M4 M6} -ver_layers M5

# scan swap; stitching waits for the first placement, and a synchronizer stays out of the chains
set swapped [swap_scan_flops {*sync.stage*}]
puts "floorplan: $swapped flops swapped for scan flops"
global_connect
check_grid {VDD VSS} -floorplanning

write_settings $build_dir/floorplan.settings [dict create \
  die_width $die_width die_height $die_height spine_height $spine_height \
  spine_rows [expr {($row_high - $row_low) / ($row_height * $dbu)}] channel_width $channel_width \
  edge_x $edge_x edge_y $edge_y cell_area $cell_area signal_layers $signal_layers \
  clock_layers $clock_layers scan_chains $scan_chains swapped $swapped]
# settings of the layout tool's own, from the tool's folder (tools/); the database
# keeps them for every later stage
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
  puts "floorplan: settings of $::env(LAYOUT_HOOK)"
}
write_db $build_dir/floorplan.odb
# the outline, ports and pins that sign-off's [frozen] table holds the final layout to
write_def $build_dir/floorplan.def
