source flow/view_engine/setup.tcl

read_physical
read_timing SS
read_verilog $netlist
link_design $design
read_constraints $sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# sizes from the netlist, with the growth that the scan swap will bring
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_master [$db findMaster $twin]
    set scan_growth [expr {$scan_growth + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# banks: each color macro is paired with the depth macro of the same index
set color [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] { get_full_name $inst }]]
set depth [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] { get_full_name $inst }]]
if {[llength $color] != [llength $depth] || ![llength $color]} {
  error "floorplan: [llength $color] color and [llength $depth] depth macros"
}
set color_master [$db findMaster fakeregfile_128x64]
set depth_master [$db findMaster fakeregfile_64x64]
proc signal_pins {master} {
  llength [lmap term [$master getMTerms] { if {[$term getSigType] ne "SIGNAL"} continue; set term }]
}

# each pair faces one shared channel, wide enough for the pins of both on vertical tracks
set channel_pins [expr {[signal_pins $color_master] + [signal_pins $depth_master]}]
set channel [expr {ceil($channel_pins / $channel_tracks_per_um / $site_width) * $site_width}]
set color_width [expr {double([$color_master getWidth]) / $dbu}]
set depth_width [expr {double([$depth_master getWidth]) / $dbu}]
set pair_width [expr {$color_width + $channel + $depth_width}]

set macro_row [expr {[llength $color] * $pair_width}]
if {$macro_row > $core_width} {
  error [format "floorplan: the macro row needs %.3f um of the core's %.3f um" $macro_row $core_width]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set scan_utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, channel %.3f um" \
  $cell_area $scan_growth $macro_area $channel]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, scan netlist %.1f%% of the core" \
  $core_width $core_height $die_width $die_height [expr {100 * $scan_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros along the south edge, away from the pins, each pair's pins facing its channel;
# the bottom edge sits on a multiple of the M4 pitch, which puts the macros' M4 pins on tracks
set macro_y [expr {ceil($core_margin / 0.048) * 0.048}]
set x $core_margin
foreach color_name $color depth_name $depth {
  place_macro -macro_name $color_name -location [list $x $macro_y] -orientation MY -exact
  place_macro -macro_name $depth_name -location [list [expr {$x + $color_width + $channel}] $macro_y] -orientation R0 -exact
  set x [expr {$x + $pair_width}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros {R0 MY}

# pins: inputs west of the middle, outputs east of it, all on the north edge;
# a copy mirrored about the x axis keeps the same order on its south edge.
# out_ready goes next to the middle, beside out_valid, because it feeds the
# output stage's credits within the cycle
set west {scan_en scan_in cfg_line_width cfg_keep_first cfg_offset cfg_gain in_data in_valid rst_n clk out_ready}
set east {out_valid out_marker out_data in_pop stat_stall stat_error scan_out}
proc bus_bits {name} {
  set bits [get_ports -quiet $name]
  if {![llength $bits]} { set bits [get_ports -quiet $name\[*\]] }
  if {![llength $bits]} { error "pins: no port $name" }
  set keyed [lmap port $bits {
    set full [get_full_name $port]
    list [expr {[regexp {\[(\d+)\]$} $full -> index] ? $index : 0}] $full
  }]
  lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }
}
set west_pins [concat {*}[lmap name $west { bus_bits $name }]]
set east_pins [concat {*}[lmap name $east { bus_bits $name }]]
set all_ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {[lsort [concat $west_pins $east_pins]] ne $all_ports} {
  error "pins: the pin lists do not match the ports of $design"
}

set middle [expr {$die_width / 2}]
set track_offset 0.012
set track_pitch 0.048
proc place_row {pins from to y layer offset pitch} {
  set step [expr {($to - $from) / [llength $pins]}]
  set x [expr {$from + $step / 2}]
  foreach pin $pins {
    set on_track [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $pin -layer $layer -location [list $on_track $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
place_row $west_pins $core_margin $middle $die_height $pin_layer $track_offset $track_pitch
place_row $east_pins $middle [expr {$die_width - $core_margin}] $die_height $pin_layer $track_offset $track_pitch

# taps and endcaps; rows within the halo of a macro are cut
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/view_engine/pdn.tcl

# scan swap; stitching waits for the first placement
set swapped [swap_scan_flops]
puts "floorplan: $swapped flops swapped for scan flops"
global_connect
check_grid {VDD VSS} -floorplanning

write_settings $build_dir/floorplan.settings [dict create \
  utilization $utilization core_width $core_width core_height $core_height core_margin $core_margin \
  macro_halo $macro_halo channel $channel pin_layer $pin_layer signal_layers $signal_layers \
  clock_layers $clock_layers scan_chains $scan_chains swapped $swapped \
  scan_utilization [format %.4f $scan_utilization]]
# settings of the layout tool's own, from the tool's folder (tools/); the database
# keeps them for every later stage
if {[info exists ::env(LAYOUT_HOOK)] && $::env(LAYOUT_HOOK) ne ""} {
  source $::env(LAYOUT_HOOK)
  puts "floorplan: settings of $::env(LAYOUT_HOOK)"
}
write_db $build_dir/floorplan.odb
# the outline, ports and pins that sign-off's [frozen] table holds the final layout to
write_def $build_dir/floorplan.def
