source flow/dibr/setup.tcl
set start [clock seconds]

read_physical
read_lef $engine_lef
read_db $build_dir/floorplan.odb
read_timing SS
read_liberty $engine_lib
read_constraints $sdc
read_parasitic_model

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fabric stages: each one, its clock gate included, is held at its quarter of the die,
# so that the bus runs in three legs of equal length between the west and east edges
set rows_low [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set rows_high [tcl::mathfunc::max {*}[lmap row [$block getRows] { [$row getBBox] yMax }]]
set die_width [[$block getDieArea] dx]
foreach {stage fraction} {u_fabric_stage0 0.25 u_fabric_stage1 0.75} {
  set members [get_cells -hierarchical *$stage*]
  if {![llength $members]} {
    error "place: no cells of $stage"
  }
  set area 0.0
  foreach cell $members {
    set master [[sta::sta_to_db_inst $cell] getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {max(6.0 * $dbu, $area / ($rows_high - $rows_low) / $stage_density)}]
  set x0 [expr {round($fraction * $die_width - $width / 2)}]
  set x1 [expr {round($fraction * $die_width + $width / 2)}]
  set region [odb::dbRegion_create $block $stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $rows_low $x1 $rows_high
  set group [odb::dbGroup_create $region $stage]
  foreach cell $members {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  puts [format "place: %s, %d cells, %.1f um2, x %.3f to %.3f um" $stage [llength $members] \
    [expr {$area / $dbu / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

# Timing weights the nets, but the placer's own repair is left out: its buffers went
# beyond what the limits and the paths needed (the fabric's legs of about 270 um got
# four or five repeaters, where the transition limit calls for about one and the paths
# kept over 100 ps). Without it, repair_design below and the later stages'
# repair_timing added about 1,270 fewer cells on release 1.2's floorplan (runs:
# release_1.3).
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density

# spares along the spine, in the chains like any flop
set spare_box [list [[$block getCoreArea] xMin] $rows_low [[$block getCoreArea] xMax] $rows_high]
set spares [insert_spares $spare_box {*}$spare_grid $first_vt [[$block findBTerm clk] getNet] \
  [port_net $block scan_en] $build_dir/spares.tsv]
puts "place: $spares spare cells"

set scan_columns [expr {round([[$block getCoreArea] dx] / $dbu / $scan_column_width)}]
set stitched [stitch_scan_chains $scan_chains $scan_columns $buffer_cell $build_dir/scan_chains.tsv $first_scan_chain]
puts "place: $stitched scan flops in $scan_chains chains"
global_connect

buffer_ports
# Repair may take a port's buffer out where it adds no speed, and sign-off then
# finds the port meeting logic directly (rst_n, in one rebuild), so they stay.
set_dont_touch [get_cells {input* output*}]
global_placement -timing_driven -keep_resize_below_overflow 0 -incremental -density $placement_density

estimate_parasitics -placement
# Repair works to the limits of the Liberty files, the kit's 320 ps transition and
# each output's capacitance, since the constraints set none tighter and no fanout
# limit; no margin is added to them, so that the buffers are those that the limits
# call for. It sizes a driver before it buffers its net, and the buffers on offer are
# the kit's BUFx2 to BUFx16f (the x1p and xp sizes are barred at both levels).
# scan_en stays at 0 for timing here but still needs its buffer tree.
repair_design -case_ports
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build_dir/placed_wns.txt
report_tns -digits 1 > $build_dir/placed_tns.txt
report_checks -path_delay max -group_path_count 10 -format end > $build_dir/placed_paths.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $build_dir/placed_worst.txt
report_design_area > $build_dir/placed_area.txt
puts "place: [exec cat $build_dir/placed_wns.txt] [exec cat $build_dir/placed_tns.txt]"

check_constraints $build_dir/placed_check_setup.txt
check_macros {R0 MX}
check_grid {VDD VSS}

write_settings $build_dir/placed.settings [dict create \
  signal_layers $signal_layers clock_layers $clock_layers \
  placement_density $placement_density stage_density $stage_density \
  minutes [expr {([clock seconds] - $start) / 60.0}]]
write_db $build_dir/placed.odb
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
